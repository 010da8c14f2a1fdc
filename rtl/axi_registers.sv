// AXI4-Lite register slave in the configuration clock domain.
module axi_registers
  import ddce_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,

  // AXI4-Lite
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             axi_wdata,   // no register has bits above 15
  input  logic [3:0]              axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [11:0]             axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  // Crossing
  output logic [2:0][15:0]        weights,
  input  logic                    status_load,
  input  logic [STATUS_BITS-1:0]  status_data
);

  // REGISTER ADDRESSES
  localparam logic [9:0] WORD_WEIGHT_0 = 10'h000;
  localparam logic [9:0] WORD_WEIGHT_2 = 10'h001;
  localparam logic [9:0] WORD_WEIGHT_4 = 10'h002;
  localparam logic [9:0] WORD_STATUS   = 10'h004;
  localparam logic [9:0] WORD_ERROR    = 10'h005;
  localparam logic [9:0] WORD_LATENCY  = 10'h006;
  localparam logic [9:0] WORD_CONFIG   = 10'h007;

  // WRITE CHANNEL
  logic       response_pending;
  logic       read_pending;
  logic       write_handshake;
  logic       write_aligned;
  logic [9:0] write_word;
  logic       write_unmapped;
  logic       write_error;    // SLVERR for the response waiting

  assign axi_awready     = ~rst & axi_awvalid & axi_wvalid & ~response_pending;
  assign axi_wready      = axi_awready;
  assign write_handshake = axi_awready;
  assign write_aligned   = axi_awaddr[1:0] == 2'b00;
  assign write_word      = axi_awaddr[11:2];

  always_comb begin
    if (write_aligned) begin
      case (write_word)
        WORD_WEIGHT_0, WORD_WEIGHT_2, WORD_WEIGHT_4,
        WORD_STATUS, WORD_ERROR, WORD_LATENCY, WORD_CONFIG: write_unmapped = 1'b0;
        default:                                            write_unmapped = 1'b1;
      endcase
    end else begin
      write_unmapped = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
    end else if (write_handshake) begin
      response_pending <= 1'b1;
    end else if (axi_bready) begin
      response_pending <= 1'b0;
    end
  end

  // The error flops need no reset, since each code is gated by its valid.
  always_ff @(posedge clk) begin
    if (write_handshake) begin
      write_error <= write_unmapped;
    end
  end

  assign axi_bvalid = ~rst & response_pending;
  assign axi_bresp  = {axi_bvalid & write_error, 1'b0};

  // WEIGHTS
  logic [2:0][15:0] weight_defaults;

  assign weight_defaults = {WEIGHT_4_DEFAULT, WEIGHT_2_DEFAULT, WEIGHT_0_DEFAULT};

  always_ff @(posedge clk) begin
    if (rst) begin
      weights <= weight_defaults;
    end else if (write_handshake & write_aligned) begin
      for (int index = 0; index < 3; index++) begin
        if (write_word == 10'(index)) begin
          if (axi_wstrb[0]) begin
            weights[index][7:0] <= axi_wdata[7:0];
          end
          if (axi_wstrb[1]) begin
            weights[index][15:8] <= axi_wdata[15:8];
          end
        end
      end
    end
  end

  // STATUS COPY
  // The error bits of a copy are events, which go to ERROR below.
  logic [3:0]  status;
  logic [31:0] latency;

  always_ff @(posedge clk) begin
    if (rst) begin
      status  <= '0;
      latency <= '0;
    end else if (status_load) begin
      status  <= status_data[3:0];
      latency <= status_data[8 +: 32];
    end
  end

  // ERROR FLAGS
  // An event delivered in the cycle of a clear leaves its flag set.
  logic [ERRORS-1:0] error;
  logic [ERRORS-1:0] written_clear;
  logic [ERRORS-1:0] delivered;

  assign written_clear = (write_handshake & write_aligned & (write_word == WORD_ERROR) & axi_wstrb[0]) ? axi_wdata[ERRORS-1:0] : '0;
  assign delivered     = status_load ? {status_data[STATUS_DEC_CHECK], status_data[4 +: ERRORS-1]} : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error <= '0;
    end else begin
      error <= (error & ~written_clear) | delivered;
    end
  end

  // READ CHANNEL
  logic        read_handshake;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_aligned;
  logic        read_unmapped;
  logic        read_error;    // SLVERR for the data waiting

  assign axi_arready    = ~rst & ~read_pending;
  assign read_handshake = axi_arvalid & axi_arready;
  assign read_word      = axi_araddr[11:2];
  assign read_aligned   = axi_araddr[1:0] == 2'b00;

  always_comb begin
    read_value = '0;
    if (axi_araddr[1:0] == 2'b00) begin
      case (read_word)
        WORD_WEIGHT_0: read_value[15:0] = weights[0];
        WORD_WEIGHT_2: read_value[15:0] = weights[1];
        WORD_WEIGHT_4: read_value[15:0] = weights[2];
        WORD_STATUS:   read_value[3:0]  = status;
        WORD_ERROR:    read_value[ERRORS-1:0] = error;
        WORD_LATENCY:  read_value       = latency;
        WORD_CONFIG:   read_value[3:0]  = 4'(LANES);
        default:       read_value       = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (read_handshake) begin
      read_pending <= 1'b1;
    end else if (axi_rready) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rdata <= '0;
    end else if (read_handshake) begin
      axi_rdata <= read_value;
    end
  end

  always_comb begin
    if (read_aligned) begin
      case (read_word)
        WORD_WEIGHT_0, WORD_WEIGHT_2, WORD_WEIGHT_4,
        WORD_STATUS, WORD_ERROR, WORD_LATENCY, WORD_CONFIG: read_unmapped = 1'b0;
        default:                                            read_unmapped = 1'b1;
      endcase
    end else begin
      read_unmapped = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_handshake) begin
      read_error <= read_unmapped;
    end
  end

  assign axi_rvalid = ~rst & read_pending;
  assign axi_rresp  = {axi_rvalid & read_error, 1'b0};

endmodule
