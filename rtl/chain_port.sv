// Buffer and bank ports, tone window and shadow write of one receive chain.
module chain_port
  import ddce_pkg::*;
#(
  parameter int CHAIN = 0,
  parameter int LANES = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Capture writes, only while no pass runs
  input  logic                              capture_write,
  input  logic [7:0]                        capture_address,
  input  logic [255:0]                      capture_data,

  // Fetch and window load
  input  logic                              fetch_valid,
  input  logic [7:0]                        fetch_buffer_address,
  input  logic [7:0]                        fetch_bank_address,
  input  logic                              load_valid,
  input  logic                              load_second,
  input  logic                              load_slot,
  input  logic                              load_present,
  input  logic [3:0][1:0][2:0]              ref_code,
  input  logic [3:0]                        ref_edge,

  // Lanes through the crossbar
  input  logic [5:0]                        issue_entry,
  input  logic                              retire_valid,
  input  logic [11:0]                       retire_entry,
  output logic [(LANES+3)/4-1:0][86:0]      slot_tone,
  input  logic [(LANES+3)/4-1:0][31:0]      slot_estimate,
  output logic [(LANES+3)/4-1:0]            return_valid,

  // Banks
  input  logic                              published_bank,
  input  logic                              read_enable,
  input  logic [7:0]                        read_word,
  output logic [127:0]                      bank_read_data
);

  localparam int SLOTS = (LANES + 3) / 4;

  // Place of this chain in the issue order 0, 2, 1, 3
  localparam logic [1:0] POSITION = (CHAIN == 1) ? 2'd2 : (CHAIN == 2) ? 2'd1 : 2'(CHAIN);

  // SYMBOL BUFFER
  logic         buffer_enable;
  logic [7:0]   buffer_address;
  logic [255:0] buffer_read_data;

  assign buffer_enable  = capture_write | fetch_valid;
  assign buffer_address = capture_write ? capture_address : fetch_buffer_address;

  symbol_buffer_ram u_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (buffer_enable),
    .write      (capture_write),
    .address    (buffer_address),
    .write_data (capture_data),
    .read_data  (buffer_read_data)
  );

  // ESTIMATE BANKS
  // The published bank serves the fetch and the read port, the other one
  // takes the shadow writes.
  logic                  write_valid;
  logic [7:0]            write_word;
  logic [3:0][31:0]      write_data;
  logic [1:0][127:0]     bank_data;
  logic                  read_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       published;
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign published = published_bank == 1'(bank);
    assign enable    = published ? (fetch_valid | read_enable) : write_valid;
    assign write     = ~published & write_valid;
    assign address   = ~published ? write_word : fetch_valid ? fetch_bank_address : read_word;

    estimate_bank_ram u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else begin
      read_bank <= published_bank;
    end
  end

  assign bank_read_data = bank_data[read_bank];

  // TONE WINDOW
  // Two groups of eight tones, the group parity picks the half. Each half
  // loads its first-symbol part and its second-symbol part in separate
  // fetches, on its own gated clock. The buffer holds sign-extended 12-bit
  // samples, so only the low 12 bits of each 16-bit field are kept.
  logic [255:0]       buffer_word;
  logic [15:0][23:0]  window_first;
  logic [15:0][23:0]  window_second;
  logic [15:0][31:0]  window_estimate;
  logic [15:0][6:0]   window_reference;

  assign buffer_word = load_present ? buffer_read_data : '0;

  for (genvar half = 0; half < 2; half++) begin : g_window
    logic              first_enable;
    logic              second_enable;
    logic              first_clock;
    logic              second_clock;
    logic [7:0][23:0]  first;
    logic [7:0][23:0]  second;
    logic [3:0][31:0]  first_estimate;
    logic [3:0][31:0]  second_estimate;
    logic [3:0][6:0]   first_reference;
    logic [3:0][6:0]   second_reference;

    assign first_enable  = load_valid & ~load_second & (load_slot == 1'(half));
    assign second_enable = load_valid & load_second & (load_slot == 1'(half));

    clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_enable),
      .scan_en   (scan_en),
      .rst       (rst),
      .gated_clk (first_clock)
    );

    clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_enable),
      .scan_en   (scan_en),
      .rst       (rst),
      .gated_clk (second_clock)
    );

    always_ff @(posedge first_clock) begin
      for (int tone = 0; tone < 8; tone++) begin
        first[tone] <= {buffer_word[32*tone+16 +: 12], buffer_word[32*tone +: 12]};
      end
      for (int tone = 0; tone < 4; tone++) begin
        first_estimate[tone]  <= bank_read_data[32*tone +: 32];
        first_reference[tone] <= {ref_edge[tone], ref_code[tone][1], ref_code[tone][0]};
      end
    end

    always_ff @(posedge second_clock) begin
      for (int tone = 0; tone < 8; tone++) begin
        second[tone] <= {buffer_word[32*tone+16 +: 12], buffer_word[32*tone +: 12]};
      end
      for (int tone = 0; tone < 4; tone++) begin
        second_estimate[tone]  <= bank_read_data[32*tone +: 32];
        second_reference[tone] <= {ref_edge[tone], ref_code[tone][1], ref_code[tone][0]};
      end
    end

    assign window_first[8*half +: 8]     = first;
    assign window_second[8*half +: 8]    = second;
    assign window_estimate[8*half +: 8]  = {second_estimate, first_estimate};
    assign window_reference[8*half +: 8] = {second_reference, first_reference};
  end

  // ISSUE
  // Slot i takes the i-th tone of this chain in the issue cycle, which is
  // lane 4i + offset.
  logic [1:0]            issue_offset;
  logic [SLOTS-1:0][3:0] select_tone;

  assign issue_offset = POSITION - issue_entry[1:0];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      select_tone[slot] <= 4'((issue_entry + {4'b0, issue_offset} + 6'(4 * slot)) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_tone[slot] <= {window_reference[select_tone[slot]],
                          window_estimate[select_tone[slot]],
                          window_second[select_tone[slot]],
                          window_first[select_tone[slot]]};
    end
  end

  // RETIRE
  logic [1:0]             retire_offset;
  logic [SLOTS-1:0][9:0]  return_tone;

  assign retire_offset = POSITION - retire_entry[1:0];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (rst) begin
        return_valid[slot] <= 1'b0;
      end else begin
        return_valid[slot] <= retire_valid & ((4 * slot + int'(retire_offset)) < LANES) & ((retire_entry + {10'b0, retire_offset} + 12'(4 * slot)) < 12'(ENTRIES));
      end
      return_tone[slot] <= 10'((retire_entry + {10'b0, retire_offset} + 12'(4 * slot)) >> 2);
    end
  end

  // SHADOW WORD ASSEMBLY
  // Results arrive in tone order, at most three a cycle. Tones 0 to 2 of a
  // word wait in the assembly register; tone 3 completes the word, and
  // tones after it in the same cycle belong to the next word.
  logic [2:0][31:0] assembly;
  logic [3:0][31:0] merged;
  logic             complete;
  logic [7:0]       complete_word;

  always_comb begin
    merged        = {32'b0, assembly};
    complete      = 1'b0;
    complete_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (return_valid[slot] & ~complete) begin
        merged[return_tone[slot][1:0]] = slot_estimate[slot];
      end
      if (return_valid[slot] & (return_tone[slot][1:0] == 2'd3)) begin
        complete      = 1'b1;
        complete_word = return_tone[slot][9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (return_valid[slot] & (return_tone[slot][1:0] == 2'(position))) begin
          assembly[position] <= slot_estimate[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_word  <= '0;
    end else begin
      write_valid <= complete;
      write_word  <= complete_word;
    end
    write_data <= merged;
  end

endmodule
