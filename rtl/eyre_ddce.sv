// Decision-directed channel estimate refiner for four receive chains.
module eyre_ddce
  import ddce_pkg::*;
#(
  parameter int LANES       = 6,
  parameter int SCAN_CHAINS = 54
) (
  // Clocks and resets
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic                    rst_cfg_n,

  // FFT input
  input  logic                    fft_valid,
  input  logic                    fft_first,
  input  logic                    fft_last,
  input  logic [2:0]              fft_symbol,
  input  logic [9:0]              fft_tone,
  input  logic [95:0]             fft_data,

  // Estimate read
  input  logic                    est_req_valid,
  input  logic [9:0]              est_req_tone,
  output logic                    est_req_ready,
  output logic                    est_rsp_valid,
  output logic [1:0]              est_rsp_field,
  output logic [127:0]            est_rsp_data,

  // Decoded bits
  input  logic                    dec_valid,
  input  logic                    dec_first,
  input  logic                    dec_last,
  input  logic [31:0]             dec_data,
  output logic                    dec_ready,

  // Noise
  output logic                    noise_valid,
  output logic [1:0]              noise_chain,
  output logic [3:0]              noise_subchannel,
  output logic [31:0]             noise_power,

  // AXI4-Lite
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [11:0]             axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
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

  // Scan
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,   // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int SLOTS = (LANES + 3) / 4;

  // RESETS
  logic rst_core;
  logic rst_cfg;

  reset_synchronizer u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  reset_synchronizer u_cfg_reset (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .rst   (rst_cfg)
  );

  // CAPTURE
  logic                     pass_start;
  logic                     pass_active;
  logic                     capture_write;
  logic [7:0]               capture_address;
  logic [3:0][255:0]        capture_data;
  logic [BUFFER_WORDS-1:0]  word_present;
  logic                     field_held;
  logic [1:0]               held_kind;
  logic [1:0]               capture_kind;
  logic                     field_start;
  logic                     field_closed;
  logic                     first_symbol;
  logic [1:0]               first_kind;
  logic                     held_dropped;
  logic                     symbol_dropped;

  capture_unit u_capture (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .fft_valid       (fft_valid),
    .fft_first       (fft_first),
    .fft_last        (fft_last),
    .fft_symbol      (fft_symbol),
    .fft_tone        (fft_tone),
    .fft_data        (fft_data),
    .pass_start      (pass_start),
    .pass_active     (pass_active),
    .capture_write   (capture_write),
    .capture_address (capture_address),
    .capture_data    (capture_data),
    .word_present    (word_present),
    .field_held      (field_held),
    .held_kind       (held_kind),
    .capture_kind    (capture_kind),
    .field_start     (field_start),
    .field_closed    (field_closed),
    .first_symbol    (first_symbol),
    .first_kind      (first_kind),
    .held_dropped    (held_dropped),
    .symbol_dropped  (symbol_dropped)
  );

  // REFERENCE
  logic                  ref_fetch;
  logic [7:0]            ref_word;
  logic [3:0][1:0][2:0]  ref_code;
  logic [3:0]            ref_edge;
  logic [1:0]            pass_kind;
  logic                  bits_complete;
  logic [1:0]            bits_kind;
  logic                  sig_tones52;
  logic                  bits_last;
  logic                  bits_failed;
  logic                  dec_framing;
  logic                  dec_kind;
  logic                  dec_check;

  reference_regenerator u_reference (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_data      (dec_data),
    .dec_ready     (dec_ready),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .pass_kind     (pass_kind),
    .capture_kind  (capture_kind),
    .first_symbol  (first_symbol),
    .field_start   (field_start),
    .ref_fetch     (ref_fetch),
    .ref_word      (ref_word),
    .ref_code      (ref_code),
    .ref_edge      (ref_edge),
    .bits_complete (bits_complete),
    .bits_kind     (bits_kind),
    .sig_tones52   (sig_tones52),
    .bits_last     (bits_last),
    .bits_failed   (bits_failed),
    .dec_framing   (dec_framing),
    .dec_kind      (dec_kind),
    .dec_check     (dec_check)
  );

  // SEQUENCER
  logic                     weights_valid;
  logic [2:0][15:0]         core_weights;
  logic                     status_taken;
  logic                     pass_done;
  logic                     pass_issue;
  logic                     noise_busy;
  logic [15:0]              weight_inner;
  logic [15:0]              weight_edge;
  logic                     zero_inner;
  logic                     zero_edge;
  logic                     published_bank;
  logic [1:0]               published_field;
  logic [ERRORS-1:0]        errors;
  logic [15:0]              latency;
  logic [15:0]              issue_cycles;

  field_sequencer u_sequencer (
    .clk             (clk_core),
    .rst             (rst_core),
    .field_held      (field_held),
    .held_kind       (held_kind),
    .bits_complete   (bits_complete),
    .bits_kind       (bits_kind),
    .sig_tones52     (sig_tones52),
    .weights_valid   (weights_valid),
    .core_weights    (core_weights),
    .status_taken    (status_taken),
    .pass_active     (pass_active),
    .pass_done       (pass_done),
    .pass_issue      (pass_issue),
    .noise_busy      (noise_busy),
    .first_symbol    (first_symbol),
    .first_kind      (first_kind),
    .field_closed    (field_closed),
    .bits_last       (bits_last),
    .bits_failed     (bits_failed),
    .held_dropped    (held_dropped),
    .symbol_dropped  (symbol_dropped),
    .dec_framing     (dec_framing),
    .dec_kind        (dec_kind),
    .dec_check       (dec_check),
    .pass_start      (pass_start),
    .pass_kind       (pass_kind),
    .weight_inner    (weight_inner),
    .weight_edge     (weight_edge),
    .zero_inner      (zero_inner),
    .zero_edge       (zero_edge),
    .published_bank  (published_bank),
    .published_field (published_field),
    .errors          (errors),
    .latency         (latency),
    .issue_cycles    (issue_cycles)
  );

  // PASS SCHEDULE
  logic         fetch_valid;
  logic [7:0]   fetch_buffer_address;
  logic [7:0]   fetch_bank_address;
  logic         load_valid;
  logic         load_second;
  logic         load_slot;
  logic         load_present;
  logic [5:0]   issue_entry;
  logic         retire_valid;
  logic [11:0]  retire_entry;
  logic [1:0]   lane_phase;
  logic [1:0]   result_phase;

  pass_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .pass_start           (pass_start),
    .word_present         (word_present),
    .pass_active          (pass_active),
    .pass_issue           (pass_issue),
    .pass_done            (pass_done),
    .fetch_valid          (fetch_valid),
    .fetch_buffer_address (fetch_buffer_address),
    .fetch_bank_address   (fetch_bank_address),
    .ref_fetch            (ref_fetch),
    .ref_word             (ref_word),
    .load_valid           (load_valid),
    .load_second          (load_second),
    .load_slot            (load_slot),
    .load_present         (load_present),
    .issue_entry          (issue_entry),
    .retire_valid         (retire_valid),
    .retire_entry         (retire_entry),
    .lane_phase           (lane_phase),
    .result_phase         (result_phase)
  );

  // CHAIN PORTS
  logic [3:0][SLOTS-1:0][86:0]  slot_tone;
  logic [3:0][SLOTS-1:0][31:0]  slot_estimate;
  logic [3:0][SLOTS-1:0][25:0]  slot_residual;
  logic [3:0][SLOTS-1:0]        return_valid;
  logic                         read_enable;
  logic [7:0]                   read_word;
  logic [3:0][127:0]            bank_read_data;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    chain_port #(
      .CHAIN (chain),
      .LANES (LANES)
    ) u_chain_port (
      .clk                  (clk_core),
      .rst                  (rst_core),
      .scan_en              (scan_en),
      .capture_write        (capture_write),
      .capture_address      (capture_address),
      .capture_data         (capture_data[chain]),
      .fetch_valid          (fetch_valid),
      .fetch_buffer_address (fetch_buffer_address),
      .fetch_bank_address   (fetch_bank_address),
      .load_valid           (load_valid),
      .load_second          (load_second),
      .load_slot            (load_slot),
      .load_present         (load_present),
      .ref_code             (ref_code),
      .ref_edge             (ref_edge),
      .issue_entry          (issue_entry),
      .retire_valid         (retire_valid),
      .retire_entry         (retire_entry),
      .slot_tone            (slot_tone[chain]),
      .slot_estimate        (slot_estimate[chain]),
      .return_valid         (return_valid[chain]),
      .published_bank       (published_bank),
      .read_enable          (read_enable),
      .read_word            (read_word),
      .bank_read_data       (bank_read_data[chain])
    );
  end

  // LANES
  logic [LANES-1:0][86:0]  lane_tone;
  logic [LANES-1:0][31:0]  lane_estimate;
  logic [LANES-1:0][25:0]  lane_residual;

  lane_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .lane_phase    (lane_phase),
    .slot_tone     (slot_tone),
    .lane_tone     (lane_tone),
    .result_phase  (result_phase),
    .lane_estimate (lane_estimate),
    .lane_residual (lane_residual),
    .slot_estimate (slot_estimate),
    .slot_residual (slot_residual)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    update_lane u_lane (
      .clk          (clk_core),
      .rst          (rst_core),
      .scan_en      (scan_en),
      .enable       (pass_active),
      .tone         (lane_tone[lane]),
      .weight_inner (weight_inner),
      .weight_edge  (weight_edge),
      .zero_inner   (zero_inner),
      .zero_edge    (zero_edge),
      .estimate     (lane_estimate[lane]),
      .residual     (lane_residual[lane])
    );
  end

  // NOISE
  residual_accumulators #(
    .LANES (LANES)
  ) u_accumulators (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .pass_start       (pass_start),
    .pass_active      (pass_active),
    .pass_done        (pass_done),
    .slot_residual    (slot_residual),
    .return_valid     (return_valid),
    .noise_valid      (noise_valid),
    .noise_chain      (noise_chain),
    .noise_subchannel (noise_subchannel),
    .noise_power      (noise_power),
    .noise_busy       (noise_busy)
  );

  // ESTIMATE READ PORT
  estimate_read_port u_read_port (
    .clk             (clk_core),
    .rst             (rst_core),
    .est_req_valid   (est_req_valid),
    .est_req_tone    (est_req_tone),
    .est_req_ready   (est_req_ready),
    .est_rsp_valid   (est_rsp_valid),
    .est_rsp_field   (est_rsp_field),
    .est_rsp_data    (est_rsp_data),
    .published_field (published_field),
    .fetch_valid     (fetch_valid),
    .read_enable     (read_enable),
    .read_word       (read_word),
    .bank_read_data  (bank_read_data)
  );

  // REGISTERS AND CROSSING
  logic [STATUS_BITS-1:0]  core_status;
  logic [2:0][15:0]        cfg_weights;
  logic                    status_load;
  logic [STATUS_BITS-1:0]  status_data;

  assign core_status = {errors[ERROR_DEC_CHECK], issue_cycles, latency, errors[ERROR_DEC_CHECK-1:0], weights_valid, pass_active, published_field};

  config_crossing u_crossing (
    .clk_core      (clk_core),
    .rst_core      (rst_core),
    .core_status   (core_status),
    .core_weights  (core_weights),
    .weights_valid (weights_valid),
    .status_taken  (status_taken),
    .clk_cfg       (clk_cfg),
    .rst_cfg       (rst_cfg),
    .cfg_weights   (cfg_weights),
    .status_load   (status_load),
    .status_data   (status_data)
  );

  axi_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk           (clk_cfg),
    .rst           (rst_cfg),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .weights       (cfg_weights),
    .status_load   (status_load),
    .status_data   (status_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
