// Symbol capture: field state, word assembly for four chains and symbol buffer writes.
module capture_unit
  import ddce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // FFT input
  input  logic                 fft_valid,
  input  logic                 fft_first,
  input  logic                 fft_last,
  input  logic [2:0]           fft_symbol,
  input  logic [9:0]           fft_tone,
  input  logic [95:0]          fft_data,

  // Pass
  input  logic                 pass_start,
  input  logic                 pass_active,

  // Symbol buffer
  output logic                 capture_write,
  output logic [7:0]           capture_address,
  output logic [3:0][255:0]    capture_data,
  output logic [BUFFER_WORDS-1:0] word_present,

  // Field state
  output logic                 field_held,
  output logic [1:0]           held_kind,
  output logic [1:0]           capture_kind,
  output logic                 field_start,
  output logic                 field_closed,
  output logic                 first_symbol,   // first-symbol start beat, taken or dropped
  output logic [1:0]           first_kind,
  output logic                 held_dropped,
  output logic                 symbol_dropped
);

  // PORT REGISTERS
  logic        port_valid;
  logic        port_first;
  logic        port_last;
  logic [2:0]  port_symbol;
  logic [9:0]  port_tone;
  logic [95:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_first  <= fft_first;
    port_last   <= fft_last;
    port_symbol <= fft_symbol;
    port_tone   <= fft_tone;
    port_data   <= fft_data;
  end

  // FIELD AND SYMBOL STATE
  logic [1:0] field_kind;       // field being received or held
  logic       first_done;       // first symbol complete
  logic       second_seen;      // second symbol opened
  logic       field_done;       // second symbol complete
  logic       consumed;         // the held field's pass has started
  logic       symbol_open;
  logic       open_second;
  logic       tone_taken;
  logic [9:0] last_tone;
  logic       discarding;       // stray beats of this symbol already flagged
  logic [7:0] current_word;     // buffer word of the last beat taken
  logic       current_dirty;    // that word has not been scheduled for writing

  // BEAT DECISION
  logic       pass_busy;
  logic       beat;
  logic [1:0] beat_kind;
  logic       beat_second;
  logic       active_field;
  logic       start_first;
  logic       start_second;
  logic       accept_first;
  logic       accept_second;
  logic       reject_symbol;
  logic       continuing;
  logic       stray;
  logic       in_symbol;
  logic       tone_in_range;
  logic       tone_increasing;
  logic       take;
  logic       bad_tone;
  logic       close;
  logic       closing_second;
  logic       target_second;
  logic [7:0] beat_word;
  logic       same_word;
  logic       write_before;
  logic       new_word;
  logic       flush;
  logic       abandon_error;
  logic       held_drop_event;
  logic       symbol_drop_event;

  assign pass_busy    = pass_start | pass_active;
  assign beat         = port_valid & (port_symbol[2:1] != 2'b11);
  assign beat_kind    = port_symbol[2:1] + 2'd1;
  assign beat_second  = port_symbol[0];
  assign active_field = (field_kind != FIELD_NONE) & ~consumed;

  assign start_first   = beat & port_first & ~beat_second;
  assign start_second  = beat & port_first & beat_second;
  assign accept_first  = start_first & ~pass_busy;
  assign accept_second = start_second & ~pass_busy & active_field & (field_kind == beat_kind) & first_done & ~second_seen;
  assign reject_symbol = (start_first & pass_busy) | (start_second & ~accept_second);
  assign continuing    = beat & ~port_first & symbol_open;
  assign stray         = beat & ~port_first & ~symbol_open;
  assign in_symbol     = accept_first | accept_second | continuing;

  assign tone_in_range   = port_tone <= 10'(TONES - 1);
  assign tone_increasing = ~(continuing & tone_taken) | (port_tone > last_tone);
  assign take            = in_symbol & tone_in_range & tone_increasing;
  assign bad_tone        = in_symbol & ~take;
  assign close           = in_symbol & port_last;
  assign target_second   = continuing ? open_second : beat_second;
  assign closing_second  = close & target_second;

  assign beat_word    = target_second ? 8'(BUFFER_GROUPS) + {1'b0, port_tone[9:3]} : {1'b0, port_tone[9:3]};
  assign same_word    = continuing & current_dirty & (beat_word == current_word);
  assign write_before = take & continuing & current_dirty & ~same_word;
  assign new_word     = ~same_word;
  assign flush        = close & (take | (continuing & current_dirty));

  // A field abandoned with its first symbol complete and nothing of the
  // second is a legacy packet without RL-SIG and is dropped silently.
  assign abandon_error     = accept_first & active_field & ~field_done & ~(first_done & ~second_seen);
  assign held_drop_event   = accept_first & active_field & field_done;
  assign symbol_drop_event = reject_symbol | abandon_error | bad_tone | (stray & ~discarding);

  // NEXT STATE
  logic [1:0] field_kind_next;
  logic       first_done_next;
  logic       second_seen_next;
  logic       field_done_next;
  logic       consumed_next;
  logic       symbol_open_next;
  logic       open_second_next;
  logic       tone_taken_next;
  logic       discarding_next;

  always_comb begin
    field_kind_next  = field_kind;
    first_done_next  = first_done;
    second_seen_next = second_seen;
    field_done_next  = field_done;
    consumed_next    = consumed | pass_start;
    symbol_open_next = symbol_open;
    open_second_next = open_second;
    tone_taken_next  = tone_taken;
    discarding_next  = discarding;

    if (accept_first) begin
      field_kind_next  = beat_kind;
      first_done_next  = close;
      second_seen_next = 1'b0;
      field_done_next  = 1'b0;
      consumed_next    = 1'b0;
      symbol_open_next = ~close;
      open_second_next = 1'b0;
      tone_taken_next  = take;
      discarding_next  = 1'b0;
    end else if (accept_second) begin
      second_seen_next = 1'b1;
      field_done_next  = close;
      symbol_open_next = ~close;
      open_second_next = 1'b1;
      tone_taken_next  = take;
      discarding_next  = 1'b0;
    end else if (reject_symbol) begin
      symbol_open_next = 1'b0;
      discarding_next  = ~port_last;
      if (start_second & active_field & ~field_done) begin
        field_kind_next = FIELD_NONE;
        first_done_next = 1'b0;
      end
    end else if (continuing) begin
      tone_taken_next  = tone_taken | take;
      symbol_open_next = ~close;
      if (close & open_second) begin
        field_done_next = 1'b1;
      end
      if (close & ~open_second) begin
        first_done_next = 1'b1;
      end
    end else if (stray) begin
      discarding_next = ~port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_kind    <= FIELD_NONE;
      first_done    <= 1'b0;
      second_seen   <= 1'b0;
      field_done    <= 1'b0;
      consumed      <= 1'b0;
      symbol_open   <= 1'b0;
      open_second   <= 1'b0;
      tone_taken    <= 1'b0;
      last_tone     <= '0;
      discarding    <= 1'b0;
      current_word  <= '0;
      current_dirty <= 1'b0;
    end else begin
      field_kind    <= field_kind_next;
      first_done    <= first_done_next;
      second_seen   <= second_seen_next;
      field_done    <= field_done_next;
      consumed      <= consumed_next;
      symbol_open   <= symbol_open_next;
      open_second   <= open_second_next;
      tone_taken    <= tone_taken_next;
      discarding    <= discarding_next;
      current_dirty <= symbol_open_next & (take | (current_dirty & ~accept_first & ~accept_second));
      if (take) begin
        last_tone    <= port_tone;
        current_word <= beat_word;
      end
    end
  end

  // DECISION REGISTERS
  logic        decided_take;
  logic        decided_new_word;
  logic [2:0]  decided_slot;
  logic [7:0]  decided_word;
  logic [95:0] decided_data;
  logic        decided_write;
  logic        decided_flush;
  logic        decided_field_start;
  logic        decided_close_second;
  logic        flush_write;
  logic        held_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_take         <= 1'b0;
      decided_write        <= 1'b0;
      decided_flush        <= 1'b0;
      decided_field_start  <= 1'b0;
      decided_close_second <= 1'b0;
      flush_write          <= 1'b0;
      held_pending         <= 1'b0;
      held_dropped         <= 1'b0;
      symbol_dropped       <= 1'b0;
    end else begin
      decided_take         <= take;
      decided_write        <= write_before;
      decided_flush        <= flush;
      decided_field_start  <= accept_first;
      decided_close_second <= closing_second;
      flush_write          <= decided_flush;
      held_pending         <= decided_close_second & ~accept_first;
      held_dropped         <= held_drop_event;
      symbol_dropped       <= symbol_drop_event;
    end
  end

  always_ff @(posedge clk) begin
    decided_new_word <= new_word;
    decided_slot     <= port_tone[2:0];
    decided_word     <= beat_word;
    decided_data     <= port_data;
  end

  // Set the held flag only after the last word's write, and let a field
  // restarted in the meantime cancel it. A first symbol in the cycle that
  // loads the pending flag cancels it too, since the close it carries is
  // the dropped field's.
  always_ff @(posedge clk) begin
    if (rst) begin
      field_held <= 1'b0;
    end else begin
      field_held <= (field_held | held_pending) & field_done_next & ~consumed_next;
    end
  end

  // WORD ASSEMBLY
  logic             assembly_clk;
  logic [7:0][95:0] assembly_data;
  logic [7:0]       assembly_word;

  clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (decided_take),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (assembly_clk)
  );

  // Tones of a new word that have not arrived are cleared to zero.
  always_ff @(posedge assembly_clk) begin
    assembly_word <= decided_word;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot == int'(decided_slot)) begin
        assembly_data[slot] <= decided_data;
      end else if (decided_new_word) begin
        assembly_data[slot] <= '0;
      end
    end
  end

  // BUFFER WRITE
  assign capture_write   = decided_write | flush_write;
  assign capture_address = assembly_word;

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int slot = 0; slot < 8; slot++) begin
        capture_data[chain][32*slot +: 16]      = 16'(signed'(assembly_data[slot][24*chain +: SAMPLE_BITS]));
        capture_data[chain][32*slot + 16 +: 16] = 16'(signed'(assembly_data[slot][24*chain + SAMPLE_BITS +: SAMPLE_BITS]));
      end
    end
  end

  // PRESENT FLAGS
  // A flush of the previous field can coincide with the first beat of a new
  // one; the clear wins so that the old word does not read as present.
  always_ff @(posedge clk) begin
    if (rst | decided_field_start) begin
      word_present <= '0;
    end else if (capture_write) begin
      word_present[assembly_word] <= 1'b1;
    end
  end

  // FIELD OUTPUTS
  assign held_kind    = field_kind;
  assign capture_kind = active_field ? field_kind : FIELD_NONE;
  assign field_start  = decided_field_start;
  assign field_closed = decided_close_second;
  assign first_symbol = start_first;
  assign first_kind   = beat_kind;

endmodule
