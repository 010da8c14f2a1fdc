`timescale 1ns/1ps

module eyre_ddce_tb;
  import ddce_tb_pkg::*;

  // PORTS
  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         fft_valid;
  logic         fft_first;
  logic         fft_last;
  logic [2:0]   fft_symbol;
  logic [9:0]   fft_tone;
  logic [95:0]  fft_data;
  logic         est_req_valid;
  logic [9:0]   est_req_tone;
  logic         est_req_ready;
  logic         est_rsp_valid;
  logic [1:0]   est_rsp_field;
  logic [127:0] est_rsp_data;
  logic         dec_valid;
  logic         dec_first;
  logic         dec_last;
  logic [31:0]  dec_data;
  logic         dec_ready;
  logic         noise_valid;
  logic [1:0]   noise_chain;
  logic [3:0]   noise_subchannel;
  logic [31:0]  noise_power;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;

  eyre_ddce dut (
    .clk_core         (clk_core),
    .clk_cfg          (clk_cfg),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .fft_valid        (fft_valid),
    .fft_first        (fft_first),
    .fft_last         (fft_last),
    .fft_symbol       (fft_symbol),
    .fft_tone         (fft_tone),
    .fft_data         (fft_data),
    .est_req_valid    (est_req_valid),
    .est_req_tone     (est_req_tone),
    .est_req_ready    (est_req_ready),
    .est_rsp_valid    (est_rsp_valid),
    .est_rsp_field    (est_rsp_field),
    .est_rsp_data     (est_rsp_data),
    .dec_valid        (dec_valid),
    .dec_first        (dec_first),
    .dec_last         (dec_last),
    .dec_data         (dec_data),
    .dec_ready        (dec_ready),
    .noise_valid      (noise_valid),
    .noise_chain      (noise_chain),
    .noise_subchannel (noise_subchannel),
    .noise_power      (noise_power),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         ()
  );

  // RUN CONTROL
  string test_name;
  int    error_count;
  string first_error;
  bit    keep_going;
  bit    started;
  real   period_ns;
  real   core_high_ns;
  real   core_low_ns;
  real   cfg_high_ns;
  real   cfg_low_ns;
  longint core_cycle;
  longint cfg_cycle;
  int    lanes;
  int    pass_issue_cycles;

  task automatic fail(input string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("[%0t] %s: %s", $time, test_name, message);
    if (!keep_going) begin
      $display("BENCH FAIL: %s", message);
      $error("%s", message);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    int core_ps;
    int cfg_ps;
    clk_core = 0;
    clk_cfg = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_ps = int'(period_ns * 1000.0);
    // The configuration clock runs 1 ps slow so that its phase to clk_core drifts.
    cfg_ps = 2 * core_ps + 1;
    core_high_ns = real'(core_ps / 2) / 1000.0;
    core_low_ns = real'(core_ps - core_ps / 2) / 1000.0;
    cfg_high_ns = real'(cfg_ps / 2) / 1000.0;
    cfg_low_ns = real'(cfg_ps - cfg_ps / 2) / 1000.0;
    fork
      begin
        #0.2;
        forever begin
          clk_core = 1;
          #(core_high_ns);
          clk_core = 0;
          #(core_low_ns);
        end
      end
      begin
        #0.537;
        forever begin
          clk_cfg = 1;
          #(cfg_high_ns);
          clk_cfg = 0;
          #(cfg_low_ns);
        end
      end
    join_none
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_cfg) cfg_cycle <= cfg_cycle + 1;

  // Edges that sampled each reset port high since it was last asserted
  int core_high_edges;
  int cfg_high_edges;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_high_edges <= 0;
    else if (core_high_edges < 2) core_high_edges <= core_high_edges + 1;

  always @(posedge clk_cfg or negedge rst_cfg_n)
    if (!rst_cfg_n) cfg_high_edges <= 0;
    else if (cfg_high_edges < 2) cfg_high_edges <= cfg_high_edges + 1;

  // MODEL STATE
  localparam int CAP_IDLE = 0;
  localparam int CAP_FIRST = 1;
  localparam int CAP_WAIT = 2;
  localparam int CAP_SECOND = 3;
  localparam int CAP_HELD = 4;

  localparam int DEC_SYNC = 0;
  localparam int DEC_IDLE = 1;
  localparam int DEC_OPEN = 2;
  localparam int DEC_SKIP = 3;

  int     capture_state;
  int     capture_kind;
  bit     symbol_open;
  int     symbol_slot;
  int     last_tone;
  longint capture_done_cycle;
  int     sample_i [2][CHAINS][TONES];
  int     sample_q [2][CHAINS][TONES];

  int     decoder_state;
  int     open_header;
  int     open_words [8];
  int     open_count;
  int     stored_header [2];
  int     stored_words [2][8];
  bit     stored_complete [2];
  longint stored_cycle [2];
  int     stored_count [2];

  int     model_flags;
  int     count_inner;
  int     count_edge;
  bit     orphan_reported;
  bit     open_unstored;
  int     last_pass_code;
  bit     failed_pending;
  int     failed_code;
  longint failed_cycle;
  bit     new_packet_pending;
  bit     pass_inner_seen;
  bit     pass_edge_seen;

  // Port register of the model: inputs act one cycle after their port cycle
  bit          held_beat;
  bit          held_first;
  bit          held_last;
  int          held_symbol;
  int          held_tone;
  logic [95:0] held_data;
  bit          held_word;
  bit          held_word_first;
  bit          held_word_last;
  logic [31:0] held_word_data;
  bit     core_live;
  bit     core_in_reset;
  longint weights_ready_cycle;

  // Weight registers and their history in clk_core cycles
  int     weight_register [WEIGHTS];
  longint history_cycle [$];
  int     history_index [$];
  int     history_value [$];

  // Pass in progress
  bit     pass_running;
  int     pass_kind;
  longint pass_trigger_cycle;
  longint pass_latency_start;
  int     next_i [CHAINS][TONES];
  int     next_q [CHAINS][TONES];
  int     next_alt_i [CHAINS][TONES];
  int     next_alt_q [CHAINS][TONES];
  bit     next_has_alt;
  longint next_sums [SUMS];

  // Published estimates, the previous ones kept for reads across a switch
  int     published_i [CHAINS][TONES];
  int     published_q [CHAINS][TONES];
  int     published_field;
  int     alt_i [CHAINS][TONES];
  int     alt_q [CHAINS][TONES];
  bit     published_has_alt;
  int     alt_first_only;
  int     alt_second_only;
  int     previous_i [CHAINS][TONES];
  int     previous_q [CHAINS][TONES];
  int     previous_field;
  longint switch_cycle;
  int     switch_count;

  // Noise stream
  bit     noise_active;
  int     noise_index;
  longint noise_end_cycle;
  longint noise_expected [SUMS];
  longint last_sums [SUMS];
  longint noise_largest;

  // Figures
  int     field_latency_worst;
  int     last_field_latency;
  int     read_latency_worst;
  int     pass_read_latency_worst;
  int     reads_checked;
  int     reads_outside_pass;

  // Estimate requests in flight
  typedef struct {
    int     tone;
    longint cycle;
    int     switches;
    bit     in_pass;
  } request_t;
  request_t requests [$];

  // Case replay observations
  bit           observe;
  logic [31:0]  observed_noise [SUMS];
  logic [127:0] observed_estimates [TONES];
  bit           check_first_live;

  // DRIVER QUEUES
  typedef struct {
    bit          valid;
    bit          first;
    bit          last;
    int          symbol;
    int          tone;
    logic [95:0] data;
  } beat_t;

  typedef struct {
    bit          first;
    bit          last;
    logic [31:0] data;
  } word_t;

  beat_t  fft_queue [$];
  word_t  dec_queue [$];
  int     request_queue [$];
  bit     dec_taken;
  bit     request_taken;
  longint dec_wait_cycles;

  // TEST DATA
  real    channel_i [CHAINS][TONES];
  real    channel_q [CHAINS][TONES];
  real    noise_sigma;
  int     generate_kind;
  int     generate_header;
  int     generate_words [8];

  // INITIAL STATE
  // Every variable is set here, since gate-level runs fill uninitialised ones randomly.
  initial begin
    error_count = 0;
    first_error = "";
    started = 0;
    core_cycle = 0;
    cfg_cycle = 0;
    core_high_edges = 0;
    cfg_high_edges = 0;
    lanes = 0;
    pass_issue_cycles = 0;
    rst_core_n = 1;
    rst_cfg_n = 1;
    fft_valid = 0;
    fft_first = 0;
    fft_last = 0;
    fft_symbol = 0;
    fft_tone = 0;
    fft_data = 0;
    est_req_valid = 0;
    est_req_tone = 0;
    dec_valid = 0;
    dec_first = 0;
    dec_last = 0;
    dec_data = 0;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    scan_en = 0;
    dec_taken = 0;
    request_taken = 0;
    dec_wait_cycles = 0;
    observe = 0;
    check_first_live = 0;
    for (int i = 0; i < SUMS; i++) observed_noise[i] = 0;
    for (int t = 0; t < TONES; t++) observed_estimates[t] = 0;
    noise_sigma = 0.0;
    generate_kind = 0;
    generate_header = 0;
    for (int i = 0; i < 8; i++) generate_words[i] = 0;
    for (int i = 0; i < WEIGHTS; i++) weight_register[i] = DEFAULT_WEIGHT[i];
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < TONES; t++) begin
        channel_i[c][t] = 0.0;
        channel_q[c][t] = 0.0;
      end
    model_flags = 0;
    model_core_reset();
    core_in_reset = 0;
    core_live = 0;
    weights_ready_cycle = 0;
    switch_count = 0;
    switch_cycle = 0;
    field_latency_worst = 0;
    last_field_latency = 0;
    read_latency_worst = 0;
    pass_read_latency_worst = 0;
    reads_checked = 0;
    reads_outside_pass = 0;
    for (int i = 0; i < SUMS; i++) last_sums[i] = 0;
    noise_largest = 0;
  end

  task automatic clear_estimates();
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < TONES; t++) begin
        published_i[c][t] = 0;
        published_q[c][t] = 0;
        previous_i[c][t] = 0;
        previous_q[c][t] = 0;
        alt_i[c][t] = 0;
        alt_q[c][t] = 0;
        next_i[c][t] = 0;
        next_q[c][t] = 0;
        next_alt_i[c][t] = 0;
        next_alt_q[c][t] = 0;
      end
  endtask

  task automatic clear_samples();
    for (int s = 0; s < 2; s++)
      for (int c = 0; c < CHAINS; c++)
        for (int t = 0; t < TONES; t++) begin
          sample_i[s][c][t] = 0;
          sample_q[s][c][t] = 0;
        end
  endtask

  task automatic model_core_reset();
    capture_state = CAP_IDLE;
    capture_kind = FIELD_NONE;
    symbol_open = 0;
    symbol_slot = 0;
    last_tone = -1;
    capture_done_cycle = 0;
    clear_samples();
    decoder_state = DEC_SYNC;
    open_header = 0;
    open_count = 0;
    for (int i = 0; i < 8; i++) open_words[i] = 0;
    for (int k = 0; k < 2; k++) begin
      stored_header[k] = 0;
      stored_complete[k] = 0;
      stored_cycle[k] = 0;
      stored_count[k] = 0;
      for (int i = 0; i < 8; i++) stored_words[k][i] = 0;
    end
    count_inner = 0;
    count_edge = 0;
    orphan_reported = 0;
    open_unstored = 0;
    last_pass_code = -1;
    failed_pending = 0;
    failed_code = 0;
    failed_cycle = 0;
    new_packet_pending = 0;
    pass_inner_seen = 0;
    pass_edge_seen = 0;
    held_beat = 0;
    held_first = 0;
    held_last = 0;
    held_symbol = 0;
    held_tone = 0;
    held_data = 0;
    held_word = 0;
    held_word_first = 0;
    held_word_last = 0;
    held_word_data = 0;
    pass_running = 0;
    pass_kind = FIELD_NONE;
    pass_trigger_cycle = 0;
    pass_latency_start = 0;
    next_has_alt = 0;
    for (int i = 0; i < SUMS; i++) begin
      next_sums[i] = 0;
      noise_expected[i] = 0;
    end
    clear_estimates();
    published_field = FIELD_NONE;
    previous_field = FIELD_NONE;
    published_has_alt = 0;
    alt_first_only = 0;
    alt_second_only = 0;
    noise_active = 0;
    noise_index = 0;
    noise_end_cycle = 0;
    requests.delete();
    weights_ready_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  // REFERENCES
  // Coded bits of each block of a decoded field
  function automatic coded_t encode_field(input int kind, input int header, input int words [8]);
    coded_t      coded;
    logic [51:0] bits;
    int          count;
    for (int s = 0; s < 4; s++) coded[s] = '0;
    if (kind == FIELD_LSIG) begin
      bits = {28'd0, words[0][23:0]};
      for (int s = 0; s < 4; s++) coded[s] = encode(bits, 24);
    end else if (kind == FIELD_SIG) begin
      count = header[4] ? 52 : 48;
      for (int s = 0; s < 4; s++) begin
        int block;
        block = header[5] ? s : 0;
        bits = {words[(2 * block + 1) % 8][19:0], words[(2 * block) % 8]};
        if (count == 48) bits[51:48] = 0;
        coded[s] = encode(bits, count);
      end
    end
    return coded;
  endfunction

  // Number of per-segment blocks that a field's words carry
  function automatic int block_count(input int header, input int words_taken);
    header_t head;
    head = header_t'(header[5:0]);
    if (!head.per_segment) return 4;
    return words_taken / 2;
  endfunction

  function automatic int tone_reference(input int kind, input int header, input int blocks,
                                        input coded_t coded, input int tone, input int symbol);
    int k;
    int segment;
    int index;
    int m;
    header_t head;
    k = subcarrier(tone);
    segment = tone / 224;
    head = header_t'(header[5:0]);
    case (kind)
      FIELD_LTF: begin
        if (is_edge(k)) return REF_NONE;
        return sign_code(ltf_value(k));
      end
      FIELD_LSIG: begin
        if (pilot_value(k) != 0) return sign_code(pilot_value(k));
        if (is_edge(k)) return sign_code(lsig_edge_value(k));
        index = data_index(k, 0);
        m = deinterleave(index, 0);
        return map_bit(coded[0][m], 0);
      end
      FIELD_SIG: begin
        if (segment >= blocks) return REF_NONE;
        if (pilot_value(k) != 0) return sign_code(pilot_value(k));
        index = data_index(k, head.tones52);
        if (index < 0) return REF_NONE;
        m = deinterleave(index, head.tones52);
        if (symbol == 0) return map_bit(coded[segment][m], head.qbpsk0);
        return map_bit(coded[segment][(head.tones52 ? 52 : 48) + m], head.qbpsk1);
      end
      default: return REF_NONE;
    endcase
  endfunction

  // WEIGHTS SEEN BY THE CORE
  function automatic int weight_at(input int index, input longint cycle);
    int value;
    value = DEFAULT_WEIGHT[index];
    for (int i = 0; i < history_cycle.size(); i++)
      if (history_cycle[i] <= cycle && history_index[i] == index) value = history_value[i];
    return value;
  endfunction

  task automatic record_weight(input int index, input int value);
    history_cycle.push_back(core_cycle);
    history_index.push_back(index);
    history_value.push_back(value);
  endtask

  // PASS MODEL
  task automatic run_pass(input int kind, input int header, input int words [8], input int words_taken,
                          input longint start_cycle);
    coded_t coded;
    int     blocks;
    int     first_weights [WEIGHTS];
    int     second_weights [WEIGHTS];
    bit     inner_seen;
    bit     edge_seen;
    coded = encode_field(kind, header, words);
    blocks = (kind == FIELD_SIG) ? block_count(header, words_taken) : 4;
    for (int i = 0; i < WEIGHTS; i++) begin
      // A write that reached the core 48 cycles before the start is used; a later one may be.
      first_weights[i] = weight_at(i, start_cycle - 60);
      second_weights[i] = weight_at(i, start_cycle + 16);
    end
    next_has_alt = 0;
    for (int i = 0; i < WEIGHTS; i++) if (first_weights[i] != second_weights[i]) next_has_alt = 1;
    if (next_has_alt) $display("[%0t] note: a weight write lands near the start of the pass of field %0d", $time, kind);
    for (int i = 0; i < SUMS; i++) next_sums[i] = 0;
    inner_seen = 0;
    edge_seen = 0;
    for (int t = 0; t < TONES; t++) begin
      int  r1;
      int  r2;
      int  count;
      bit  edge_tone;
      edge_tone = is_edge(subcarrier(t));
      count = edge_tone ? count_edge : count_inner;
      r1 = tone_reference(kind, header, blocks, coded, t, 0);
      r2 = (kind == FIELD_SIG) ? tone_reference(kind, header, blocks, coded, t, 1) : r1;
      if (r1 != REF_NONE) begin
        if (edge_tone) edge_seen = 1;
        else inner_seen = 1;
      end
      for (int c = 0; c < CHAINS; c++) begin
        int h_i;
        int h_q;
        int s_i;
        int s_q;
        int d_i;
        int d_q;
        int o1_i;
        int o1_q;
        int o2_i;
        int o2_q;
        h_i = (count == 0) ? 0 : published_i[c][t];
        h_q = (count == 0) ? 0 : published_q[c][t];
        if (r1 == REF_NONE) begin
          next_i[c][t] = h_i;
          next_q[c][t] = h_q;
          next_alt_i[c][t] = h_i;
          next_alt_q[c][t] = h_q;
        end else begin
          if (kind == FIELD_SIG) begin
            strip(sample_i[0][c][t], sample_q[0][c][t], r1, o1_i, o1_q);
            strip(sample_i[1][c][t], sample_q[1][c][t], r2, o2_i, o2_q);
            s_i = o1_i + o2_i;
            s_q = o1_q + o2_q;
            d_i = o1_i - o2_i;
            d_q = o1_q - o2_q;
          end else begin
            strip(sample_i[0][c][t] + sample_i[1][c][t], sample_q[0][c][t] + sample_q[1][c][t], r1, s_i, s_q);
            strip(sample_i[0][c][t] - sample_i[1][c][t], sample_q[0][c][t] - sample_q[1][c][t], r1, d_i, d_q);
          end
          next_i[c][t] = update(h_i, s_i, first_weights[weight_index(count)]);
          next_q[c][t] = update(h_q, s_q, first_weights[weight_index(count)]);
          next_alt_i[c][t] = update(h_i, s_i, second_weights[weight_index(count)]);
          next_alt_q[c][t] = update(h_q, s_q, second_weights[weight_index(count)]);
          next_sums[c * 16 + t / 56] += longint'(d_i) * d_i + longint'(d_q) * d_q;
        end
      end
    end
    for (int i = 0; i < SUMS; i++)
      if (next_sums[i] > 64'hFFFF_FFFF) next_sums[i] = 64'hFFFF_FFFF;
    pass_inner_seen = inner_seen;
    pass_edge_seen = edge_seen;
  endtask

  // Settle which of two weight candidates the last publication used
  task automatic resolve_alternative();
    if (!published_has_alt) return;
    if (alt_first_only > 0 && alt_second_only > 0)
      fail($sformatf("estimates of field %0d mix two weight sets (%0d and %0d tones)", published_field,
                     alt_first_only, alt_second_only));
    if (alt_second_only > 0) begin
      published_i = alt_i;
      published_q = alt_q;
      $display("[%0t] note: pass used the weights of the write near its start", $time);
    end
    published_has_alt = 0;
    alt_first_only = 0;
    alt_second_only = 0;
  endtask

  // The pass is computed at its bank switch from what it took at its start, so that a weight
  // write that lands just after the start is known by then.
  int pass_header;
  int pass_words [8];
  int pass_words_taken;

  task automatic start_pass(input longint latency_start);
    int index;
    resolve_alternative();
    pass_running = 1;
    pass_kind = capture_kind;
    pass_trigger_cycle = core_cycle + 1;
    pass_latency_start = latency_start;
    pass_header = 0;
    pass_words_taken = 0;
    for (int i = 0; i < 8; i++) pass_words[i] = 0;
    if (capture_kind != FIELD_LTF) begin
      index = capture_kind - FIELD_LSIG;
      pass_header = stored_header[index];
      pass_words = stored_words[index];
      pass_words_taken = stored_count[index];
    end else begin
      count_inner = 0;
      count_edge = 0;
    end
    capture_state = CAP_IDLE;
    last_pass_code = 2 * (capture_kind - 1);
    new_packet_pending = 0;
  endtask

  task automatic publish(input longint at_cycle);
    int latency;
    resolve_alternative();
    run_pass(pass_kind, pass_header, pass_words, pass_words_taken, pass_trigger_cycle);
    previous_i = published_i;
    previous_q = published_q;
    previous_field = published_field;
    published_i = next_i;
    published_q = next_q;
    published_field = pass_kind;
    published_has_alt = next_has_alt;
    if (next_has_alt) begin
      alt_i = next_alt_i;
      alt_q = next_alt_q;
    end
    switch_cycle = at_cycle;
    switch_count++;
    if (new_packet_pending) begin
      count_inner = 0;
      count_edge = 0;
      new_packet_pending = 0;
    end else begin
      if (pass_inner_seen) count_inner = (count_inner + 2 > 4) ? 4 : count_inner + 2;
      if (pass_edge_seen) count_edge = (count_edge + 2 > 4) ? 4 : count_edge + 2;
    end
    noise_expected = next_sums;
    last_sums = next_sums;
    pass_running = 0;
    latency = int'(at_cycle - pass_latency_start);
    last_field_latency = latency;
    if (latency > field_latency_worst) field_latency_worst = latency;
    if (latency > 800)
      fail($sformatf("field latency %0d cycles for field %0d exceeds 800", latency, pass_kind));
    $display("[%0t] pass %0d field %0d switched at cycle %0d, latency %0d", $time, switch_count, pass_kind,
             at_cycle, latency);
  endtask

  // CAPTURE MODEL
  task automatic start_field(input int kind);
    case (capture_state)
      CAP_HELD: model_flags |= ERR_HELD_DROPPED;
      CAP_FIRST, CAP_SECOND: model_flags |= ERR_SYMBOL_DROPPED;
      default: ;
    endcase
    capture_state = CAP_FIRST;
    capture_kind = kind;
    clear_samples();
    stored_complete[0] = 0;
    stored_complete[1] = 0;
    if (decoder_state == DEC_OPEN) open_unstored = 1;
    symbol_open = 1;
    symbol_slot = 0;
    last_tone = -1;
  endtask

  // Class counts restart at a new packet, or at the end of the running pass
  task automatic new_packet();
    if (pass_running) new_packet_pending = 1;
    else begin
      count_inner = 0;
      count_edge = 0;
    end
  endtask

  task automatic capture_beat(input longint now);
    int code;
    int kind;
    int tone;
    code = held_symbol;
    tone = held_tone;
    if (code >= 6) return;
    kind = code / 2 + 1;
    if (held_first) begin
      symbol_open = 0;
      orphan_reported = 1;
      if (code % 2 == 0) begin
        if (code == 0 || code <= last_pass_code) new_packet();
        if (pass_running) model_flags |= ERR_SYMBOL_DROPPED;
        else start_field(kind);
      end else begin
        if (!pass_running && capture_state == CAP_WAIT && capture_kind == kind) begin
          capture_state = CAP_SECOND;
          symbol_open = 1;
          symbol_slot = 1;
          last_tone = -1;
        end else begin
          model_flags |= ERR_SYMBOL_DROPPED;
          if (capture_state != CAP_HELD) capture_state = CAP_IDLE;
        end
      end
    end
    if (!symbol_open) begin
      if (!held_first && !orphan_reported) begin
        model_flags |= ERR_SYMBOL_DROPPED;
        orphan_reported = 1;
      end
      if (held_last) orphan_reported = 0;
      return;
    end
    if (tone > 895 || tone <= last_tone) model_flags |= ERR_SYMBOL_DROPPED;
    else begin
      for (int c = 0; c < CHAINS; c++) begin
        sample_i[symbol_slot][c][tone] = sign_extend12(held_data[24 * c +: 12]);
        sample_q[symbol_slot][c][tone] = sign_extend12(held_data[24 * c + 12 +: 12]);
      end
      last_tone = tone;
    end
    if (held_last) begin
      symbol_open = 0;
      orphan_reported = 0;
      if (capture_state == CAP_FIRST) capture_state = CAP_WAIT;
      else if (capture_state == CAP_SECOND) begin
        capture_state = CAP_HELD;
        capture_done_cycle = now - 1;
      end
    end
  endtask

  // DECODED-BIT PARSER MODEL
  function automatic bit header_malformed(input logic [31:0] word);
    if (word[31:6] != 0) return 1;
    if (word[1:0] == 2'd2) return word[5:2] != 0;
    return word[1:0] != 2'd3;
  endfunction

  function automatic int words_allowed(input int header);
    if (header[1:0] == 2'd2) return 1;
    if (header[5]) return 8;
    return 2;
  endfunction

  function automatic bit count_allowed(input int header, input int count);
    if (header[1:0] == 2'd2) return count == 1;
    if (header[5]) return count == 2 || count == 4 || count == 6 || count == 8;
    return count == 2;
  endfunction

  // starting: a first symbol starts a field in the same cycle
  task automatic decoder_word(input longint now, input bit starting);
    int kind;
    if (held_word_first) begin
      if (decoder_state == DEC_OPEN) model_flags |= ERR_DEC_FRAMING;
      kind = held_word_data[1:0];
      open_unstored = 0;
      if (header_malformed(held_word_data)) begin
        model_flags |= ERR_DEC_FRAMING;
        decoder_state = held_word_last ? DEC_IDLE : DEC_SKIP;
      end else if (!starting && (capture_state == CAP_IDLE || capture_kind != kind)) begin
        model_flags |= ERR_DEC_KIND;
        decoder_state = held_word_last ? DEC_IDLE : DEC_SKIP;
      end else begin
        stored_complete[kind - FIELD_LSIG] = 0;
        if (held_word_last) begin
          model_flags |= ERR_DEC_FRAMING;
          decoder_state = DEC_IDLE;
        end else begin
          decoder_state = DEC_OPEN;
          open_header = held_word_data;
          open_count = 0;
        end
      end
      return;
    end
    case (decoder_state)
      DEC_SYNC, DEC_IDLE: model_flags |= ERR_DEC_FRAMING;
      DEC_SKIP: if (held_word_last) decoder_state = DEC_IDLE;
      DEC_OPEN: begin
        if (open_count < 8) open_words[open_count] = held_word_data;
        open_count++;
        if (open_count > words_allowed(open_header)) begin
          model_flags |= ERR_DEC_FRAMING;
          decoder_state = held_word_last ? DEC_IDLE : DEC_SKIP;
        end else if (held_word_last) begin
          decoder_state = DEC_IDLE;
          if (!count_allowed(open_header, open_count)) model_flags |= ERR_DEC_FRAMING;
          else if (held_word_data[31]) begin
            model_flags |= ERR_DEC_CHECK;
            if (!open_unstored && !starting) begin
              failed_pending = 1;
              failed_code = 2 * (open_header[1:0] - 1);
              failed_cycle = now + 2;
            end
          end else if (!open_unstored) begin
            kind = open_header[1:0];
            stored_header[kind - FIELD_LSIG] = open_header;
            stored_words[kind - FIELD_LSIG] = open_words;
            stored_count[kind - FIELD_LSIG] = open_count;
            stored_complete[kind - FIELD_LSIG] = 1;
            stored_cycle[kind - FIELD_LSIG] = now - 1;
          end
        end
      end
      default: ;
    endcase
  endtask

  // ESTIMATE RESPONSE CHECK
  task automatic check_response(input longint now);
    request_t request;
    int       latency;
    bit       use_previous;
    bit       first_ok;
    bit       second_ok;
    longint   bank_read;
    if (requests.size() == 0) begin
      fail("estimate response without a request");
      return;
    end
    request = requests.pop_front();
    latency = int'(now - request.cycle);
    bank_read = now - 3;
    use_previous = 0;
    if (switch_count == request.switches + 1) begin
      if (bank_read <= switch_cycle) use_previous = 1;
    end else if (switch_count != request.switches)
      fail($sformatf("response to tone %0d spans %0d bank switches", request.tone, switch_count - request.switches));
    if (request.in_pass) begin
      if (latency > pass_read_latency_worst) pass_read_latency_worst = latency;
      if (latency < 4 || latency > 6)
        fail($sformatf("read of tone %0d during a pass took %0d cycles, bound 4 to 6", request.tone, latency));
    end else begin
      reads_outside_pass++;
      if (latency > read_latency_worst) read_latency_worst = latency;
      if (latency != 4)
        fail($sformatf("read of tone %0d outside a pass took %0d cycles, expected 4", request.tone, latency));
    end
    first_ok = response_matches(request.tone, use_previous, 0);
    second_ok = 0;
    if (published_has_alt && !use_previous) begin
      second_ok = response_matches(request.tone, 0, 1);
      if (first_ok && !second_ok) alt_first_only++;
      if (!first_ok && second_ok) alt_second_only++;
    end
    reads_checked++;
    if (observe && request.tone < TONES) observed_estimates[request.tone] = est_rsp_data;
    if (!first_ok && !second_ok) report_response_mismatch(request, use_previous);
  endtask

  function automatic bit response_matches(input int tone, input bit use_previous, input bit use_alt);
    int field;
    field = use_previous ? previous_field : published_field;
    if (est_rsp_field != field[1:0]) return 0;
    for (int c = 0; c < CHAINS; c++) begin
      int expect_i;
      int expect_q;
      if (tone > 895 || field == FIELD_NONE) begin
        expect_i = 0;
        expect_q = 0;
      end else if (use_previous) begin
        expect_i = previous_i[c][tone];
        expect_q = previous_q[c][tone];
      end else if (use_alt) begin
        expect_i = alt_i[c][tone];
        expect_q = alt_q[c][tone];
      end else begin
        expect_i = published_i[c][tone];
        expect_q = published_q[c][tone];
      end
      if (sign_extend16(est_rsp_data[32 * c +: 16]) != expect_i) return 0;
      if (sign_extend16(est_rsp_data[32 * c + 16 +: 16]) != expect_q) return 0;
    end
    return 1;
  endfunction

  task automatic report_response_mismatch(input request_t request, input bit use_previous);
    int field;
    string text;
    field = use_previous ? previous_field : published_field;
    text = $sformatf("estimate of tone %0d (request cycle %0d): field %0d, expected %0d", request.tone,
                     request.cycle, est_rsp_field, field);
    for (int c = 0; c < CHAINS; c++) begin
      int expect_i;
      int expect_q;
      int seen_i;
      int seen_q;
      expect_i = 0;
      expect_q = 0;
      if (request.tone <= 895 && field != FIELD_NONE) begin
        expect_i = use_previous ? previous_i[c][request.tone] : published_i[c][request.tone];
        expect_q = use_previous ? previous_q[c][request.tone] : published_q[c][request.tone];
      end
      seen_i = sign_extend16(est_rsp_data[32 * c +: 16]);
      seen_q = sign_extend16(est_rsp_data[32 * c + 16 +: 16]);
      if (seen_i != expect_i || seen_q != expect_q)
        text = {text, $sformatf("; chain %0d expected (%0d, %0d) seen (%0d, %0d)", c, expect_i, expect_q, seen_i, seen_q)};
    end
    fail(text);
  endtask

  // NOISE CHECK
  task automatic check_noise(input longint now);
    int expect_chain;
    int expect_subchannel;
    if (!noise_active) begin
      if (!pass_running) begin
        fail("noise beat with no pass");
        return;
      end
      publish(now - 1);
      noise_active = 1;
      noise_index = 0;
    end
    expect_chain = noise_index / 16;
    expect_subchannel = noise_index % 16;
    if (noise_chain != expect_chain[1:0] || noise_subchannel != expect_subchannel[3:0])
      fail($sformatf("noise beat %0d names chain %0d subchannel %0d", noise_index, noise_chain, noise_subchannel));
    else if (longint'(noise_power) != noise_expected[noise_index])
      fail($sformatf("noise of field %0d chain %0d subchannel %0d: expected %0d seen %0d", published_field,
                     expect_chain, expect_subchannel, noise_expected[noise_index], noise_power));
    if (observe) observed_noise[noise_index] = noise_power;
    if (longint'(noise_power) > noise_largest) noise_largest = noise_power;
    noise_index++;
    if (noise_index == SUMS) begin
      noise_active = 0;
      noise_end_cycle = now;
    end
  endtask

  // CORE SAMPLE POINT
  // Inputs change at the falling edge and are sampled here, half a low phase later, with the
  // values that the next rising edge takes. The cycle is named by that edge.
  task automatic core_sample();
    longint now;
    bit     starting;
    bit     weights_arrived;
    int     index;
    now = core_cycle + 1;
    core_live = rst_core_n && core_high_edges >= 2;
    if (!rst_core_n) started = 1;
    if (!started) return;

    // Reset
    if (!core_live) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        model_core_reset();
      end else begin
        if (noise_valid) fail("noise_valid during a core reset");
        if (est_rsp_valid) fail("est_rsp_valid during a core reset");
        if (noise_power != 0) fail("noise_power not zero during a core reset");
        if (est_rsp_field != 0 || est_rsp_data != 0) fail("estimate response port not zero during a core reset");
      end
      if (dec_ready) fail("dec_ready high while the core is in reset");
      if (est_req_ready) fail("est_req_ready high while the core is in reset");
      dec_taken = 0;
      request_taken = 0;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      weights_ready_cycle = now + 60;
      if (check_first_live) begin
        if (!dec_valid || !dec_ready) fail("no decoded word taken in the first cycle after a core reset");
        if (!est_req_valid || !est_req_ready) fail("no request taken in the first cycle after a core reset");
        if (!fft_valid) fail("no FFT beat in the first cycle after a core reset");
        check_first_live = 0;
      end
    end

    // Outputs
    if (noise_valid) check_noise(now);
    else begin
      if (noise_active) begin
        fail($sformatf("noise stream broken after %0d beats", noise_index));
        noise_active = 0;
      end
      if (noise_power != 0) fail($sformatf("noise_power 0x%0h while noise_valid is low", noise_power));
    end
    if (est_rsp_valid) check_response(now);
    else if (est_rsp_field != 0 || est_rsp_data != 0) fail("est_rsp_field or est_rsp_data not zero while est_rsp_valid is low");
    if (pass_running && now - pass_trigger_cycle > 1200) begin
      fail($sformatf("pass of field %0d started at cycle %0d never switched the banks", pass_kind, pass_trigger_cycle));
      pass_running = 0;
    end

    // Pass start, 4 cycles after the last beat, 3 after the dec_last word and 1 after the last
    // noise sum, so the inputs of the cycle before it meet a running pass. After a core reset the
    // core waits 16 cycles and then fetches the weights, which the model allows until 60 cycles;
    // inside that window dec_ready falling marks the start.
    weights_arrived = now >= weights_ready_cycle || (now >= weights_ready_cycle - 44 && !dec_ready);
    if (!pass_running && !noise_active && now > noise_end_cycle && capture_state == CAP_HELD && weights_arrived
        && now >= capture_done_cycle + 4) begin
      if (capture_kind == FIELD_LTF) start_pass(capture_done_cycle);
      else begin
        index = capture_kind - FIELD_LSIG;
        if (stored_complete[index] && now >= stored_cycle[index] + 3)
          start_pass(capture_done_cycle > stored_cycle[index] ? capture_done_cycle : stored_cycle[index]);
      end
    end

    // Inputs of the last cycle, from the port register. A word taken in the cycle before a pass
    // starts acts after its bank switch.
    starting = held_beat && held_first && held_symbol < 6 && held_symbol % 2 == 0 && !pass_running;
    if (held_word && !pass_running) decoder_word(now, starting);

    // A stored field that failed its check counts as the last pass started for first beats that
    // reach the port two or more cycles after its verdict word
    if (failed_pending && now >= failed_cycle) begin
      last_pass_code = failed_code;
      failed_pending = 0;
    end
    if (held_beat) capture_beat(now);

    // Handshakes of this cycle
    if (!pass_running && !est_req_ready) fail("est_req_ready low outside a pass");
    if (!pass_running && !dec_ready) fail("dec_ready low outside a pass");
    if (pass_running && dec_ready) fail("dec_ready high while a pass runs");
    request_taken = est_req_valid && est_req_ready;
    if (request_taken) begin
      request_t request;
      request.tone = est_req_tone;
      request.cycle = now;
      request.switches = switch_count;
      request.in_pass = pass_running && now > pass_trigger_cycle;
      requests.push_back(request);
    end
    dec_taken = dec_valid && dec_ready;
    if (!held_word || !pass_running) begin
      held_word = dec_taken;
      held_word_first = dec_first;
      held_word_last = dec_last;
      held_word_data = dec_data;
    end
    if (dec_taken) dec_wait_cycles = 0;
    else if (dec_valid) begin
      dec_wait_cycles++;
      if (dec_wait_cycles > 2000) begin
        fail("decoded word not taken for 2,000 cycles");
        dec_wait_cycles = 0;
      end
    end
    held_beat = fft_valid;
    held_first = fft_first;
    held_last = fft_last;
    held_symbol = fft_symbol;
    held_tone = fft_tone;
    held_data = fft_data;
  endtask

  always @(negedge clk_core) begin
    #(core_low_ns / 2.0);
    core_sample();
  end

  // CORE DRIVERS
  always @(negedge clk_core) begin
    beat_t beat;
    if (fft_queue.size() > 0) begin
      beat = fft_queue.pop_front();
      fft_valid = beat.valid;
      fft_first = beat.first;
      fft_last = beat.last;
      fft_symbol = beat.symbol[2:0];
      fft_tone = beat.tone[9:0];
      fft_data = beat.data;
    end else begin
      fft_valid = 0;
      fft_first = 0;
      fft_last = 0;
      fft_data = 0;
    end
  end

  always @(negedge clk_core) begin
    if (dec_taken) begin
      dec_taken = 0;
      if (dec_queue.size() > 0) void'(dec_queue.pop_front());
    end
    if (dec_queue.size() > 0) begin
      dec_valid = 1;
      dec_first = dec_queue[0].first;
      dec_last = dec_queue[0].last;
      dec_data = dec_queue[0].data;
    end else begin
      dec_valid = 0;
      dec_first = 0;
      dec_last = 0;
    end
  end

  always @(negedge clk_core) begin
    if (request_taken) begin
      request_taken = 0;
      if (request_queue.size() > 0) void'(request_queue.pop_front());
    end
    if (request_queue.size() > 0 && request_queue[0] < 0) begin
      void'(request_queue.pop_front());
      est_req_valid = 0;
    end else if (request_queue.size() > 0) begin
      est_req_valid = 1;
      est_req_tone = request_queue[0][9:0];
    end else est_req_valid = 0;
  end

  // CONFIGURATION SAMPLE POINT
  bit cfg_live;
  bit cfg_in_reset;
  bit cfg_started;
  int cfg_resets;

  initial begin
    cfg_live = 0;
    cfg_in_reset = 0;
    cfg_started = 0;
    cfg_resets = 0;
  end

  always @(negedge clk_cfg) begin
    #(cfg_low_ns / 2.0);
    cfg_live = rst_cfg_n && cfg_high_edges >= 2;
    if (!rst_cfg_n) cfg_started = 1;
    if (cfg_started) begin
      if (!cfg_live) begin
        if (axi_awready || axi_wready || axi_arready) fail("AXI ready high while the register side is in reset");
        if (cfg_in_reset && (axi_bvalid || axi_rvalid)) fail("AXI response during a configuration reset");
        if (!cfg_in_reset) begin
          cfg_in_reset = 1;
          cfg_resets++;
          model_flags = 0;
          for (int i = 0; i < WEIGHTS; i++) begin
            weight_register[i] = DEFAULT_WEIGHT[i];
            record_weight(i, DEFAULT_WEIGHT[i]);
          end
        end
      end else begin
        cfg_in_reset = 0;
        if (axi_awready != axi_wready) fail("axi_awready and axi_wready differ");
      end
    end
  end

  // RESPONSE CHECKS
  // In every cycle a response code reads OKAY while its valid is low, and a response not taken holds its
  // valid, code and data into the next cycle unless a configuration reset has ended it.
  bit          write_waiting;
  logic [1:0]  write_waiting_code;
  bit          read_waiting;
  logic [1:0]  read_waiting_code;
  logic [31:0] read_waiting_data;

  initial begin
    write_waiting = 0;
    write_waiting_code = 0;
    read_waiting = 0;
    read_waiting_code = 0;
    read_waiting_data = 0;
  end

  always @(negedge clk_cfg) begin
    #(cfg_low_ns / 2.0);
    if (cfg_started) begin
      if (!axi_bvalid && axi_bresp != OKAY) fail($sformatf("axi_bresp %0d while axi_bvalid is low", axi_bresp));
      if (!axi_rvalid && axi_rresp != OKAY) fail($sformatf("axi_rresp %0d while axi_rvalid is low", axi_rresp));
      if (write_waiting && rst_cfg_n && (!axi_bvalid || axi_bresp != write_waiting_code))
        fail($sformatf("write response %0d changed before it was taken", write_waiting_code));
      if (read_waiting && rst_cfg_n && (!axi_rvalid || axi_rresp != read_waiting_code || axi_rdata != read_waiting_data))
        fail($sformatf("read response %0d with 0x%08h changed before it was taken", read_waiting_code,
                       read_waiting_data));
    end
    write_waiting = cfg_started && axi_bvalid && !axi_bready;
    write_waiting_code = axi_bresp;
    read_waiting = cfg_started && axi_rvalid && !axi_rready;
    read_waiting_code = axi_rresp;
    read_waiting_data = axi_rdata;
  end

  // AXI TASKS
  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(negedge clk_cfg);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // One process serves each AXI channel pair, so that the calls stay small.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_bready_delay;
  bit          write_request;
  logic [11:0] read_address;
  logic [31:0] read_result;
  bit          read_request;

  initial begin
    write_request = 0;
    read_request = 0;
    write_address = 0;
    write_data = 0;
    write_strobe = 0;
    write_bready_delay = 0;
    read_address = 0;
    read_result = 0;
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int bready_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_bready_delay = bready_delay;
    write_request = 1;
    wait (!write_request);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    read_address = address;
    read_request = 1;
    wait (!read_request);
    data = read_result;
  endtask

  always begin
    wait (write_request);
    write_cycle(write_address, write_data, write_strobe, write_bready_delay);
    write_request = 0;
  end

  always begin
    logic [31:0] data;
    wait (read_request);
    read_cycle(read_address, data);
    read_result = data;
    read_request = 0;
  end

  task automatic write_cycle(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int bready_delay);
    int waited;
    bit first_cycle;
    @(negedge clk_cfg);
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = strobe;
    waited = 0;
    first_cycle = 1;
    forever begin
      #(cfg_low_ns / 2.0);
      if (!(rst_cfg_n && cfg_high_edges >= 2)) begin
        @(negedge clk_cfg);
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      if (axi_awready && axi_wready) break;
      if (first_cycle && !axi_bvalid) fail($sformatf("AXI write to 0x%03h not taken in its first cycle", address));
      first_cycle = 0;
      waited++;
      if (waited > 50) begin
        fail($sformatf("AXI write to 0x%03h never taken", address));
        break;
      end
      @(negedge clk_cfg);
    end
    apply_write(address, data, strobe);
    @(negedge clk_cfg);
    axi_awvalid = 0;
    axi_wvalid = 0;
    repeat (bready_delay) @(negedge clk_cfg);
    axi_bready = 1;
    waited = 0;
    forever begin
      #(cfg_low_ns / 2.0);
      if (!(rst_cfg_n && cfg_high_edges >= 2)) break;
      if (axi_bvalid) begin
        if (axi_bresp != response_for(address))
          fail($sformatf("AXI write to 0x%03h answered %0d, expected %0d", address, axi_bresp, response_for(address)));
        break;
      end
      waited++;
      if (waited > 50) begin
        fail($sformatf("AXI write to 0x%03h got no response", address));
        break;
      end
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    axi_bready = 0;
  endtask

  task automatic apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int index;
    int value;
    case (address)
      ADDR_WEIGHT_0, ADDR_WEIGHT_2, ADDR_WEIGHT_4: begin
        index = address[3:2];
        value = weight_register[index];
        if (strobe[0]) value[7:0] = data[7:0];
        if (strobe[1]) value[15:8] = data[15:8];
        weight_register[index] = value;
        record_weight(index, value);
      end
      ADDR_ERROR: if (strobe[0]) model_flags &= ~int'(data[4:0]);
      default: ;
    endcase
  endtask

  task automatic read_cycle(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_cfg);
    axi_arvalid = 1;
    axi_araddr = address;
    waited = 0;
    data = 32'hDEAD_BEEF;
    forever begin
      #(cfg_low_ns / 2.0);
      if (!(rst_cfg_n && cfg_high_edges >= 2)) begin
        @(negedge clk_cfg);
        axi_arvalid = 0;
        return;
      end
      if (axi_arready) break;
      if (!axi_rvalid) fail($sformatf("axi_arready low with no read data waiting (0x%03h)", address));
      waited++;
      if (waited > 50) begin
        fail($sformatf("AXI read of 0x%03h never taken", address));
        break;
      end
      @(negedge clk_cfg);
    end
    @(negedge clk_cfg);
    axi_arvalid = 0;
    axi_rready = 1;
    #(cfg_low_ns / 2.0);
    if (!axi_rvalid) fail($sformatf("AXI read data of 0x%03h not one cycle after the address", address));
    waited = 0;
    while (!axi_rvalid && waited < 50) begin
      @(negedge clk_cfg);
      #(cfg_low_ns / 2.0);
      waited++;
    end
    data = axi_rdata;
    if (axi_rresp != response_for(address))
      fail($sformatf("AXI read of 0x%03h answered %0d, expected %0d", address, axi_rresp, response_for(address)));
    @(negedge clk_cfg);
    axi_rready = 0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h read 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic program_weights(input int w0, input int w2, input int w4);
    axi_write(ADDR_WEIGHT_0, w0, 4'b1111);
    axi_write(ADDR_WEIGHT_2, w2, 4'b1111);
    axi_write(ADDR_WEIGHT_4, w4, 4'b1111);
    core_wait(100);
  endtask

  // STATUS CHECKS
  task automatic expect_flags(input int expected, input string what);
    logic [31:0] data;
    core_wait(120);
    if (model_flags != expected)
      fail($sformatf("%s: bench model holds error flags 0x%0h, test expects 0x%0h", what, model_flags, expected));
    axi_read(ADDR_ERROR, data);
    if (data != expected)
      fail($sformatf("%s: ERROR read 0x%0h, expected 0x%0h", what, data, expected));
  endtask

  task automatic clear_flags();
    axi_write(ADDR_ERROR, ERR_ALL, 4'b0001);
    expect_flags(0, "after clearing ERROR");
  endtask

  task automatic expect_status(input string what);
    logic [31:0] data;
    core_wait(120);
    axi_read(ADDR_STATUS, data);
    if (data != {28'd0, 1'b1, 1'b0, published_field[1:0]})
      fail($sformatf("%s: STATUS read 0x%0h, expected field %0d, idle, weights held", what, data, published_field));
  endtask

  task automatic expect_latency_register(input string what);
    logic [31:0] data;
    core_wait(120);
    axi_read(ADDR_LATENCY, data);
    if (data[31:16] != pass_issue_cycles)
      fail($sformatf("%s: LATENCY issue cycles %0d, expected %0d", what, data[31:16], pass_issue_cycles));
    if (data[15:0] != last_field_latency)
      fail($sformatf("%s: LATENCY field latency %0d, measured %0d at the ports", what, data[15:0], last_field_latency));
  endtask

  // TEST DATA
  function automatic real uniform();
    return real'($urandom_range(0, 1 << 20)) / real'(1 << 20);
  endfunction

  function automatic real gaussian();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 12; i++) sum += uniform();
    return sum - 6.0;
  endfunction

  // A channel with a delay and phase per chain and a gain that varies slowly over the band
  task automatic new_channel(input real amplitude, input real sigma);
    for (int c = 0; c < CHAINS; c++) begin
      real phase;
      real slope;
      real ripple;
      phase = 6.283185 * uniform();
      slope = (uniform() - 0.5) * 0.05;
      ripple = 0.2 * uniform();
      for (int t = 0; t < TONES; t++) begin
        real gain;
        real angle;
        gain = amplitude * (1.0 + ripple * $sin(0.013 * t + c));
        angle = phase + slope * t;
        channel_i[c][t] = gain * $cos(angle);
        channel_q[c][t] = gain * $sin(angle);
      end
    end
    noise_sigma = sigma;
  endtask

  task automatic set_field(input int kind, input int header, input int words [8]);
    generate_kind = kind;
    generate_header = header;
    generate_words = words;
  endtask

  function automatic logic [95:0] beat_data(input int tone, input int reference);
    logic [95:0] data;
    for (int c = 0; c < CHAINS; c++) begin
      real i;
      real q;
      int  code;
      code = reference;
      if (code == REF_NONE) code = ($urandom_range(0, 1) == 1) ? REF_PLUS : REF_MINUS;
      apply_reference(channel_i[c][tone], channel_q[c][tone], code, i, q);
      i += noise_sigma * gaussian();
      q += noise_sigma * gaussian();
      data[24 * c +: 12] = clip12(i);
      data[24 * c + 12 +: 12] = clip12(q);
    end
    return data;
  endfunction

  // Queue one symbol of the current field on the given tones, with idle cycles between beats.
  // One generator process builds the beats, so the calls stay small.
  int  symbol_code;
  int  symbol_tones [$];
  int  symbol_gap;
  bit  symbol_request;

  initial symbol_request = 0;

  task automatic send_symbol(input int code, input int tones [$], input int gap = 0);
    symbol_code = code;
    symbol_tones = tones;
    symbol_gap = gap;
    symbol_request = 1;
    wait (!symbol_request);
  endtask

  always begin
    coded_t coded;
    int     blocks;
    int     slot;
    beat_t  beat;
    wait (symbol_request);
    coded = encode_field(generate_kind, generate_header, generate_words);
    blocks = 4;
    if (generate_kind == FIELD_SIG && generate_header[5]) begin
      blocks = 0;
      for (int s = 0; s < 4; s++) if (generate_words[2 * s] != 0 || generate_words[2 * s + 1] != 0) blocks = s + 1;
    end
    slot = symbol_code % 2;
    for (int i = 0; i < symbol_tones.size(); i++) begin
      int reference;
      reference = tone_reference(generate_kind, generate_header, blocks, coded, symbol_tones[i], slot);
      beat.valid = 1;
      beat.first = (i == 0);
      beat.last = (i == symbol_tones.size() - 1);
      beat.symbol = symbol_code;
      beat.tone = symbol_tones[i];
      beat.data = beat_data(symbol_tones[i], reference);
      fft_queue.push_back(beat);
      for (int g = 0; g < symbol_gap; g++) begin
        beat.valid = 0;
        beat.first = 0;
        beat.last = 0;
        beat.data = 0;
        fft_queue.push_back(beat);
      end
    end
    symbol_request = 0;
  end

  task automatic push_beat(input int code, input int tone, input bit first, input bit last, input logic [95:0] data);
    beat_t beat;
    beat.valid = 1;
    beat.first = first;
    beat.last = last;
    beat.symbol = code;
    beat.tone = tone;
    beat.data = data;
    fft_queue.push_back(beat);
  endtask

  task automatic push_idle(input int cycles);
    beat_t beat;
    beat.valid = 0;
    beat.first = 0;
    beat.last = 0;
    beat.symbol = 0;
    beat.tone = 0;
    beat.data = 0;
    repeat (cycles) fft_queue.push_back(beat);
  endtask

  task automatic wait_fft_idle();
    while (fft_queue.size() > 0) @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic push_word(input logic [31:0] data, input bit first, input bit last);
    word_t word;
    word.first = first;
    word.last = last;
    word.data = data;
    dec_queue.push_back(word);
  endtask

  // Header and data words of one decoded field
  task automatic push_field_words(input int header, input int words [8], input int count);
    push_word(header, 1, count == 0);
    for (int i = 0; i < count; i++) push_word(words[i], 0, i == count - 1);
  endtask

  task automatic wait_dec_idle();
    while (dec_queue.size() > 0) @(negedge clk_core);
    @(negedge clk_core);
  endtask

  function automatic int sig_header(input bit qbpsk0, input bit qbpsk1, input bit tones52, input bit per_segment);
    return {26'd0, per_segment, tones52, qbpsk1, qbpsk0, 2'd3};
  endfunction

  function automatic int lsig_header();
    return 2;
  endfunction

  // Random words for a field. Unused bits stay random, since the design must ignore them. Bit 31
  // of the odd words is cleared, since it is the check verdict wherever such a word ends a field.
  task automatic random_words(output int words [8], input int count);
    for (int i = 0; i < 8; i++) words[i] = (i < count) ? int'($urandom()) : 0;
    for (int i = 0; i < count; i++) if (words[i] == 0) words[i] = 1;
    for (int i = 1; i < count; i += 2) words[i][31] = 1'b0;
  endtask

  // TONE SETS
  function automatic void tones_range(output int tones [$], input int first, input int last);
    tones.delete();
    for (int t = first; t <= last; t++) tones.push_back(t);
  endfunction

  function automatic void tones_stride(output int tones [$], input int stride, input int offset);
    tones.delete();
    for (int t = offset; t < TONES; t += stride) tones.push_back(t);
  endfunction

  function automatic void tones_without(output int tones [$], input int subchannel);
    tones.delete();
    for (int t = 0; t < TONES; t++) if (t / 56 != subchannel) tones.push_back(t);
  endfunction

  // READS
  task automatic read_all();
    for (int t = 0; t < TONES; t++) request_queue.push_back(t);
    request_queue.push_back(896);
    request_queue.push_back(1023);
  endtask

  task automatic read_random(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      request_queue.push_back($urandom_range(0, 895));
      repeat (spacing) request_queue.push_back(-1);
    end
  endtask

  task automatic wait_reads_done();
    int waited;
    waited = 0;
    while ((request_queue.size() > 0 || requests.size() > 0) && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 20000) fail("estimate reads did not finish");
    core_wait(2);
  endtask

  // FIELD SEQUENCES
  int pass_target;

  task automatic expect_pass();
    pass_target = switch_count + 1;
  endtask

  task automatic wait_pass();
    int waited;
    waited = 0;
    while ((switch_count < pass_target || noise_active) && waited < 5000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 5000) fail($sformatf("pass %0d did not happen", pass_target));
    core_wait(2);
  endtask

  task automatic send_ltf(input int tones [$], input int gap = 0);
    int none [8];
    for (int i = 0; i < 8; i++) none[i] = 0;
    set_field(FIELD_LTF, 0, none);
    send_symbol(0, tones, gap);
    send_symbol(1, tones, gap);
  endtask

  // L-SIG and RL-SIG with the bits sent while RL-SIG arrives, or after it
  task automatic send_lsig(input int tones [$], input int bits, input bit bits_early, input bit send_bits = 1);
    int words [8];
    for (int i = 0; i < 8; i++) words[i] = 0;
    words[0] = bits;
    set_field(FIELD_LSIG, lsig_header(), words);
    send_symbol(2, tones);
    if (bits_early) begin
      wait_fft_idle();
      if (send_bits) push_field_words(lsig_header(), words, 1);
      send_symbol(3, tones);
    end else begin
      send_symbol(3, tones);
      wait_fft_idle();
      core_wait(20);
      if (send_bits) push_field_words(lsig_header(), words, 1);
    end
  endtask

  task automatic send_sig(input int tones [$], input int header, input int words [8], input int count,
                          input bit send_bits = 1);
    set_field(FIELD_SIG, header, words);
    send_symbol(4, tones);
    send_symbol(5, tones);
    wait_fft_idle();
    core_wait(30);
    if (send_bits) push_field_words(header, words, count);
  endtask

  // A whole packet, reading every tone back after each pass
  int  packet_tones [$];
  int  packet_sig_header;
  int  packet_sig_count;
  bit  packet_lsig_early;
  bit  packet_reads_in_pass;
  bit  packet_request;

  initial packet_request = 0;

  task automatic run_packet(input int tones [$], input int sig_head, input int sig_count, input bit lsig_early,
                            input bit reads_in_pass = 1);
    packet_tones = tones;
    packet_sig_header = sig_head;
    packet_sig_count = sig_count;
    packet_lsig_early = lsig_early;
    packet_reads_in_pass = reads_in_pass;
    packet_request = 1;
    wait (!packet_request);
  endtask

  always begin
    wait (packet_request);
    packet_cycle(packet_tones, packet_sig_header, packet_sig_count, packet_lsig_early, packet_reads_in_pass);
    packet_request = 0;
  end

  task automatic packet_cycle(input int tones [$], input int sig_head, input int sig_count, input bit lsig_early,
                              input bit reads_in_pass);
    int words [8];
    int lsig_bits;
    expect_pass();
    send_ltf(tones);
    wait_fft_idle();
    if (reads_in_pass) read_random(60, 1);
    wait_pass();
    read_all();
    lsig_bits = $urandom_range(0, (1 << 18) - 1);
    expect_pass();
    send_lsig(tones, lsig_bits, lsig_early);
    wait_fft_idle();
    wait_dec_idle();
    if (reads_in_pass) read_random(60, 1);
    wait_pass();
    read_all();
    random_words(words, sig_count);
    expect_pass();
    send_sig(tones, sig_head, words, sig_count);
    wait_dec_idle();
    if (reads_in_pass) read_random(60, 1);
    wait_pass();
    read_all();
  endtask

  // START AND END
  task automatic reset_both();
    #0.1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_wait(20);
    #(core_low_ns / 4.0);
    rst_core_n = 1;
    cfg_wait(1);
    #(cfg_low_ns / 4.0);
    rst_cfg_n = 1;
    core_wait(10);
  endtask

  task automatic read_config();
    logic [31:0] data;
    axi_read(ADDR_CONFIG, data);
    lanes = data[3:0];
    if (data[31:4] != 0 || lanes < 6 || lanes > 10) fail($sformatf("CONFIG read 0x%0h", data));
    pass_issue_cycles = (ENTRIES + lanes - 1) / (lanes > 0 ? lanes : 1);
  endtask

  task automatic finish_run();
    wait_reads_done();
    core_wait(100);
    if (pass_running) fail("a pass was still running at the end");
    if (fft_queue.size() > 0 || dec_queue.size() > 0) fail("drivers still busy at the end");
    $display("reads checked %0d (outside a pass %0d), passes %0d, worst field latency %0d", reads_checked,
             reads_outside_pass, switch_count, field_latency_worst);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #400_000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $error("watchdog");
    $finish;
  end

  // RESET HELPERS
  // Assert a reset a quarter into a low phase, so the sample point sees it in the same cycle.
  task automatic assert_core_reset();
    @(negedge clk_core);
    #(core_low_ns / 4.0);
    rst_core_n = 0;
  endtask

  // Release mid-cycle. Entries queued here reach the ports one cycle before the first cycle
  // after the reset ends, so the first FFT entry must be dropped and the second one taken.
  task automatic release_core_reset(input bit with_traffic);
    @(negedge clk_core);
    #(core_low_ns / 4.0);
    rst_core_n = 1;
    check_first_live = with_traffic;
  endtask

  task automatic assert_cfg_reset();
    @(negedge clk_cfg);
    #(cfg_low_ns / 4.0);
    rst_cfg_n = 0;
  endtask

  task automatic release_cfg_reset();
    @(negedge clk_cfg);
    #(cfg_low_ns / 4.0);
    rst_cfg_n = 1;
    // The next falling edge precedes the second rising edge that samples the port high.
    @(negedge clk_cfg);
  endtask

  task automatic flush_drivers();
    fft_queue.delete();
    dec_queue.delete();
    request_queue.delete();
  endtask

  function automatic logic [95:0] constant_data(input int i, input int q);
    logic [95:0] data;
    for (int c = 0; c < CHAINS; c++) begin
      data[24 * c +: 12] = i[11:0];
      data[24 * c + 12 +: 12] = q[11:0];
    end
    return data;
  endfunction

  // Full-scale symbol: every sample at a corner of the 12-bit range
  task automatic send_fullscale_symbol(input int code, input int tones [$], input int pattern);
    for (int n = 0; n < tones.size(); n++) begin
      logic [95:0] data;
      for (int c = 0; c < CHAINS; c++) begin
        int selector;
        selector = (tones[n] * 7 + c * 3) % 4;
        data[24 * c +: 12] = (selector[0] ^ pattern[0]) ? 12'h7FF : 12'h800;
        data[24 * c + 12 +: 12] = (selector[1] ^ pattern[1]) ? 12'h800 : 12'h7FF;
      end
      push_beat(code, tones[n], n == 0, n == tones.size() - 1, data);
    end
  endtask

  task automatic figures();
    logic [31:0] data;
    axi_read(ADDR_LATENCY, data);
    $display("FIGURE field_latency_cycles %0d", field_latency_worst);
    $display("FIGURE read_latency_cycles %0d", read_latency_worst);
    $display("FIGURE pass_cycles %0d", data[31:16]);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // TESTS
  task automatic test_workload();
    int all [$];
    int half [$];
    tones_range(all, 0, 895);
    tones_range(half, 0, 447);
    new_channel(700.0, 10.0);
    run_packet(all, sig_header(0, 0, 1, 0), 2, 1);
    expect_latency_register("320 MHz packet");
    new_channel(650.0, 12.0);
    run_packet(half, sig_header(0, 0, 1, 1), 4, 0);
    new_channel(720.0, 8.0);
    run_packet(all, sig_header(0, 1, 0, 0), 2, 1);
    new_channel(680.0, 10.0);
    run_packet(all, sig_header(0, 0, 1, 1), 8, 0);
    wait_reads_done();
    if (reads_outside_pass == 0) fail("no read was timed outside a pass");
    expect_latency_register("last packet");
    expect_status("after the workload");
    expect_flags(0, "after the workload");
    figures();
  endtask

  // RESETS ACROSS A CROSSING ROUND
  // A long configuration reset holds the core's request, so the first round after it is answered
  // at a fixed edge and the rounds that follow keep that phase for a few hundred cycles. A second
  // reset swept over them in steps of one core cycle arrives at every edge of a round: request
  // rising, acknowledge rising, request falling and acknowledge falling.
  localparam int SWEEP_WEIGHTS [WEIGHTS] = '{32'h7400, 32'h3A00, 32'h2600};
  localparam int SWEEP_FIRST = 90;
  localparam int SWEEP_STEPS = 40;

  bit status_polling;

  initial status_polling = 0;

  // A field or a running pass without weights never was a core state
  task automatic check_status_value(input logic [31:0] data, input string what);
    if (data[31:4] != 0 || (data[2:0] != 0 && !data[3]))
      fail($sformatf("%s: STATUS read 0x%0h, which no core state gives", what, data));
  endtask

  task automatic poll_status(input string what);
    while (status_polling) begin
      logic [31:0] data;
      int          resets;
      resets = cfg_resets;
      axi_read(ADDR_STATUS, data);
      if (resets == cfg_resets) check_status_value(data, what);
    end
  endtask

  // L-SIG and RL-SIG of two beats each, an edge and an inner tone
  task automatic short_lsig();
    for (int code = 2; code < 4; code++) begin
      push_beat(code, 57, 1, 0, beat_data(57, REF_PLUS));
      push_beat(code, 60, 0, 1, beat_data(60, REF_MINUS));
    end
  endtask

  task automatic read_short_tones();
    request_queue.push_back(57);
    request_queue.push_back(60);
    request_queue.push_back(61);
    wait_reads_done();
  endtask

  // An event raised just before the reset may be delivered or lost; one raised after it arrives
  task automatic expect_flags_around_reset(input int possible, input int certain, input string what);
    logic [31:0] data;
    core_wait(120);
    axi_read(ADDR_ERROR, data);
    if ((data & certain) != certain || (data & ~(possible | certain)) != 0)
      fail($sformatf("%s: ERROR read 0x%0h, expected 0x%0h with or without 0x%0h", what, data, certain, possible));
    if ((model_flags & certain) != certain || (model_flags & ~(possible | certain)) != 0)
      fail($sformatf("%s: bench model holds error flags 0x%0h", what, model_flags));
    model_flags = data;
    clear_flags();
  endtask

  // One reset at a given offset from the reference round. The configuration side is reset while
  // an LSIG field waits for bits that arrive just after, so its pass starts about when the first
  // round after the reset brings the default weights. The core is reset with the weights in the
  // registers, and an L-LTF field sent at once takes its pass on the first weights fetched.
  task automatic crossing_reset(input bit configuration, input int offset);
    string  what;
    longint mark;
    what = $sformatf("core reset %0d cycles into the rounds", offset);
    if (configuration) what = $sformatf("configuration reset %0d cycles into the rounds", offset);
    if (configuration) short_lsig();
    wait_fft_idle();
    assert_cfg_reset();
    cfg_wait(16);
    release_cfg_reset();
    mark = core_cycle;
    for (int i = 0; i < WEIGHTS; i++) axi_write(ADDR_WEIGHT_0 + 4 * i, SWEEP_WEIGHTS[i], 4'b1111);
    if (core_cycle > mark + offset - 4) fail($sformatf("%s: weights still being written", what));
    while (core_cycle < mark + offset - 4) @(negedge clk_core);
    push_beat(1, 5, 0, 0, 0);
    status_polling = !configuration;
    fork
      poll_status(what);
      begin
        core_wait(4);
        expect_pass();
        if (configuration) begin
          assert_cfg_reset();
          cfg_wait(1);
          release_cfg_reset();
          status_polling = 1;
          fork
            poll_status(what);
          join_none
          core_wait(offset % 5);
          push_field_words(lsig_header(), '{offset, 0, 0, 0, 0, 0, 0, 0}, 1);
        end else begin
          assert_core_reset();
          core_wait(1 + offset % 3);
          release_core_reset(0);
          push_idle(1);
          short_ltf(1);
        end
        push_word(32'h0000_0001, 0, 1);
        wait_pass();
        status_polling = 0;
      end
    join
    wait (!read_request);
    read_short_tones();
    expect_flags_around_reset(ERR_SYMBOL_DROPPED, ERR_DEC_FRAMING, what);
    expect_status(what);

    // The field that the next reset of the same kind starts from
    expect_pass();
    if (configuration) short_ltf(1);
    else begin
      short_lsig();
      wait_fft_idle();
      push_field_words(lsig_header(), '{offset, 0, 0, 0, 0, 0, 0, 0}, 1);
    end
    wait_pass();
    read_short_tones();
  endtask

  task automatic crossing_sweep(input bit configuration);
    new_channel(900.0, 10.0);
    expect_pass();
    short_ltf(1);
    wait_pass();
    for (int step = 0; step < SWEEP_STEPS; step++) crossing_reset(configuration, SWEEP_FIRST + step);
    expect_flags(0, "after the resets across a round");
  endtask

  task automatic test_reset_core();
    int all [$];
    int part [$];
    int words [8];
    tones_range(all, 0, 895);
    program_weights(32'h6000, 32'h3000, 32'h2000);
    new_channel(600.0, 10.0);
    run_packet(all, sig_header(0, 0, 1, 0), 2, 1);

    // Reset during a pass, with a flag raised before it and reads in flight
    push_beat(4, 10, 0, 0, 0);
    expect_flags(ERR_SYMBOL_DROPPED, "stray beat before the reset");
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    read_random(200, 0);
    core_wait(200);
    if (!pass_running) fail("reset_core: the LTF pass was not running at the reset");
    assert_core_reset();
    core_wait(3);
    request_queue.delete();
    core_wait(5);
    release_core_reset(1);
    push_beat(0, 0, 1, 0, constant_data(100, -100));
    push_word(32'h0000_1234, 0, 1);
    request_queue.push_back(17);
    request_queue.push_back(895);
    set_field(FIELD_LTF, 0, words);
    begin
      int rest [$];
      tones_range(rest, 0, 895);
      send_symbol(0, rest);
      send_symbol(1, rest);
    end
    wait_dec_idle();
    expect_pass();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_SYMBOL_DROPPED | ERR_DEC_FRAMING, "after the reset during a pass, ERROR kept");
    clear_flags();
    expect_register(ADDR_WEIGHT_0, 32'h6000, "WEIGHT_0 kept over a core reset");
    expect_register(ADDR_WEIGHT_4, 32'h2000, "WEIGHT_4 kept over a core reset");
    expect_status("after the reset during a pass");

    // Reset in a decoded field after its header and one word, with a word partly assembled
    expect_pass();
    send_lsig(all, 24'h00A5F3, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    read_all();
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    tones_range(part, 0, 203);
    send_symbol(5, part);
    void'(fft_queue.pop_back());
    push_idle(60);
    while (fft_queue.size() > 120) @(negedge clk_core);
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    push_word(words[0], 0, 0);
    wait_dec_idle();
    while (fft_queue.size() > 20) @(negedge clk_core);
    assert_core_reset();
    fft_queue.delete();
    core_wait(6);
    release_core_reset(1);
    push_idle(1);
    begin
      logic [95:0] data;
      for (int t = 204; t < 230; t++) begin
        data = beat_data(t, REF_PLUS);
        push_beat(5, t, 0, t == 229, data);
      end
    end
    push_word(words[1], 0, 1);
    request_queue.push_back(300);
    wait_fft_idle();
    wait_dec_idle();
    wait_reads_done();
    expect_flags(ERR_SYMBOL_DROPPED | ERR_DEC_FRAMING, "after the reset in a field");
    clear_flags();
    if (published_field != FIELD_NONE) fail("reset_core: model still publishes a field");

    // The next packet uses the weights programmed before the resets
    new_channel(640.0, 10.0);
    run_packet(all, sig_header(1, 0, 0, 0), 2, 0);
    expect_flags(0, "after the packet that follows the resets");
    expect_status("end of reset_core");

    // A core reset at every edge of a crossing round
    crossing_sweep(0);

    // Verdict words at a core reset
    verdict_at_core_reset();
  endtask

  task automatic test_reset_cfg();
    int all [$];
    logic [31:0] data;
    int none [8];
    tones_range(all, 0, 895);
    for (int i = 0; i < 8; i++) none[i] = 0;
    program_weights(32'h7000, 32'h3800, 32'h2400);
    new_channel(600.0, 10.0);
    push_beat(3, 100, 0, 1, 0);
    expect_flags(ERR_SYMBOL_DROPPED, "stray beat before the configuration reset");

    // Reset during a pass and during a write whose response is still waiting
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    read_random(100, 1);
    core_wait(60);
    fork
      axi_write(ADDR_WEIGHT_2, 32'h1111, 4'b0011, 30);
      begin
        cfg_wait(6);
        if (!axi_bvalid) fail("reset_cfg: the write response was not waiting at the reset");
        assert_cfg_reset();
      end
    join
    cfg_wait(8);
    release_cfg_reset();
    axi_read(ADDR_STATUS, data);
    if (data != 0) fail($sformatf("reset_cfg: STATUS read 0x%0h in the first cycle after the reset", data));
    axi_read(ADDR_WEIGHT_0, data);
    if (data != 32'h8000) fail($sformatf("reset_cfg: WEIGHT_0 read 0x%0h after the reset", data));
    if (!pass_running) fail("reset_cfg: the pass had ended before the reset was released");
    wait_pass();
    read_all();
    wait_reads_done();
    expect_register(ADDR_WEIGHT_2, 32'h4000, "WEIGHT_2 default after the reset");
    expect_register(ADDR_WEIGHT_4, 32'h2AAB, "WEIGHT_4 default after the reset");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after the reset");
    expect_status("after the configuration reset");

    // A write in the first cycle after a second reset
    axi_write(ADDR_WEIGHT_4, 32'h3000, 4'b1111);
    assert_cfg_reset();
    cfg_wait(5);
    release_cfg_reset();
    axi_write(ADDR_WEIGHT_2, 32'h1900, 4'b1111);
    expect_register(ADDR_WEIGHT_4, 32'h2AAB, "WEIGHT_4 default after the second reset");
    expect_register(ADDR_WEIGHT_2, 32'h1900, "WEIGHT_2 written in the first cycle");
    core_wait(100);

    // The rest of the packet uses that WEIGHT_2 and the defaults
    expect_pass();
    send_lsig(all, 24'h01234, 0);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_pass();
    begin
      int words [8];
      random_words(words, 2);
      send_sig(all, sig_header(0, 0, 1, 0), words, 2);
    end
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "end of reset_cfg");

    // After a long reset the core's request waits, yet no round is answered before the guard
    // of four cycles has run out: STATUS reads 0 at the second and fourth edges after the
    // logic leaves reset, and the core state soon after.
    assert_cfg_reset();
    cfg_wait(30);
    release_cfg_reset();
    status_after_guard();
    expect_status("after the guard");

    // A configuration reset at every edge of a crossing round
    crossing_sweep(1);

    // DEC_CHECK and the parser across configuration resets
    verdict_at_cfg_reset();
  endtask

  // Two STATUS reads with their address handshakes at the second and the fourth edge after
  // the edge at which the configuration logic leaves reset
  task automatic status_after_guard();
    logic [31:0] early;
    logic [31:0] late;
    @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_arvalid = 1;
    axi_araddr = ADDR_STATUS;
    axi_rready = 1;
    #(cfg_low_ns / 2.0);
    if (!axi_arready) fail("reset_cfg: axi_arready low at the second edge after the reset");
    @(negedge clk_cfg);
    axi_arvalid = 0;
    #(cfg_low_ns / 2.0);
    if (!axi_rvalid) fail("reset_cfg: no read data after the second edge");
    early = axi_rdata;
    @(negedge clk_cfg);
    axi_arvalid = 1;
    #(cfg_low_ns / 2.0);
    if (!axi_arready || axi_rvalid) fail("reset_cfg: read channel not free at the fourth edge after the reset");
    @(negedge clk_cfg);
    axi_arvalid = 0;
    #(cfg_low_ns / 2.0);
    if (!axi_rvalid) fail("reset_cfg: no read data after the fourth edge");
    late = axi_rdata;
    @(negedge clk_cfg);
    axi_rready = 0;
    if (early != 0) fail($sformatf("reset_cfg: STATUS read 0x%0h at the second edge after the reset", early));
    if (late != 0) fail($sformatf("reset_cfg: STATUS read 0x%0h at the fourth edge after the reset, inside the guard", late));
  endtask

  task automatic test_narrow();
    int band [$];
    int punctured [$];
    int words [8];
    tones_range(band, 448, 671);
    tones_without(punctured, 5);
    new_channel(650.0, 10.0);

    // One 80 MHz segment, with long idle gaps after every field so a missed end shows
    expect_pass();
    send_ltf(band);
    wait_fft_idle();
    wait_pass();
    read_all();
    expect_latency_register("80 MHz LTF");
    expect_pass();
    send_lsig(band, 24'h00BEEF, 0);
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_latency_register("80 MHz LSIG");
    random_words(words, 2);
    expect_pass();
    send_sig(band, sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_latency_register("80 MHz SIG");
    wait_reads_done();
    if (field_latency_worst > pass_issue_cycles + 60)
      fail($sformatf("narrow: field latency %0d, the end of a symbol was not seen at fft_last", field_latency_worst));

    // 320 MHz with subchannel 5 punctured
    new_channel(650.0, 10.0);
    run_packet(punctured, sig_header(0, 1, 1, 1), 6, 1, 0);
    expect_latency_register("punctured packet");
    wait_reads_done();
    expect_flags(0, "end of narrow");
  endtask

  // Check the sums of each chain in the last pass against the noise they should hold at a known
  // sigma. A single sum spreads by about 14%, the sixteen of a chain by about 3.5%.
  task automatic check_noise_level(input real sigma, input int kind, input string what);
    for (int c = 0; c < CHAINS; c++) begin
      real expected;
      real ratio;
      real total;
      int  tones_with_reference;
      tones_with_reference = (kind == FIELD_LTF) ? 52 : 56;
      expected = 16.0 * real'(tones_with_reference) * 4.0 * (sigma * sigma + 1.0 / 12.0);
      total = 0.0;
      for (int sc = 0; sc < SUBCHANNELS; sc++) total += real'(last_sums[c * 16 + sc]);
      ratio = total / expected;
      $display("%s: noise of chain %0d is %0.3f times the %0.0f expected at sigma %0.1f", what, c, ratio, expected, sigma);
      if (ratio < 0.8 || ratio > 1.2)
        fail($sformatf("%s: noise of chain %0d is %0.2f times the %0.0f expected at sigma %0.1f", what, c, ratio,
                       expected, sigma));
    end
  endtask

  task automatic test_noise();
    int all [$];
    int words [8];
    int none [8];
    tones_range(all, 0, 895);
    for (int i = 0; i < 8; i++) none[i] = 0;

    // Known SNR: amplitude 500, sigma 20 per component
    new_channel(500.0, 20.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    check_noise_level(20.0, FIELD_LTF, "LTF");
    read_all();
    expect_pass();
    send_lsig(all, 24'h00F00D, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    check_noise_level(20.0, FIELD_LSIG, "LSIG");
    read_all();
    random_words(words, 2);
    expect_pass();
    send_sig(all, sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    wait_pass();
    check_noise_level(20.0, FIELD_SIG, "SIG");
    noise_largest = 0;
    read_all();
    wait_reads_done();

    // Full scale in all three fields
    expect_pass();
    send_fullscale_symbol(0, all, 0);
    send_fullscale_symbol(1, all, 3);
    wait_fft_idle();
    wait_pass();
    read_all();
    expect_pass();
    send_fullscale_symbol(2, all, 1);
    send_fullscale_symbol(3, all, 2);
    wait_fft_idle();
    push_field_words(lsig_header(), '{32'h00FFFFFF, 0, 0, 0, 0, 0, 0, 0}, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_pass();
    send_fullscale_symbol(4, all, 0);
    send_fullscale_symbol(5, all, 3);
    wait_fft_idle();
    push_field_words(sig_header(1, 0, 1, 0), '{32'hFFFF_FFFF, 32'h000F_FFFF, 0, 0, 0, 0, 0, 0}, 2);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    begin
      $display("largest noise sum %0d (%0.1f%% of 2^32)", noise_largest, 100.0 * real'(noise_largest) / 4294967296.0);
      if (noise_largest < 64'd1878130800)
        fail($sformatf("noise: largest full-scale sum %0d, expected at least 56 * 2 * 4095^2", noise_largest));
    end
    expect_flags(0, "end of noise");
  endtask

  task automatic test_framing();
    int all [$];
    int half [$];
    int words [8];
    int lsig_words [8];
    tones_range(all, 0, 895);
    tones_range(half, 0, 447);
    new_channel(600.0, 10.0);
    for (int i = 0; i < 8; i++) lsig_words[i] = 0;
    lsig_words[0] = 32'h0000_5A5A;

    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();

    // L-SIG and RL-SIG held while the bits go wrong in every way
    send_lsig(all, lsig_words[0], 0, 0);
    wait_fft_idle();
    push_word(32'h0000_0006, 1, 0);
    push_word(lsig_words[0], 0, 1);
    push_word(32'h0000_0042, 1, 0);
    push_word(lsig_words[0], 0, 1);
    push_word(32'h0000_0001, 1, 0);
    push_word(lsig_words[0], 0, 1);
    push_word(32'h0000_0000, 1, 1);
    push_word(32'h0000_0002, 1, 1);
    push_word(32'h0000_0002, 1, 0);
    push_word(lsig_words[0], 0, 0);
    push_word(lsig_words[0], 0, 1);
    wait_dec_idle();
    core_wait(200);
    if (switch_count != pass_target) fail("framing: a pass ran on a malformed field");
    expect_flags(ERR_DEC_FRAMING, "malformed LSIG headers and counts");
    clear_flags();

    // A header that ends an open field is never one of its data words
    push_word(lsig_header(), 1, 0);
    push_word(lsig_header(), 1, 1);
    wait_dec_idle();
    core_wait(200);
    if (switch_count != pass_target) fail("framing: a pass ran on an LSIG header taken as a data word");
    expect_flags(ERR_DEC_FRAMING, "LSIG field ended by a header with dec_last");
    clear_flags();
    push_word(lsig_header(), 1, 0);
    push_word(32'h0000_0042, 1, 1);
    push_word(lsig_header(), 1, 0);
    push_word(sig_header(0, 0, 1, 0), 1, 1);
    wait_dec_idle();
    core_wait(200);
    if (switch_count != pass_target) fail("framing: a pass ran on a malformed or SIG header taken as a data word");
    expect_flags(ERR_DEC_FRAMING | ERR_DEC_KIND, "LSIG field ended by a malformed and a SIG header");
    clear_flags();

    // A header while a field is open replaces it
    expect_pass();
    push_word(32'h0000_0002, 1, 0);
    push_word(32'h0000_0002, 1, 0);
    push_word(32'h0000_C3C3, 0, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_flags(ERR_DEC_FRAMING, "header while a field is open");
    clear_flags();

    // A 160 MHz per-segment U-SIG after count errors
    random_words(words, 4);
    send_sig(half, sig_header(0, 0, 1, 1), words, 4, 0);
    push_word(sig_header(0, 0, 1, 1), 1, 0);
    for (int i = 0; i < 3; i++) push_word(words[i], 0, i == 2);
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    push_word(words[0], 0, 1);
    push_word(sig_header(0, 0, 1, 1), 1, 0);
    for (int i = 0; i < 9; i++) push_word(words[i % 4], 0, i == 8);
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    for (int i = 0; i < 3; i++) push_word(words[i], 0, 0);
    push_word(words[3], 0, 1);
    wait_dec_idle();
    core_wait(200);
    if (switch_count != pass_target) fail("framing: a pass ran on a SIG field with a bad count");
    expect_flags(ERR_DEC_FRAMING, "SIG count errors");
    clear_flags();
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    push_word(words[0], 0, 0);
    push_word(sig_header(0, 0, 1, 0), 1, 1);
    push_word(sig_header(0, 0, 1, 1), 1, 0);
    for (int i = 0; i < 3; i++) push_word(words[i], 0, 0);
    push_word(sig_header(0, 0, 1, 1), 1, 1);
    wait_dec_idle();
    core_wait(200);
    if (switch_count != pass_target) fail("framing: a pass ran on a SIG header taken as a data word");
    expect_flags(ERR_DEC_FRAMING, "SIG fields ended by a header with dec_last");
    clear_flags();
    expect_pass();
    push_field_words(sig_header(0, 0, 1, 1), words, 4);
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_flags(0, "160 MHz per-segment U-SIG");

    // A per-segment field replaced after three words: the new field has one block
    random_words(words, 4);
    send_sig(half, sig_header(0, 0, 1, 1), words, 4, 0);
    expect_pass();
    push_word(sig_header(0, 0, 1, 1), 1, 0);
    for (int i = 0; i < 3; i++) push_word(words[i], 0, 0);
    push_word(sig_header(0, 0, 1, 1), 1, 0);
    push_word(words[0], 0, 0);
    push_word(words[1], 0, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_DEC_FRAMING, "per-segment field replaced after three words");
    clear_flags();

    // Kind mismatch: SIG bits while capture holds nothing
    push_field_words(sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    expect_flags(ERR_DEC_KIND, "SIG bits with no SIG field");
    clear_flags();

    // Core reset after a header and one word, then a header first after the reset
    new_channel(620.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    send_lsig(all, 24'h000777, 0, 0);
    wait_fft_idle();
    push_word(lsig_header(), 1, 0);
    wait_dec_idle();
    wait_reads_done();
    assert_core_reset();
    dec_queue.delete();
    core_wait(4);
    release_core_reset(0);
    core_wait(10);
    new_channel(610.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    expect_pass();
    send_lsig(all, 24'h000999, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "header first after a core reset");

    // A well-formed header invalidates the stored bits of its kind at once
    new_channel(600.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    lsig_words[0] = 32'h0000_1F2E;
    set_field(FIELD_LSIG, lsig_header(), lsig_words);
    send_symbol(2, all);
    wait_fft_idle();
    push_field_words(lsig_header(), lsig_words, 1);
    push_word(lsig_header(), 1, 0);
    push_word(lsig_words[0], 0, 0);
    push_word(lsig_words[0], 0, 1);
    wait_dec_idle();
    send_symbol(3, all);
    wait_fft_idle();
    core_wait(300);
    if (switch_count != pass_target) fail("framing: a pass used bits that a later header invalidated");
    expect_flags(ERR_DEC_FRAMING, "count error after a valid LSIG field");
    clear_flags();
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();

    // A field start while a decoded field is open: the field is parsed, not stored, and no DEC_KIND
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    send_symbol(5, all);
    wait_fft_idle();
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    push_word(words[0], 0, 0);
    wait_dec_idle();
    new_channel(580.0, 10.0);
    expect_pass();
    send_ltf(all);
    core_wait(100);
    push_word(words[1], 0, 1);
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_HELD_DROPPED, "field start while a decoded field is open");
    clear_flags();

    // A header taken in the cycle that a first symbol starts a field is parsed but not stored
    set_field(FIELD_LSIG, lsig_header(), lsig_words);
    send_symbol(2, all);
    push_field_words(lsig_header(), lsig_words, 1);
    wait_fft_idle();
    wait_dec_idle();
    send_symbol(3, all);
    wait_fft_idle();
    core_wait(300);
    if (switch_count != pass_target) fail("framing: a pass used a header of the cycle its field started");
    expect_flags(0, "header in the cycle of a field start");
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "header in the cycle of a field start, then its bits");

    // Data words with no field open
    push_word(32'h0000_0003, 0, 0);
    push_word(32'h0000_0002, 0, 1);
    wait_dec_idle();
    expect_flags(ERR_DEC_FRAMING, "data words with no field open");
    clear_flags();

    // Fields that fail their check
    failed_checks_framing();
  endtask

  task automatic test_drops();
    int all [$];
    int words [8];
    int lsig_words [8];
    tones_range(all, 0, 895);
    new_channel(600.0, 10.0);
    for (int i = 0; i < 8; i++) lsig_words[i] = 0;

    // Late L-SIG bits: the held LSIG field is dropped by U-SIG and the bits find no field
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    lsig_words[0] = 24'h00ABCD;
    send_lsig(all, lsig_words[0], 0, 0);
    wait_fft_idle();
    core_wait(100);
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    wait_fft_idle();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    expect_pass();
    send_symbol(5, all);
    wait_fft_idle();
    push_field_words(sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();

    // FFT beats during that pass are dropped and the pass goes on
    core_wait(100);
    if (!pass_running) fail("drops: the SIG pass was not running");
    set_field(FIELD_LTF, 0, lsig_words);
    send_symbol(0, all);
    wait_pass();
    wait_fft_idle();
    read_all();
    wait_reads_done();
    expect_flags(ERR_HELD_DROPPED | ERR_DEC_KIND | ERR_SYMBOL_DROPPED, "late bits and beats during a pass");
    clear_flags();

    // A legacy packet: its bits are stored, then discarded when the next packet starts
    new_channel(580.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    lsig_words[0] = 24'h00C0DE;
    set_field(FIELD_LSIG, lsig_header(), lsig_words);
    send_symbol(2, all);
    wait_fft_idle();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    core_wait(50);
    new_channel(560.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    lsig_words[0] = 24'h001357;
    send_lsig(all, lsig_words[0], 0, 0);
    wait_fft_idle();
    core_wait(300);
    if (switch_count != pass_target) fail("drops: a pass used the bits of the legacy packet");
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_flags(0, "legacy packet with its bits");

    // A legacy packet whose bits come after the next packet has started
    lsig_words[0] = 24'h00BEAD;
    set_field(FIELD_LSIG, lsig_header(), lsig_words);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    send_symbol(2, all);
    wait_fft_idle();
    new_channel(590.0, 10.0);
    expect_pass();
    send_ltf(all);
    push_idle(1);
    core_wait(300);
    push_field_words(lsig_header(), lsig_words, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    read_all();
    expect_flags(ERR_DEC_KIND, "legacy bits after the next packet started");
    clear_flags();

    // A second symbol after its first was dropped during a pass
    lsig_words[0] = 24'h002468;
    expect_pass();
    send_lsig(all, lsig_words[0], 1);
    wait_fft_idle();
    wait_dec_idle();
    core_wait(50);
    if (!pass_running) fail("drops: the LSIG pass was not running");
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    wait_pass();
    wait_fft_idle();
    read_all();
    send_symbol(5, all);
    wait_fft_idle();
    push_field_words(sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    core_wait(200);
    if (switch_count != pass_target) fail("drops: a pass ran on a second symbol without its first");
    expect_flags(ERR_SYMBOL_DROPPED | ERR_DEC_KIND, "second symbol after a dropped first");
    clear_flags();

    // The field then comes whole
    expect_pass();
    send_sig(all, sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "SIG field after its dropped symbols");

    // L-SIG after a SIG pass starts a packet whose L-LTF was lost
    new_channel(610.0, 10.0);
    expect_pass();
    send_lsig(all, 24'h0031AB, 1);
    wait_fft_idle();
    wait_dec_idle();
    core_wait(60);
    if (!pass_running) fail("drops: the LSIG pass was not running");
    if (count_inner != 0 || count_edge != 0) fail("drops: bench model kept the counts of the last packet");

    // An L-LTF beat dropped during that pass restarts the counts at its end
    push_beat(0, 0, 1, 1, constant_data(300, 300));
    wait_pass();
    read_all();
    if (count_inner != 0 || count_edge != 0) fail("drops: bench model advanced the counts after a dropped L-LTF");
    random_words(words, 2);
    expect_pass();
    send_sig(all, sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    wait_pass();
    read_all();

    // A SIG symbol after a SIG pass starts a packet too
    random_words(words, 2);
    expect_pass();
    send_sig(all, sig_header(1, 1, 0, 0), words, 2);
    wait_dec_idle();
    core_wait(60);
    if (count_inner != 0 || count_edge != 0) fail("drops: bench model kept the counts at a SIG after a SIG pass");
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_SYMBOL_DROPPED, "new packets without L-LTF");
    clear_flags();

    // Second symbols that are not taken
    new_channel(600.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    lsig_words[0] = 24'h00ACDC;
    set_field(FIELD_LSIG, lsig_header(), lsig_words);
    begin
      int part [$];
      tones_range(part, 0, 99);
      send_symbol(2, part);
      void'(fft_queue.pop_back());
      push_beat(2, 99, 0, 0, beat_data(99, REF_PLUS));
    end
    send_symbol(3, all);
    wait_fft_idle();
    if (capture_state != CAP_IDLE) fail("drops: bench model kept a field whose second symbol came early");
    send_symbol(2, all);
    send_symbol(3, all);
    wait_fft_idle();
    send_symbol(3, all);
    wait_fft_idle();
    if (capture_state != CAP_HELD) fail("drops: bench model dropped a held field for a stray second symbol");
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    wait_fft_idle();
    send_symbol(3, all);
    send_symbol(5, all);
    wait_fft_idle();
    push_field_words(sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    core_wait(100);
    if (switch_count != pass_target) fail("drops: a pass ran on a SIG field abandoned for a wrong second symbol");

    // A first symbol while a field receives its second
    send_symbol(4, all);
    begin
      int part [$];
      tones_range(part, 0, 300);
      send_symbol(5, part);
      void'(fft_queue.pop_back());
    end
    new_channel(560.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_SYMBOL_DROPPED | ERR_DEC_KIND, "second symbols not taken");
    clear_flags();

    // One-beat L-LTF symbols while a SIG pass streams its noise: the packet restarts the counts
    // at once, and the LTF pass that waits for the stream finds both counts zero
    new_channel(620.0, 10.0);
    expect_pass();
    send_lsig(all, 24'h00D00F, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    random_words(words, 2);
    expect_pass();
    send_sig(all, sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    while (switch_count < pass_target) @(negedge clk_core);
    core_wait(6);
    if (!noise_active || count_edge != 4) fail("drops: SIG pass of a whole packet not streaming its noise");
    short_ltf(1);
    expect_pass();
    wait_pass();
    read_all();
    expect_pass();
    send_lsig(all, 24'h00B0B0, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "one-beat L-LTF during the noise stream");

    // One-beat L-LTF first symbols on both sides of a SIG pass's bank switch
    begin
      int     latency;
      longint switch_expected;
      latency = last_field_latency;
      random_words(words, 2);
      expect_pass();
      send_sig(all, sig_header(0, 0, 1, 0), words, 2);
      wait_dec_idle();
      while (!pass_running) @(negedge clk_core);
      switch_expected = pass_latency_start + latency;
      while (core_cycle < switch_expected - 6) @(negedge clk_core);
      short_ltf(5);
    end
    wait_pass();
    if ((model_flags & ERR_SYMBOL_DROPPED) == 0) fail("drops: no L-LTF beat fell inside the SIG pass");
    read_all();
    expect_pass();
    wait_pass();
    read_all();
    wait_reads_done();
    if (count_inner != 2 || count_edge != 0) fail("drops: bench model counts after the L-LTF at the bank switch");
    expect_flags(ERR_SYMBOL_DROPPED, "L-LTF first symbols at the bank switch");
    clear_flags();

    // Held fields dropped before their pass could start. The one-beat L-LTF field completes two
    // cycles after the field it drops, so the L-SIG beat a cycle later comes before its pass.
    push_beat(0, 1, 1, 0, beat_data(1, REF_NONE));
    push_beat(0, 2, 0, 1, beat_data(2, sign_code(ltf_value(subcarrier(2)))));
    push_beat(1, 1, 1, 0, beat_data(1, REF_NONE));
    push_beat(1, 2, 0, 1, beat_data(2, sign_code(ltf_value(subcarrier(2)))));
    push_beat(0, 83, 1, 1, beat_data(83, sign_code(ltf_value(subcarrier(83)))));
    push_beat(1, 83, 1, 1, beat_data(83, sign_code(ltf_value(subcarrier(83)))));
    push_beat(2, 84, 1, 1, beat_data(84, REF_PLUS));
    wait_fft_idle();
    if (capture_state != CAP_WAIT || capture_kind != FIELD_LSIG)
      fail("drops: bench model did not start the L-SIG field after the dropped L-LTF fields");
    expect_no_pass("L-LTF fields dropped before their passes");
    read_sample();
    expect_flags(ERR_HELD_DROPPED, "L-LTF fields dropped before their passes");
    clear_flags();

    // Dropped symbols above the last tone taken
    dropped_symbol_beats();

    // Failed checks against the capture
    failed_checks_capture();
  endtask

  function automatic bit samples_zero(input int slot, input int first, input int last);
    for (int c = 0; c < CHAINS; c++)
      for (int t = first; t <= last; t++)
        if (sample_i[slot][c][t] != 0 || sample_q[slot][c][t] != 0) return 0;
    return 1;
  endfunction

  // The fields here end at tone 447, so the beats of a dropped symbol above that tone pass the
  // tone order check of the symbol before it. They must still be discarded, or they land in the
  // second-symbol words above tone 447 and mark them present.
  task automatic dropped_symbol_beats();
    int all [$];
    int lower [$];
    int upper [$];
    int words [8];
    int lsig_words [8];
    int stray_words [8];
    tones_range(all, 0, 895);
    tones_range(lower, 0, 447);
    tones_range(upper, 448, 895);
    for (int i = 0; i < 8; i++) begin
      lsig_words[i] = 0;
      stray_words[i] = 0;
    end

    // Repeated RL-SIG while the narrow LSIG field waits for its bits
    new_channel(600.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    lsig_words[0] = 24'h00E5A1;
    send_lsig(lower, lsig_words[0], 0, 0);
    new_channel(640.0, 10.0);
    stray_words[0] = 24'h001A5E;
    set_field(FIELD_LSIG, lsig_header(), stray_words);
    send_symbol(3, all);
    wait_fft_idle();
    if (capture_state != CAP_HELD || capture_kind != FIELD_LSIG)
      fail("drops: bench model did not keep the LSIG field held after a repeated RL-SIG");
    if (!samples_zero(0, 448, 895) || !samples_zero(1, 448, 895))
      fail("drops: bench model took beats of a repeated RL-SIG above the held field");
    expect_flags(ERR_SYMBOL_DROPPED, "RL-SIG repeated while its field is held");
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    clear_flags();

    // L-LTF dropped early in the pass of a narrow SIG field
    random_words(words, 2);
    expect_pass();
    send_sig(lower, sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    while (!pass_running) @(negedge clk_core);
    set_field(FIELD_LTF, 0, stray_words);
    send_symbol(0, upper);
    wait_fft_idle();
    if (!samples_zero(0, 448, 895) || !samples_zero(1, 448, 895))
      fail("drops: bench model took beats of an L-LTF dropped during a pass");
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_SYMBOL_DROPPED, "L-LTF dropped during the pass of a narrow SIG field");
    clear_flags();
  endtask

  // L-LTF symbols of two beats, an edge and an inner tone: some first symbols in a row, then
  // one second symbol
  task automatic short_ltf(input int firsts);
    logic [95:0] inner;
    inner = beat_data(60, sign_code(ltf_value(subcarrier(60))));
    for (int i = 0; i < firsts; i++) begin
      push_beat(0, 57, 1, 0, beat_data(57, REF_NONE));
      push_beat(0, 60, 0, 1, inner);
    end
    push_beat(1, 57, 1, 0, beat_data(57, REF_NONE));
    push_beat(1, 60, 0, 1, beat_data(60, sign_code(ltf_value(subcarrier(60)))));
  endtask

  task automatic test_weights();
    int all [$];
    int words [8];
    tones_range(all, 0, 895);

    // WEIGHT_0 below 1.0: a new packet must not inherit the last one
    program_weights(32'h6000, 32'h3000, 32'h2000);
    new_channel(600.0, 10.0);
    run_packet(all, sig_header(0, 0, 0, 1), 8, 1, 0);
    new_channel(400.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    for (int c = 0; c < CHAINS; c++)
      for (int t = 0; t < TONES; t++)
        if (is_edge(subcarrier(t)) && (published_i[c][t] != 0 || published_q[c][t] != 0))
          fail($sformatf("weights: bench model copied edge tone %0d into a new packet", t));

    // A write during the LSIG pass is not used by it, only by the SIG pass
    expect_pass();
    send_lsig(all, 24'h00ACE1, 1);
    wait_fft_idle();
    wait_dec_idle();
    core_wait(30);
    if (!pass_running) fail("weights: the LSIG pass was not running");
    axi_write(ADDR_WEIGHT_2, 32'h5000, 4'b1111);
    wait_pass();
    read_all();

    // A write that lands at the start of the SIG pass: either value, never a mix
    random_words(words, 2);
    expect_pass();
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    send_symbol(5, all);
    wait_fft_idle();
    core_wait(20);
    fork
      axi_write(ADDR_WEIGHT_4, 32'h4800, 4'b1111);
      begin
        core_wait(6);
        push_field_words(sig_header(0, 0, 1, 0), words, 2);
      end
    join
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();

    // Byte strobes on a weight
    axi_write(ADDR_WEIGHT_4, 32'hABCD_EF12, 4'b0001);
    expect_register(ADDR_WEIGHT_4, 32'h0000_4812, "WEIGHT_4 low byte");
    axi_write(ADDR_WEIGHT_4, 32'hABCD_2FFF, 4'b0010);
    expect_register(ADDR_WEIGHT_4, 32'h0000_2F12, "WEIGHT_4 high byte");
    axi_write(ADDR_WEIGHT_4, 32'hFFFF_0000, 4'b1100);
    expect_register(ADDR_WEIGHT_4, 32'h0000_2F12, "WEIGHT_4 upper strobes");

    // Weights above 1.0 at full scale drive the estimates into saturation
    program_weights(32'hFFFF, 32'hFFFF, 32'hC000);
    expect_pass();
    send_fullscale_symbol(0, all, 0);
    send_fullscale_symbol(1, all, 0);
    wait_fft_idle();
    wait_pass();
    read_all();
    expect_pass();
    send_fullscale_symbol(2, all, 1);
    send_fullscale_symbol(3, all, 2);
    wait_fft_idle();
    push_field_words(lsig_header(), '{32'h0000_0000, 0, 0, 0, 0, 0, 0, 0}, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    begin
      int saturated;
      saturated = 0;
      for (int c = 0; c < CHAINS; c++)
        for (int t = 0; t < TONES; t++)
          if (published_i[c][t] == 32767 || published_i[c][t] == -32768 ||
              published_q[c][t] == 32767 || published_q[c][t] == -32768) saturated++;
      $display("saturated estimates %0d", saturated);
      if (saturated == 0) fail("weights: no estimate reached saturation");
    end
    expect_flags(0, "end of weights");
  endtask

  task automatic test_read();
    int all [$];
    tones_range(all, 0, 895);

    // Nothing published after reset
    foreach (all[i]) if (i % 37 == 0) request_queue.push_back(all[i]);
    request_queue.push_back(1023);
    wait_reads_done();

    // Reads every cycle during a pass and across its bank switch
    new_channel(600.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    read_random(1200, 0);
    wait_pass();
    wait_reads_done();
    if (pass_read_latency_worst <= 4) fail("read: no request waited during the pass");

    // Back to back outside a pass, including every tone above 895
    read_all();
    for (int t = 896; t < 1024; t++) request_queue.push_back(t);
    wait_reads_done();
    expect_pass();
    send_lsig(all, 24'h00DEAD, 1);
    read_random(1500, 0);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    wait_reads_done();
    read_all();
    wait_reads_done();
    $display("worst read latency %0d outside a pass, %0d during one", read_latency_worst, pass_read_latency_worst);
    expect_flags(0, "end of read");
  endtask

  task automatic test_sparse();
    int quarter [$];
    int eighth [$];
    int all [$];
    int words [8];
    beat_t beat;
    tones_stride(quarter, 4, 1);
    tones_stride(eighth, 8, 3);
    tones_range(all, 0, 895);
    new_channel(600.0, 10.0);

    expect_pass();
    send_ltf(quarter);
    wait_fft_idle();
    wait_pass();
    read_all();
    expect_pass();
    send_lsig(eighth, 24'h0005A5, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    read_all();

    // Out-of-order and out-of-range tones are discarded and the symbol goes on
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, quarter);
    wait_fft_idle();
    send_symbol(5, all);
    beat.valid = 1;
    beat.first = 0;
    beat.last = 0;
    beat.symbol = 5;
    beat.tone = 120;
    beat.data = constant_data(1000, -1000);
    fft_queue.insert(301, beat);
    beat.tone = 950;
    fft_queue.insert(500, beat);
    beat.tone = 499;
    fft_queue.insert(501, beat);
    wait_fft_idle();
    expect_pass();
    push_field_words(sig_header(0, 0, 1, 0), words, 2);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_SYMBOL_DROPPED, "out-of-order tones");
    clear_flags();

    // Stride 8 for a whole packet, one tone a cycle
    new_channel(500.0, 10.0);
    run_packet(eighth, sig_header(1, 0, 0, 1), 2, 0, 0);
    expect_flags(0, "stride 8 packet");

    // A single-beat symbol, discarded tones on a first and a last beat, and codes 6 and 7 inside a symbol
    expect_pass();
    push_beat(0, 100, 1, 1, constant_data(-700, 650));
    push_beat(6, 3, 1, 1, constant_data(1, 1));
    push_beat(1, 950, 1, 0, constant_data(900, 900));
    for (int t = 1; t <= 60; t++) begin
      push_beat(1, t, 0, 0, beat_data(t, sign_code(ltf_value(subcarrier(t)))));
      if (t % 10 == 0) push_beat(7, t + 1, t == 20, t == 40, constant_data(-5, 5));
    end
    push_beat(1, 1000, 0, 1, constant_data(-900, -900));
    push_beat(7, 500, 1, 1, constant_data(2, 2));
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_SYMBOL_DROPPED, "single-beat symbol and discarded end beats");
    clear_flags();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    int all [$];
    tones_range(all, 0, 895);

    // Reset values
    expect_register(ADDR_WEIGHT_0, 32'h8000, "WEIGHT_0 reset");
    expect_register(ADDR_WEIGHT_2, 32'h4000, "WEIGHT_2 reset");
    expect_register(ADDR_WEIGHT_4, 32'h2AAB, "WEIGHT_4 reset");
    expect_register(ADDR_ERROR, 32'h0, "ERROR reset");
    expect_register(ADDR_LATENCY, 32'h0, "LATENCY reset");
    expect_register(ADDR_CONFIG, lanes, "CONFIG");
    expect_status("STATUS reset");

    // Every weight, with strobes
    axi_write(ADDR_WEIGHT_0, 32'hFFFF_1357, 4'b1111);
    axi_write(ADDR_WEIGHT_2, 32'h0000_2468, 4'b0011);
    axi_write(ADDR_WEIGHT_4, 32'h1234_5678, 4'b0001);
    expect_register(ADDR_WEIGHT_0, 32'h1357, "WEIGHT_0 written");
    expect_register(ADDR_WEIGHT_2, 32'h2468, "WEIGHT_2 written");
    expect_register(ADDR_WEIGHT_4, 32'h2A78, "WEIGHT_4 low byte");
    axi_write(ADDR_WEIGHT_4, 32'h1234_9ABC, 4'b0010);
    expect_register(ADDR_WEIGHT_4, 32'h9A78, "WEIGHT_4 high byte");
    axi_write(ADDR_WEIGHT_0, 32'h0000_0000, 4'b0000);
    expect_register(ADDR_WEIGHT_0, 32'h1357, "WEIGHT_0 after an empty strobe");

    // Read-only registers ignore writes
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1111);
    axi_write(ADDR_LATENCY, 32'hFFFF_FFFF, 4'b1111);
    axi_write(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b1111);
    expect_register(ADDR_LATENCY, 32'h0, "LATENCY after a write");
    expect_register(ADDR_CONFIG, lanes, "CONFIG after a write");
    expect_status("STATUS after a write");

    // Unmapped and unaligned addresses
    address_sweep();
    expect_register(ADDR_WEIGHT_0, 32'h1357, "WEIGHT_0 after unaligned writes");
    expect_register(ADDR_WEIGHT_2, 32'h2468, "WEIGHT_2 after unaligned writes");
    expect_register(ADDR_WEIGHT_4, 32'h9A78, "WEIGHT_4 after unaligned writes");

    // Read and write of one register in one cycle
    fork
      axi_write(ADDR_WEIGHT_2, 32'h0000_7777, 4'b1111);
      axi_read(ADDR_WEIGHT_2, read_data);
    join
    if (read_data != 32'h2468) fail($sformatf("read during a write returned 0x%0h, expected the old 0x2468", read_data));
    expect_register(ADDR_WEIGHT_2, 32'h7777, "WEIGHT_2 after the simultaneous write");

    // Mapped and unmapped accesses back to back, with responses held
    fork
      write_train('{12'h004, 12'h00C, 12'h008, 12'h009, 12'h020, 12'h01C, 12'h006, 12'h004, 12'h7FF},
                  '{3, 4, 0, 2, 0, 2, 1, 0, 1});
      read_train('{12'h00C, 12'h01C, 12'h003, 12'h000, 12'hFFC, 12'h01C, 12'h011, 12'h014, 12'h000},
                 '{2, 3, 0, 1, 4, 0, 2, 1, 0});
    join
    expect_register(ADDR_WEIGHT_0, 32'h1357, "WEIGHT_0 after the trains");
    expect_register(ADDR_WEIGHT_2, 32'h3004, "WEIGHT_2 after the trains");
    expect_register(ADDR_WEIGHT_4, 32'h3008, "WEIGHT_4 after the trains");

    // Every error flag, then write-1-to-clear one at a time
    push_beat(1, 5, 0, 0, 0);
    push_word(32'h0000_0001, 0, 1);
    push_field_words(sig_header(0, 0, 1, 0), '{1, 2, 0, 0, 0, 0, 0, 0}, 2);
    wait_fft_idle();
    wait_dec_idle();
    new_channel(500.0, 10.0);
    set_field(FIELD_LSIG, lsig_header(), '{0, 0, 0, 0, 0, 0, 0, 0});
    send_symbol(2, all);
    send_symbol(3, all);
    wait_fft_idle();
    push_field_words(lsig_header(), '{CHECK_FAILED, 0, 0, 0, 0, 0, 0, 0}, 1);
    wait_dec_idle();
    set_field(FIELD_LTF, 0, '{0, 0, 0, 0, 0, 0, 0, 0});
    expect_pass();
    send_symbol(0, all);
    send_symbol(1, all);
    traffic_trains();
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(32'h1F, "every error flag");
    for (int offset = 1; offset < 4; offset++) axi_write(ADDR_ERROR + offset, 32'hFFFF_FFFF, 4'b1111);
    expect_flags(32'h1F, "ERROR after unaligned writes");
    axi_write(ADDR_ERROR, 32'h2, 4'b0001);
    expect_flags(32'h1D, "SYMBOL_DROPPED cleared");
    axi_write(ADDR_ERROR, 32'h15, 4'b0010);
    expect_flags(32'h1D, "ERROR with byte 1 strobe");
    axi_write(ADDR_ERROR, 32'h9, 4'b0001);
    expect_flags(32'h14, "HELD_DROPPED and DEC_KIND cleared");
    axi_write(ADDR_ERROR, 32'hFFFF_FFE0, 4'b1111);
    expect_flags(32'h14, "ERROR after writing zeros");
    axi_write(ADDR_ERROR, 32'h10, 4'b0001);
    expect_flags(32'h4, "DEC_CHECK cleared");
    clear_flags();
    expect_latency_register("LATENCY after a pass");
    expect_status("STATUS after a pass");

    // DEC_CHECK set in the cycle of its clear
    clear_sweep();

    // Responses waiting at a configuration reset
    responses_at_reset();
  endtask

  // RESPONSE CODES
  // Read data of a register while the core is idle and no error event is on its way
  function automatic logic [31:0] expected_read(input logic [11:0] address);
    case (address)
      ADDR_WEIGHT_0: return 32'(weight_register[0]);
      ADDR_WEIGHT_2: return 32'(weight_register[1]);
      ADDR_WEIGHT_4: return 32'(weight_register[2]);
      ADDR_STATUS:   return {28'd0, 1'b1, 1'b0, 2'(published_field)};
      ADDR_ERROR:    return 32'(model_flags);
      ADDR_LATENCY:  return 32'd0;    // before the first pass only
      ADDR_CONFIG:   return 32'(lanes);
      default:       return 32'd0;
    endcase
  endfunction

  // Every word up to 0x01C at byte offsets 0 to 3, and the alias of every word with each address bit from
  // 5 to 11 set alone, read and then written with ones. A weight is written with its own value.
  task automatic address_sweep();
    logic [11:0] addresses [$];
    for (int a = 0; a < 32; a++) addresses.push_back(12'(a));
    for (int b = 5; b < 12; b++) begin
      for (int w = 0; w < 8; w++) addresses.push_back(12'(1 << b) | 12'(4 * w));
    end
    addresses.push_back(12'hFFC);
    foreach (addresses[i]) begin
      logic [31:0] data;
      expect_register(addresses[i], expected_read(addresses[i]), $sformatf("address sweep, 0x%03h", addresses[i]));
      data = 32'hFFFF_FFFF;
      if (addresses[i] == ADDR_WEIGHT_0 || addresses[i] == ADDR_WEIGHT_2 || addresses[i] == ADDR_WEIGHT_4)
        data = expected_read(addresses[i]);
      axi_write(addresses[i], data, 4'b1111);
    end
  endtask

  // Writes back to back. Each response is held for its count of cycles with axi_bready low, while the next
  // write already stands on the port, and that write is taken in the cycle after the response.
  task automatic write_train(input logic [11:0] addresses [$], input int holds [$]);
    int waited;
    @(negedge clk_cfg);
    foreach (addresses[i]) begin
      axi_awvalid = 1;
      axi_awaddr = addresses[i];
      axi_wvalid = 1;
      axi_wdata = train_data(addresses[i]);
      axi_wstrb = 4'b1111;
      waited = 0;
      #(cfg_low_ns / 2.0);
      while (!axi_awready && waited < 50) begin
        if (i > 0) fail($sformatf("write train: 0x%03h not taken after the response before it", addresses[i]));
        @(negedge clk_cfg);
        #(cfg_low_ns / 2.0);
        waited++;
      end
      apply_write(addresses[i], train_data(addresses[i]), 4'b1111);
      @(negedge clk_cfg);
      if (i + 1 < addresses.size()) begin
        axi_awaddr = addresses[i + 1];
        axi_wdata = train_data(addresses[i + 1]);
      end else begin
        axi_awvalid = 0;
        axi_wvalid = 0;
      end
      for (int cycle = 0; cycle <= holds[i]; cycle++) begin
        axi_bready = cycle == holds[i];
        #(cfg_low_ns / 2.0);
        if (!axi_bvalid || axi_bresp != response_for(addresses[i]))
          fail($sformatf("write train: response to 0x%03h read valid %0d, code %0d in its cycle %0d", addresses[i],
                         axi_bvalid, axi_bresp, cycle));
        if (axi_awready) fail($sformatf("write train: a write taken while the response to 0x%03h waits", addresses[i]));
        @(negedge clk_cfg);
      end
      axi_bready = 0;
    end
  endtask

  function automatic logic [31:0] train_data(input logic [11:0] address);
    if (address == ADDR_WEIGHT_0 || address == ADDR_WEIGHT_2 || address == ADDR_WEIGHT_4) return 32'h3000 + address;
    return 32'hFFFF_FFFF;
  endfunction

  // Reads back to back, each with axi_rready held low for its count of cycles while the next address
  // already stands on the port
  task automatic read_train(input logic [11:0] addresses [$], input int holds [$]);
    int          waited;
    logic [31:0] expected;
    @(negedge clk_cfg);
    foreach (addresses[i]) begin
      axi_arvalid = 1;
      axi_araddr = addresses[i];
      waited = 0;
      #(cfg_low_ns / 2.0);
      while (!axi_arready && waited < 50) begin
        if (i > 0) fail($sformatf("read train: 0x%03h not taken after the data before it", addresses[i]));
        @(negedge clk_cfg);
        #(cfg_low_ns / 2.0);
        waited++;
      end
      expected = expected_read(addresses[i]);
      @(negedge clk_cfg);
      if (i + 1 < addresses.size()) axi_araddr = addresses[i + 1];
      else axi_arvalid = 0;
      for (int cycle = 0; cycle <= holds[i]; cycle++) begin
        axi_rready = cycle == holds[i];
        #(cfg_low_ns / 2.0);
        if (!axi_rvalid || axi_rresp != response_for(addresses[i]) || axi_rdata != expected)
          fail($sformatf("read train: 0x%03h read valid %0d, code %0d, data 0x%08h in its cycle %0d, expected 0x%08h",
                         addresses[i], axi_rvalid, axi_rresp, axi_rdata, cycle, expected));
        if (axi_arready) fail($sformatf("read train: a read taken while the data of 0x%03h wait", addresses[i]));
        @(negedge clk_cfg);
      end
      axi_rready = 0;
    end
  endtask

  // Trains while the symbols arrive and again while their pass runs. Unaligned writes carry ones to the
  // weights' and ERROR's words, which the pass's estimates and the flags read later would show.
  task automatic traffic_trains();
    fork
      write_train('{12'h001, 12'h010, 12'h015, 12'h01C, 12'h00C, 12'h003, 12'h006, 12'h00B},
                  '{2, 0, 3, 1, 0, 2, 1, 0});
      read_train('{12'h000, 12'h002, 12'h01C, 12'h020, 12'h008, 12'h00E, 12'h004, 12'h7FD},
                 '{1, 2, 0, 3, 0, 1, 2, 0});
    join
    while (!pass_running) @(negedge clk_core);
    fork
      write_train('{12'h018, 12'h017, 12'h00C, 12'h005, 12'hFFC, 12'h01C}, '{1, 0, 2, 3, 0, 1});
      read_train('{12'h00D, 12'h004, 12'h7FC, 12'h01C, 12'h00A, 12'h000}, '{0, 2, 1, 3, 1, 0});
    join
    if (!pass_running) fail("axi: the pass ended before the trains");
  endtask

  // Both responses wait with SLVERR when the reset arrives, and are lost. The first accesses after each
  // reset answer by their own addresses, whatever code came before it: mapped ones after the lost SLVERR,
  // then unmapped ones after OKAY.
  task automatic responses_at_reset();
    logic [31:0] data;
    @(negedge clk_cfg);
    axi_awvalid = 1;
    axi_awaddr = 12'h00C;
    axi_wvalid = 1;
    axi_wdata = 32'hFFFF_FFFF;
    axi_wstrb = 4'b1111;
    axi_arvalid = 1;
    axi_araddr = 12'h016;
    #(cfg_low_ns / 2.0);
    if (!axi_awready || !axi_arready) fail("axi: accesses before the reset not taken");
    @(negedge clk_cfg);
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    repeat (3) begin
      #(cfg_low_ns / 2.0);
      if (!axi_bvalid || axi_bresp != SLVERR || !axi_rvalid || axi_rresp != SLVERR)
        fail("axi: SLVERR responses not waiting before the reset");
      @(negedge clk_cfg);
    end
    assert_cfg_reset();
    #(cfg_low_ns / 4.0);
    if (axi_bvalid || axi_rvalid || axi_bresp != OKAY || axi_rresp != OKAY)
      fail("axi: responses still seen in the cycle the reset arrives");
    cfg_wait(4);
    release_cfg_reset();
    fork
      axi_write(ADDR_WEIGHT_4, 32'h2C00, 4'b1111);
      axi_read(ADDR_CONFIG, data);
    join
    if (data != lanes) fail($sformatf("axi: CONFIG read 0x%0h in the first cycle after the reset", data));
    assert_cfg_reset();
    cfg_wait(4);
    release_cfg_reset();
    fork
      axi_write(12'h00E, 32'hFFFF_FFFF, 4'b1111);
      axi_read(12'h7FC, data);
    join
    if (data != 0) fail($sformatf("axi: 0x7FC read 0x%0h in the first cycle after the reset", data));
    expect_register(ADDR_WEIGHT_4, 32'h2AAB, "WEIGHT_4 default after the reset");
    expect_register(ADDR_WEIGHT_0, 32'h8000, "WEIGHT_0 default after the reset");
  endtask

  // FAILED CHECKS
  bit no_pass_watch;

  initial no_pass_watch = 0;

  task automatic poll_idle_status(input string what);
    while (no_pass_watch) begin
      logic [31:0] data;
      axi_read(ADDR_STATUS, data);
      if (data != {28'd0, 1'b1, 1'b0, published_field[1:0]})
        fail($sformatf("%s: STATUS read 0x%0h where no pass may run, expected field %0d, idle, weights held", what,
                       data, published_field));
    end
  endtask

  // For longer than a pass takes, STATUS shows none running and the same field, and no noise is
  // streamed
  task automatic expect_no_pass(input string what);
    int switches;
    switches = switch_count;
    wait_dec_idle();
    no_pass_watch = 1;
    fork
      poll_idle_status(what);
      begin
        repeat (pass_issue_cycles + 200) begin
          @(negedge clk_core);
          if (noise_valid) fail($sformatf("%s: noise_valid where no pass may run", what));
        end
        no_pass_watch = 0;
      end
    join
    if (switch_count != switches) fail($sformatf("%s: a pass switched the banks", what));
  endtask

  task automatic read_sample();
    for (int t = 0; t < TONES; t += 7) request_queue.push_back(t);
    request_queue.push_back(TONES - 1);
    wait_reads_done();
  endtask

  // A field whose last data word carries the failed verdict, while its symbols are held. The
  // estimates, field and LATENCY stay, DEC_CHECK is set alone, and only a write of 1 to bit 4
  // clears it.
  task automatic failed_field(input int header, input int words [8], input int count, input string what);
    logic [31:0] latency;
    core_wait(120);
    axi_read(ADDR_LATENCY, latency);
    push_field_words(header, words, count);
    expect_no_pass(what);
    read_sample();
    expect_register(ADDR_LATENCY, latency, {what, ", LATENCY"});
    expect_latency_register(what);
    expect_flags(ERR_DEC_CHECK, what);
    axi_write(ADDR_ERROR, ~ERR_DEC_CHECK, 4'b1111);
    expect_flags(ERR_DEC_CHECK, {what, ", other ERROR bits written"});
    axi_write(ADDR_ERROR, ERR_DEC_CHECK, 4'b0010);
    expect_flags(ERR_DEC_CHECK, {what, ", ERROR with byte 1 strobe"});
    axi_write(ADDR_ERROR, ERR_DEC_CHECK, 4'b0001);
    expect_flags(0, {what, ", DEC_CHECK cleared"});
  endtask

  task automatic failed_checks_framing();
    int all [$];
    int half [$];
    int words [8];
    int failed [8];
    int lsig_words [8];
    tones_range(all, 0, 895);
    tones_range(half, 0, 447);
    for (int i = 0; i < 8; i++) lsig_words[i] = 0;
    new_channel(630.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();

    // LSIG with a failed parity
    lsig_words[0] = 32'h0000_2B7C;
    send_lsig(all, lsig_words[0], 0, 0);
    wait_fft_idle();
    failed_field(lsig_header(), '{CHECK_FAILED | 32'h0000_D483, 0, 0, 0, 0, 0, 0, 0}, 1, "LSIG with a failed parity");

    // Framing errors win over bit 31
    push_word(lsig_header(), 1, 0);
    push_word(lsig_words[0], 0, 0);
    push_word(CHECK_FAILED | lsig_words[0], 0, 1);
    push_word(32'h0000_0006, 1, 0);
    push_word(CHECK_FAILED | lsig_words[0], 0, 1);
    push_word(CHECK_FAILED | lsig_header(), 1, 0);
    push_word(CHECK_FAILED | lsig_words[0], 0, 1);
    push_word(CHECK_FAILED | lsig_header(), 1, 1);
    push_word(CHECK_FAILED | lsig_words[0], 0, 1);
    expect_no_pass("LSIG framing errors with bit 31 set");
    expect_flags(ERR_DEC_FRAMING, "LSIG framing errors with bit 31 set");
    clear_flags();

    // A field discarded for its kind sets DEC_KIND alone, whatever its count and bit 31
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    push_word(32'h0000_1234, 0, 0);
    push_word(CHECK_FAILED | 32'h0000_0567, 0, 1);
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    for (int i = 0; i < 3; i++) push_word(CHECK_FAILED | i, 0, i == 2);
    expect_no_pass("SIG fields with bit 31 set while LSIG is held");
    expect_flags(ERR_DEC_KIND, "SIG fields with bit 31 set while LSIG is held");
    clear_flags();

    // The held field completes with its parity met, its latency counted from that field
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "LSIG after its failed field");
    expect_latency_register("LSIG after its failed field");

    // U-SIG over all segments with a failed CRC, then bit 31 set in the first word only
    random_words(words, 2);
    words[0][31] = 1'b1;
    set_field(FIELD_SIG, sig_header(0, 1, 1, 0), words);
    send_symbol(4, all);
    send_symbol(5, all);
    wait_fft_idle();
    random_words(failed, 2);
    failed[1][31] = 1'b1;
    failed_field(sig_header(0, 1, 1, 0), failed, 2, "SIG over all segments with a failed CRC");
    push_word(sig_header(0, 1, 1, 0), 1, 0);
    push_word(words[0], 0, 0);
    push_word(words[1], 0, 0);
    push_word(CHECK_FAILED | words[1], 0, 1);
    push_word(sig_header(0, 1, 1, 0), 1, 0);
    push_word(CHECK_FAILED | words[1], 0, 1);
    expect_no_pass("SIG count errors with bit 31 set");
    expect_flags(ERR_DEC_FRAMING, "SIG count errors with bit 31 set");
    clear_flags();
    expect_pass();
    push_field_words(sig_header(0, 1, 1, 0), words, 2);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "SIG with bit 31 set in its first word");

    // 160 MHz U-SIG per segment with a failed CRC, then bit 31 set in every word but the last
    new_channel(610.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    random_words(words, 4);
    for (int i = 0; i < 3; i++) words[i][31] = 1'b1;
    set_field(FIELD_SIG, sig_header(1, 0, 1, 1), words);
    send_symbol(4, half);
    send_symbol(5, half);
    wait_fft_idle();
    random_words(failed, 4);
    failed[3][31] = 1'b1;
    failed_field(sig_header(1, 0, 1, 1), failed, 4, "SIG per segment with a failed CRC");
    for (int i = 2; i < 8; i++) failed[i] = 0;
    failed[1][31] = 1'b1;
    failed_field(sig_header(1, 0, 1, 1), failed, 2, "SIG of one segment with a failed CRC");
    push_word(sig_header(1, 0, 1, 1), 1, 0);
    for (int i = 0; i < 3; i++) push_word((i == 2) ? (CHECK_FAILED | words[2]) : words[i], 0, i == 2);
    push_word(sig_header(1, 0, 1, 1), 1, 0);
    for (int i = 0; i < 9; i++) push_word((i == 8) ? (CHECK_FAILED | words[1]) : words[i % 4], 0, i == 8);
    expect_no_pass("SIG per segment count errors with bit 31 set");
    expect_flags(ERR_DEC_FRAMING, "SIG per segment count errors with bit 31 set");
    clear_flags();
    expect_pass();
    push_field_words(sig_header(1, 0, 1, 1), words, 4);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "SIG per segment with bit 31 set in its first three words");

    // A failed field left open when a new packet drops its symbols still sets DEC_CHECK
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    send_symbol(5, all);
    wait_fft_idle();
    push_word(sig_header(0, 0, 1, 0), 1, 0);
    push_word(words[0], 0, 0);
    wait_dec_idle();
    new_channel(590.0, 10.0);
    expect_pass();
    send_ltf(all);
    core_wait(100);
    push_word(CHECK_FAILED | words[1], 0, 1);
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_HELD_DROPPED | ERR_DEC_CHECK, "failed field open when a packet started");
    clear_flags();

    // The verdict word taken with the first beat of a new L-SIG belongs to the held field, and
    // the new field starts without bits
    lsig_words[0] = 32'h0000_4C1D;
    send_lsig(all, lsig_words[0], 0, 0);
    wait_fft_idle();
    push_word(lsig_header(), 1, 0);
    wait_dec_idle();
    @(negedge clk_core);
    #(core_low_ns / 8.0);
    push_word(CHECK_FAILED | lsig_words[0], 0, 1);
    send_symbol(2, all);
    @(negedge clk_core);
    #(core_low_ns * 0.75);
    if (!dec_taken || !fft_valid || !fft_first)
      fail("framing: the verdict word and the first beat of L-SIG were not taken in one cycle");
    wait_fft_idle();
    send_symbol(3, all);
    wait_fft_idle();
    expect_no_pass("L-SIG started with the verdict word of the held field");
    expect_flags(ERR_HELD_DROPPED | ERR_DEC_CHECK, "verdict word in the cycle of a first symbol");
    clear_flags();
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "L-SIG started with the verdict word, then its own bits");

    // A failed SIG field whose verdict word comes with the first beat of an L-SIG was never stored,
    // so the next SIG symbol follows the LTF pass in the same packet and its pass runs at count 2.
    // With the beat a cycle later the field was stored, counts as a SIG pass and the SIG symbol
    // starts a new packet. Weights that differ by count show which one the pass used.
    program_weights(32'h7000, 32'h3000, 32'h2AAB);
    for (int offset = -1; offset <= 1; offset++) begin
      string what;
      int    short_tones [$];
      what = $sformatf("L-SIG %0d cycles after a failed SIG verdict word", offset);
      new_channel(600.0, 10.0);
      expect_pass();
      send_ltf(all);
      wait_fft_idle();
      wait_pass();
      read_all();
      wait_reads_done();
      random_words(words, 2);
      failed = words;
      failed[1][31] = 1'b1;
      set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
      short_tones = '{1, 2};
      send_symbol(4, short_tones);
      send_symbol(5, short_tones);
      wait_fft_idle();
      push_word(sig_header(0, 0, 1, 0), 1, 0);
      push_word(failed[0], 0, 0);
      wait_dec_idle();
      @(negedge clk_core);
      #(core_low_ns / 8.0);
      if (offset < 0) begin
        push_beat(2, 1, 1, 1, beat_data(1, REF_PLUS));
        @(negedge clk_core);
        #(core_low_ns / 8.0);
      end
      push_word(failed[1], 0, 1);
      if (offset >= 0) begin
        push_idle(offset);
        push_beat(2, 1, 1, 1, beat_data(1, REF_PLUS));
      end
      @(negedge clk_core);
      #(core_low_ns * 0.75);
      if (!dec_taken || fft_valid != (offset == 0))
        fail($sformatf("framing: %s, verdict word not taken in its cycle", what));
      push_idle(20);
      random_words(words, 2);
      set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
      short_tones = '{3, 4, 5};
      send_symbol(4, short_tones);
      send_symbol(5, short_tones);
      wait_fft_idle();
      if (count_inner != ((offset > 0) ? 0 : 2)) fail($sformatf("framing: %s, bench model count %0d", what, count_inner));
      expect_pass();
      push_field_words(sig_header(0, 0, 1, 0), words, 2);
      wait_dec_idle();
      wait_pass();
      read_all();
      wait_reads_done();
      expect_flags(ERR_HELD_DROPPED | ERR_DEC_CHECK, what);
      clear_flags();
    end
    program_weights(DEFAULT_WEIGHT[0], DEFAULT_WEIGHT[1], DEFAULT_WEIGHT[2]);
  endtask

  task automatic failed_checks_capture();
    int all [$];
    int words [8];
    int failed [8];
    int lsig_words [8];
    tones_range(all, 0, 895);
    for (int i = 0; i < 8; i++) lsig_words[i] = 0;

    // A held field whose bits failed is dropped by the next first symbol, and as a SIG pass
    // started it makes that L-SIG a new packet
    new_channel(600.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    random_words(words, 2);
    set_field(FIELD_SIG, sig_header(0, 0, 1, 0), words);
    send_symbol(4, all);
    send_symbol(5, all);
    wait_fft_idle();
    failed = words;
    failed[1][31] = 1'b1;
    push_field_words(sig_header(0, 0, 1, 0), failed, 2);
    expect_no_pass("held SIG field with a failed CRC");
    expect_pass();
    send_lsig(all, 24'h00F1A5, 1);
    wait_fft_idle();
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_HELD_DROPPED | ERR_DEC_CHECK, "failed SIG field dropped by L-SIG");
    clear_flags();

    // Bits that fail while the symbols arrive: the field completes and waits for valid bits
    lsig_words[0] = 32'h0000_3C96;
    failed = lsig_words;
    failed[0] = CHECK_FAILED | 32'h0000_C369;
    set_field(FIELD_LSIG, lsig_header(), lsig_words);
    send_symbol(2, all, 1);
    core_wait(200);
    push_field_words(lsig_header(), failed, 1);
    wait_dec_idle();
    if (capture_state != CAP_FIRST) fail("drops: L-SIG was not arriving when its bits failed");
    expect_flags(ERR_DEC_CHECK, "bits failed while L-SIG arrives");
    clear_flags();
    wait_fft_idle();
    push_field_words(lsig_header(), failed, 1);
    wait_dec_idle();
    if (capture_state != CAP_WAIT) fail("drops: the LSIG field was not waiting for RL-SIG when its bits failed");
    expect_flags(ERR_DEC_CHECK, "bits failed while RL-SIG is awaited");
    clear_flags();
    send_symbol(3, all, 1);
    core_wait(200);
    push_field_words(lsig_header(), failed, 1);
    wait_dec_idle();
    if (capture_state != CAP_SECOND) fail("drops: RL-SIG was not arriving when its bits failed");
    wait_fft_idle();
    expect_no_pass("LSIG completed after its bits failed");
    expect_flags(ERR_DEC_CHECK, "bits failed while RL-SIG arrives");
    clear_flags();
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "LSIG with valid bits after three failed");

    // Failed bits of a field whose second symbol never came: a new packet drops it silently
    send_symbol(2, all);
    wait_fft_idle();
    push_field_words(lsig_header(), failed, 1);
    wait_dec_idle();
    new_channel(590.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_DEC_CHECK, "failed LSIG field abandoned before RL-SIG");
    clear_flags();

    // Failed bits of a field whose RL-SIG is still arriving: a new packet drops it with SYMBOL_DROPPED
    send_symbol(2, all);
    wait_fft_idle();
    send_symbol(3, all, 1);
    core_wait(200);
    push_field_words(lsig_header(), failed, 1);
    wait_dec_idle();
    if (capture_state != CAP_SECOND) fail("drops: RL-SIG was not arriving when its bits failed");
    fft_queue.delete();
    new_channel(600.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(ERR_DEC_CHECK | ERR_SYMBOL_DROPPED, "failed LSIG field abandoned in RL-SIG");
    clear_flags();

    // A stored failed L-SIG counts as an LSIG pass started for first beats two or more cycles after
    // its verdict word, so an L-SIG there starts a new packet and one a cycle earlier does not
    for (int delay = 1; delay <= 2; delay++) begin
      string what;
      what = $sformatf("L-SIG %0d cycles after a failed verdict word", delay);
      if (delay > 1) begin
        expect_pass();
        send_ltf(all);
        wait_fft_idle();
        wait_pass();
        read_all();
      end
      lsig_words[0] = 32'h0000_5A00 + delay;
      send_lsig(all, lsig_words[0], 0, 0);
      wait_fft_idle();
      push_word(lsig_header(), 1, 0);
      wait_dec_idle();
      @(negedge clk_core);
      #(core_low_ns / 8.0);
      push_word(CHECK_FAILED | lsig_words[0], 0, 1);
      push_idle(delay);
      send_symbol(2, all);
      @(negedge clk_core);
      #(core_low_ns * 0.75);
      if (!dec_taken || fft_valid) fail($sformatf("drops: %s, verdict word not taken alone", what));
      wait_fft_idle();
      if (count_inner != ((delay == 1) ? 2 : 0)) fail($sformatf("drops: %s, bench model count %0d", what, count_inner));
      send_symbol(3, all);
      wait_fft_idle();
      expect_pass();
      push_field_words(lsig_header(), lsig_words, 1);
      wait_dec_idle();
      wait_pass();
      read_all();
      wait_reads_done();
      expect_flags(ERR_HELD_DROPPED | ERR_DEC_CHECK, what);
      clear_flags();
    end
  endtask

  // A verdict word offered in the cycle that a core reset arrives is not taken, and stays offered,
  // so the parser takes it after the reset as a word without a field. One taken in the cycle
  // before may or may not reach ERROR.
  task automatic verdict_at_core_reset();
    int all [$];
    int lsig_words [8];
    tones_range(all, 0, 895);
    for (int i = 0; i < 8; i++) lsig_words[i] = 0;
    new_channel(610.0, 10.0);
    for (int trial = 0; trial < 6; trial++) begin
      bit          offered_at_reset;
      string       what;
      logic [31:0] data;
      offered_at_reset = trial % 2 == 0;
      what = offered_at_reset ? "verdict word offered in the cycle of a core reset" :
                                "verdict word taken in the cycle before a core reset";
      expect_pass();
      send_ltf(all);
      wait_fft_idle();
      wait_pass();
      read_all();
      lsig_words[0] = 32'h0000_A000 + trial;
      send_lsig(all, lsig_words[0], 0, 0);
      wait_fft_idle();
      push_word(lsig_header(), 1, 0);
      wait_dec_idle();
      wait_reads_done();
      expect_flags(0, {what, ", before"});
      core_wait(3 * trial);
      @(negedge clk_core);
      #(core_low_ns / 8.0);
      push_word(CHECK_FAILED | lsig_words[0], 0, 1);
      if (!offered_at_reset) core_wait(1);
      assert_core_reset();
      core_wait(4);
      if (offered_at_reset && dec_queue.size() != 1) fail($sformatf("reset_core: %s was taken", what));
      if (!offered_at_reset && dec_queue.size() != 0) fail($sformatf("reset_core: %s was not taken", what));
      release_core_reset(0);
      wait_dec_idle();
      core_wait(120);
      expect_no_pass(what);
      read_sample();
      if (offered_at_reset) begin
        expect_flags(ERR_DEC_FRAMING, what);
        clear_flags();
      end else begin
        axi_read(ADDR_ERROR, data);
        $display("[%0t] note: %s, ERROR read 0x%0h", $time, what, data);
        expect_flags_around_reset(ERR_DEC_CHECK, 0, what);
      end
    end

    // The parser waits for a header and the next packet runs whole
    new_channel(620.0, 10.0);
    run_packet(all, sig_header(0, 0, 1, 0), 2, 1);
    expect_flags(0, "packet after the verdict words at core resets");
  endtask

  task automatic verdict_at_cfg_reset();
    int all [$];
    int lsig_words [8];
    int failed [8];
    tones_range(all, 0, 895);
    for (int i = 0; i < 8; i++) begin
      lsig_words[i] = 0;
      failed[i] = 0;
    end
    lsig_words[0] = 32'h0000_5E11;
    failed[0] = CHECK_FAILED | 32'h0000_A1EE;
    new_channel(600.0, 10.0);
    expect_pass();
    send_ltf(all);
    wait_fft_idle();
    wait_pass();
    read_all();
    send_lsig(all, lsig_words[0], 0, 0);
    wait_fft_idle();

    // A configuration reset clears DEC_CHECK, and one delivered long before does not come back
    push_field_words(lsig_header(), failed, 1);
    wait_dec_idle();
    expect_flags(ERR_DEC_CHECK, "failed field before a configuration reset");
    assert_cfg_reset();
    cfg_wait(6);
    release_cfg_reset();
    core_wait(120);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after a configuration reset long after DEC_CHECK");

    // One raised just before the reset may come back once, and not after a clear
    for (int offset = 0; offset < 40; offset += 8) begin
      logic [31:0] data;
      push_field_words(lsig_header(), failed, 1);
      wait_dec_idle();
      core_wait(offset);
      assert_cfg_reset();
      cfg_wait(2);
      release_cfg_reset();
      core_wait(120);
      axi_read(ADDR_ERROR, data);
      $display("[%0t] note: failed field %0d cycles before a configuration reset, ERROR read 0x%0h", $time, offset, data);
      expect_flags_around_reset(ERR_DEC_CHECK, 0,
                                $sformatf("failed field %0d cycles before a configuration reset", offset));
    end

    // The parser and the capture go on across a configuration reset
    push_word(lsig_header(), 1, 0);
    wait_dec_idle();
    assert_cfg_reset();
    push_word(failed[0], 0, 1);
    wait_dec_idle();
    if (rst_cfg_n) fail("reset_cfg: the verdict word was not taken during the configuration reset");
    cfg_wait(8);
    release_cfg_reset();
    expect_flags(ERR_DEC_CHECK, "verdict word taken during a configuration reset");
    clear_flags();
    expect_pass();
    push_field_words(lsig_header(), lsig_words, 1);
    wait_dec_idle();
    wait_pass();
    read_all();
    wait_reads_done();
    expect_flags(0, "LSIG field after the configuration resets");
    expect_status("after the failed fields and configuration resets");
  endtask

  // DEC_CHECK AGAINST ITS CLEAR
  // After a long configuration reset the crossing rounds keep one phase for a few hundred cycles,
  // so a verdict word taken at a fixed cycle after it reaches ERROR at a fixed edge. A clear swept
  // in steps of one core cycle lands on that edge, with a read of ERROR in its own cycle. An event
  // that read did not see arrived in or after the clear's cycle, so it must still be set.
  localparam int CLEAR_WORD = 40;
  localparam int CLEAR_FIRST = -6;
  localparam int CLEAR_LAST = 60;

  task automatic clear_sweep();
    int outcomes [4];
    for (int i = 0; i < 4; i++) outcomes[i] = 0;
    short_lsig();
    wait_fft_idle();
    for (int offset = CLEAR_FIRST; offset <= CLEAR_LAST; offset++) begin
      longint      mark;
      logic [31:0] during;
      logic [31:0] after;
      string       what;
      what = $sformatf("clear %0d cycles after the verdict word", offset);
      during = 0;
      after = 0;
      assert_cfg_reset();
      cfg_wait(16);
      release_cfg_reset();
      mark = core_cycle;
      fork
        begin
          while (core_cycle < mark + CLEAR_WORD - 2) @(negedge clk_core);
          #(core_low_ns / 8.0);
          push_word(lsig_header(), 1, 0);
          push_word(CHECK_FAILED, 0, 1);
        end
        begin
          while (core_cycle < mark + CLEAR_WORD + offset) @(negedge clk_core);
          fork
            axi_write(ADDR_ERROR, ERR_DEC_CHECK, 4'b0001);
            axi_read(ADDR_ERROR, during);
          join
        end
      join
      wait_dec_idle();
      core_wait(120);
      axi_read(ADDR_ERROR, after);
      outcomes[2 * during[4] + after[4]]++;
      if ((during & ~ERR_DEC_CHECK) != 0 || (after & ~ERR_DEC_CHECK) != 0)
        fail($sformatf("%s: ERROR read 0x%0h with the clear and 0x%0h after it", what, during, after));
      if (!during[4] && !after[4]) fail($sformatf("%s: DEC_CHECK lost to a clear in the cycle it arrived", what));
      if (offset <= 0 && (during[4] || !after[4]))
        fail($sformatf("%s: ERROR read 0x%0h with the clear and 0x%0h after it, expected 0 and 0x10", what, during,
                       after));
      if (offset >= 52 && (!during[4] || after[4]))
        fail($sformatf("%s: ERROR read 0x%0h with the clear and 0x%0h after it, expected 0x10 and 0", what, during,
                       after));
      model_flags = after;
    end
    $display("clear sweep: %0d clears before the event, %0d after it, %0d seen set and kept", outcomes[1], outcomes[2],
             outcomes[3]);
    if (outcomes[1] == 0 || outcomes[2] == 0) fail("axi: the clear sweep did not cross the arrival of DEC_CHECK");
    clear_flags();
  endtask

  // CASE REPLAY
  localparam int CASE_BEATS = 16384;
  localparam int CASE_WORDS = 512;
  localparam int CASE_PASSES = 8;
  logic [127:0] case_beats [CASE_BEATS];
  logic [47:0]  case_words [CASE_WORDS];
  logic [8:0]   case_steps [64];    // DEC_CHECK, pass kind, other flags
  logic [127:0] case_estimates [CASE_PASSES * TONES];
  logic [31:0]  case_noise [CASE_PASSES * SUMS];

  task automatic replay_case(input string name);
    int beat_index;
    int word_index;
    int pass_index;
    for (int i = 0; i < CASE_BEATS; i++) case_beats[i] = '1;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '1;
    for (int i = 0; i < 64; i++) case_steps[i] = '1;
    $readmemh({"tests/cases/", name, "_beats.hex"}, case_beats);
    $readmemh({"tests/cases/", name, "_words.hex"}, case_words);
    $readmemh({"tests/cases/", name, "_steps.hex"}, case_steps);
    $readmemh({"tests/cases/", name, "_estimates.hex"}, case_estimates);
    $readmemh({"tests/cases/", name, "_noise.hex"}, case_noise);
    if (case_steps[0][7:0] === 8'hFF || case_steps[0][7:0] === 8'hxx) begin
      fail($sformatf("vectors: case %s has no steps", name));
      return;
    end

    // Each case starts from a core reset with the default weights and a clear ERROR
    axi_write(ADDR_ERROR, ERR_ALL, 4'b0001);
    assert_core_reset();
    core_wait(4);
    release_core_reset(0);
    core_wait(80);
    observe = 1;
    beat_index = 0;
    word_index = 0;
    pass_index = 0;
    for (int step = 0; step < 64 && case_steps[step][7:0] != 8'hFF; step++) begin
      int kind;
      kind = case_steps[step][7:4];
      while (case_beats[beat_index] != '1 && case_beats[beat_index][127:120] == step) begin
        logic [127:0] entry;
        entry = case_beats[beat_index];
        push_beat(entry[111:108], entry[107:96], entry[119:116] != 0, entry[115:112] != 0, entry[95:0]);
        beat_index++;
      end
      wait_fft_idle();
      while (case_words[word_index] != '1 && case_words[word_index][47:40] == step) begin
        push_word(case_words[word_index][31:0], case_words[word_index][39:36] != 0, case_words[word_index][35:32] != 0);
        word_index++;
      end
      if (kind != 0) expect_pass();
      wait_dec_idle();
      if (kind != 0) begin
        wait_pass();
        if (published_field != kind) fail($sformatf("vectors %s step %0d: pass of field %0d, case expects %0d", name, step, published_field, kind));
        for (int i = 0; i < SUMS; i++)
          if (observed_noise[i] != case_noise[pass_index * SUMS + i])
            fail($sformatf("vectors %s pass %0d: noise %0d seen %0d, case file %0d", name, pass_index, i,
                           observed_noise[i], case_noise[pass_index * SUMS + i]));
        read_all();
        wait_reads_done();
        for (int t = 0; t < TONES; t++)
          if (observed_estimates[t] != case_estimates[pass_index * TONES + t])
            fail($sformatf("vectors %s pass %0d tone %0d: estimate 0x%032h, case file 0x%032h", name, pass_index, t,
                           observed_estimates[t], case_estimates[pass_index * TONES + t]));
        pass_index++;
      end else core_wait(200);
      expect_flags({case_steps[step][8], case_steps[step][3:0]}, $sformatf("vectors %s step %0d", name, step));
    end
    observe = 0;
    $display("vectors: case %s replayed, %0d passes", name, pass_index);
  endtask

  task automatic test_vectors();
    replay_case("packet320");
    replay_case("fullscale");

    // The framing case is not replayed, since bit 31 of its dirty L-SIG word is a failed check
    // under the decoder verdict. The verdict case plays the same sequence with that bit clear.
    replay_case("verdict");
  endtask

  // Each test runs in its own process once the setup is done
  string selected;
  bit    setup_done;

  initial begin
    setup_done = 0;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    selected = test_name;
    reset_both();
    read_config();
    if (!(selected inside {"workload", "reset_core", "reset_cfg", "narrow", "noise", "framing", "drops", "weights",
                           "read", "sparse", "axi", "vectors"}))
      fail($sformatf("unknown test %s", selected));
    setup_done = 1;
  end

  initial begin wait (setup_done); if (selected == "workload") begin test_workload(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "reset_core") begin test_reset_core(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "reset_cfg") begin test_reset_cfg(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "narrow") begin test_narrow(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "noise") begin test_noise(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "framing") begin test_framing(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "drops") begin test_drops(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "weights") begin test_weights(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "read") begin test_read(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "sparse") begin test_sparse(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "axi") begin test_axi(); finish_run(); end end
  initial begin wait (setup_done); if (selected == "vectors") begin test_vectors(); finish_run(); end end

endmodule
