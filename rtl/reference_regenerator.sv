// Decoded-bit parser, re-encoder, reference table and reference lookup by bank word.
module reference_regenerator
  import ddce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Decoded bits
  input  logic                  dec_valid,
  input  logic                  dec_first,
  input  logic                  dec_last,
  input  logic [31:0]           dec_data,
  output logic                  dec_ready,

  // Pass and capture
  input  logic                  pass_start,
  input  logic                  pass_active,
  input  logic [1:0]            pass_kind,
  input  logic [1:0]            capture_kind,
  input  logic                  first_symbol,
  input  logic                  field_start,

  // Reference lookup
  input  logic                  ref_fetch,
  input  logic [7:0]            ref_word,
  output logic [3:0][1:0][2:0]  ref_code,
  output logic [3:0]            ref_edge,

  // Field state and events
  output logic                  bits_complete,
  output logic [1:0]            bits_kind,
  output logic                  sig_tones52,
  output logic                  bits_last,
  output logic                  bits_failed,
  output logic                  dec_framing,
  output logic                  dec_kind,
  output logic                  dec_check
);

  // INPUT REGISTER
  // Ready is low from the cycle a pass starts, so a word taken just before
  // waits here until the pass ends and no word arrives behind it.
  logic        pass_busy;
  logic        accept;
  logic        parse_word;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_data;

  assign pass_busy  = pass_start | pass_active;
  assign dec_ready  = ~rst & ~pass_busy;
  assign accept     = dec_valid & dec_ready;
  assign parse_word = word_valid & ~pass_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (~pass_busy) begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_first <= dec_first;
      word_last  <= dec_last;
      word_data  <= dec_data;
    end
  end

  // PARSER
  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_OPEN,
    PARSE_SKIP
  } parse_state_t;

  parse_state_t state;
  parse_state_t state_next;
  logic         kept;                // the open field is stored
  logic         kept_now;
  logic [1:0]   header_kind;
  logic [1:0]   header_modulation;   // bit 0 first symbol, bit 1 second, QBPSK when set
  logic         header_tones52;
  logic         header_per_segment;
  logic [3:0]   word_count;
  logic [5:0]   history;

  logic       header;
  logic       malformed;
  logic       kind_mismatch;
  logic       accept_header;
  logic       data_word;
  logic       open_word;
  logic [3:0] word_limit;
  logic       over_limit;
  logic       count_word;
  logic       write_word;
  logic [3:0] count_next;
  logic       count_allowed;
  logic       field_ends;
  logic       check_failed;
  logic       field_valid;
  logic       framing_event;
  logic       kind_event;
  logic       check_event;
  logic       stored_failed;
  logic       word_index;
  logic [1:0] word_segment;
  logic       segment_done;

  // Once a first symbol has started, the open field belongs to the
  // capture's previous field. It is still parsed and counted but no longer
  // stored. A word parsed in the cycle of a first symbol belongs to the old
  // field, so a header then opens without a kind check and a last word
  // neither stores its field nor counts a failed check for the packet rule.
  // Words are parsed only outside a pass, where every first-symbol beat
  // starts a field.
  assign kept_now = kept & ~first_symbol;

  assign header        = parse_word & word_first;
  assign malformed     = (word_data[31:6] != '0) | ~word_data[1] | ((word_data[1:0] == FIELD_LSIG) & (word_data[5:2] != '0));
  assign kind_mismatch = (word_data[1:0] != capture_kind) & ~first_symbol;
  assign accept_header = header & ~malformed & ~kind_mismatch;

  assign data_word     = parse_word & ~word_first;
  assign open_word     = data_word & (state == PARSE_OPEN);
  assign word_limit    = (header_kind == FIELD_LSIG) ? 4'd1 : (header_per_segment ? 4'd8 : 4'd2);
  assign over_limit    = word_count == word_limit;
  assign count_word    = open_word & ~over_limit;
  assign write_word    = count_word & kept_now;
  assign count_next    = word_count + 4'd1;
  assign count_allowed = (header_kind == FIELD_LSIG) | (header_per_segment ? ~count_next[0] : (count_next == 4'd2));
  assign field_ends    = count_word & word_last & count_allowed;
  assign check_failed  = word_data[31];   // decoder's verdict on the last word
  assign field_valid   = field_ends & kept_now & ~check_failed;
  assign check_event   = field_ends & check_failed;
  assign stored_failed = field_ends & kept_now & check_failed;
  assign word_index    = word_count[0];
  assign word_segment  = header_per_segment ? word_count[2:1] : 2'd0;
  assign segment_done  = (header_kind == FIELD_LSIG) | word_index;

  always_comb begin
    framing_event = 1'b0;
    kind_event    = 1'b0;
    state_next    = state;
    if (header) begin
      framing_event = malformed | (state != PARSE_IDLE) | (accept_header & word_last);
      kind_event    = ~malformed & kind_mismatch;
      if (word_last) begin
        state_next = PARSE_IDLE;
      end else if (accept_header) begin
        state_next = PARSE_OPEN;
      end else begin
        state_next = PARSE_SKIP;
      end
    end else if (data_word) begin
      case (state)
        PARSE_IDLE: begin
          framing_event = 1'b1;
        end
        PARSE_SKIP: begin
          if (word_last) begin
            state_next = PARSE_IDLE;
          end
        end
        default: begin
          framing_event = over_limit | (word_last & ~count_allowed);
          if (word_last) begin
            state_next = PARSE_IDLE;
          end else if (over_limit) begin
            state_next = PARSE_SKIP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= PARSE_IDLE;
      kept        <= 1'b0;
      word_count  <= '0;
      dec_framing <= 1'b0;
      dec_kind    <= 1'b0;
      dec_check   <= 1'b0;
      bits_last   <= 1'b0;
      bits_failed <= 1'b0;
    end else begin
      state       <= state_next;
      kept        <= (accept_header & ~first_symbol) | kept_now;
      dec_framing <= framing_event;
      dec_kind    <= kind_event;
      dec_check   <= check_event;
      bits_last   <= field_valid;
      bits_failed <= stored_failed;
      if (accept_header) begin
        word_count <= '0;
      end else if (count_word) begin
        word_count <= count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_kind        <= FIELD_NONE;
      header_modulation  <= '0;
      header_tones52     <= 1'b0;
      header_per_segment <= 1'b0;
    end else if (accept_header) begin
      header_kind        <= word_data[1:0];
      header_modulation  <= word_data[3:2];
      header_tones52     <= word_data[4];
      header_per_segment <= word_data[5];
    end
  end

  always_ff @(posedge clk) begin
    if (count_word) begin
      history <= word_data[31:26];
    end
  end

  // ENCODER
  logic [63:0] coded;
  logic        encoded_valid;
  logic [63:0] encoded_bits;
  logic [1:0]  encoded_segment;
  logic        encoded_index;
  logic        encoded_tones52;
  logic        encoded_segment_done;
  logic        encoded_complete;

  convolutional_encoder u_encoder (
    .data    (word_data),
    .history (word_index ? history : 6'd0),
    .coded   (coded)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      encoded_valid <= 1'b0;
    end else begin
      encoded_valid <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    encoded_bits         <= coded;
    encoded_segment      <= word_segment;
    encoded_index        <= word_index;
    encoded_tones52      <= header_tones52;
    encoded_segment_done <= segment_done;
    encoded_complete     <= field_valid;
  end

  // REFERENCE TABLE
  logic [1:0][55:0]                  interleaved_bits;
  logic [1:0][55:0]                  interleaved_mask;
  logic                              table_write;
  logic                              table_clk;
  logic [SEGMENTS-1:0][1:0][55:0]    table_bits;
  logic [SEGMENTS-1:0]               segment_valid;
  logic                              clear_bits;

  reference_interleaver u_interleaver (
    .tones52     (encoded_tones52),
    .word_index  (encoded_index),
    .coded       (encoded_bits),
    .symbol_bits (interleaved_bits),
    .symbol_mask (interleaved_mask)
  );

  assign table_write = encoded_valid;
  assign clear_bits  = field_start | accept_header;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_write),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int symbol = 0; symbol < 2; symbol++) begin
        if (segment == int'(encoded_segment)) begin
          table_bits[segment][symbol] <= (table_bits[segment][symbol] & ~interleaved_mask[symbol]) | (interleaved_bits[symbol] & interleaved_mask[symbol]);
        end
      end
    end
  end

  // A new header or field clears the flags after any write still in flight.
  always_ff @(posedge clk) begin
    if (rst | clear_bits) begin
      bits_complete <= 1'b0;
      segment_valid <= '0;
    end else if (table_write) begin
      bits_complete <= encoded_complete;
      if (encoded_segment_done) begin
        segment_valid[encoded_segment] <= 1'b1;
      end
    end
  end

  assign bits_kind   = header_kind;
  assign sig_tones52 = header_tones52;

  // POSITION CONSTANTS
  localparam int POSITIONS = TONES_PER_SUBCHANNEL;

  // L-LTF signs, a set bit for -1. Bit n of the lower half is subcarrier
  // n - 26, bit n of the upper half subcarrier n + 1.
  localparam logic [25:0] LTF_LOWER_NEGATIVE = 26'b00_0010_1001_1000_0001_0100_1100;
  localparam logic [25:0] LTF_UPPER_NEGATIVE = 26'b00_0010_1011_0011_1110_1010_0110;

  function automatic bit ltf_negative(input int k);
    bit negative;
    negative = 1'b0;
    if (k >= -26 && k <= -1) begin
      negative = LTF_LOWER_NEGATIVE[k + 26];
    end
    if (k >= 1 && k <= 26) begin
      negative = LTF_UPPER_NEGATIVE[k - 1];
    end
    return negative;
  endfunction

  function automatic logic [POSITIONS-1:0] position_set(input int set);
    logic [POSITIONS-1:0] result;
    for (int position = 0; position < POSITIONS; position++) begin
      case (set)
        0:       result[position] = is_pilot(position);
        1:       result[position] = subcarrier(position) == 21;
        2:       result[position] = is_edge(position);
        3:       result[position] = is_edge(position) && (subcarrier(position) != 28);
        4:       result[position] = data_index(position, 1'b0) >= 0;
        5:       result[position] = data_index(position, 1'b1) >= 0;
        default: result[position] = ltf_negative(subcarrier(position));
      endcase
    end
    return result;
  endfunction

  localparam logic [POSITIONS-1:0] PILOT          = position_set(0);
  localparam logic [POSITIONS-1:0] PILOT_NEGATIVE = position_set(1);
  localparam logic [POSITIONS-1:0] EDGE           = position_set(2);
  localparam logic [POSITIONS-1:0] EDGE_NEGATIVE  = position_set(3);
  localparam logic [POSITIONS-1:0] DATA_48        = position_set(4);
  localparam logic [POSITIONS-1:0] DATA_52        = position_set(5);
  localparam logic [POSITIONS-1:0] LTF_NEGATIVE   = position_set(6);

  // LOOKUP
  logic [3:0] row;                 // bank word within its subchannel
  logic [1:0] lookup_segment;
  logic [1:0] table_segment;
  logic       segment_usable;

  assign row            = 4'(ref_word % 8'd14);
  assign lookup_segment = 2'(ref_word / 8'(SEGMENT_WORDS));
  assign table_segment  = (pass_kind == FIELD_SIG && header_per_segment) ? lookup_segment : 2'd0;
  assign segment_usable = header_per_segment ? segment_valid[lookup_segment] : segment_valid[0];

  logic [3:0][1:0][2:0] code_next;
  logic [3:0]           edge_next;

  always_comb begin
    for (int tone = 0; tone < 4; tone++) begin
      logic [5:0] position;
      logic pilot;
      logic pilot_negative;
      logic edge_tone;
      logic edge_negative;
      logic data_tone;
      logic ltf_sign;
      position       = 6'(4 * int'(row) + tone);
      pilot          = PILOT[position];
      pilot_negative = PILOT_NEGATIVE[position];
      edge_tone      = EDGE[position];
      edge_negative  = EDGE_NEGATIVE[position];
      ltf_sign       = LTF_NEGATIVE[position];
      data_tone      = header_tones52 ? DATA_52[position] : DATA_48[position];
      edge_next[tone] = edge_tone;

      for (int symbol = 0; symbol < 2; symbol++) begin
        logic coded_bit;
        code_next[tone][symbol] = REF_NONE;
        case (pass_kind)
          FIELD_LTF: begin
            if (!edge_tone) begin
              code_next[tone][symbol] = ltf_sign ? REF_MINUS : REF_PLUS;
            end
          end
          FIELD_LSIG: begin
            coded_bit = table_bits[0][0][position];
            if (pilot) begin
              code_next[tone][symbol] = pilot_negative ? REF_MINUS : REF_PLUS;
            end else if (edge_tone) begin
              code_next[tone][symbol] = edge_negative ? REF_MINUS : REF_PLUS;
            end else begin
              code_next[tone][symbol] = coded_bit ? REF_PLUS : REF_MINUS;
            end
          end
          FIELD_SIG: begin
            coded_bit = table_bits[table_segment][symbol][position];
            if (segment_usable && pilot) begin
              code_next[tone][symbol] = pilot_negative ? REF_MINUS : REF_PLUS;
            end else if (segment_usable && data_tone && header_modulation[symbol]) begin
              code_next[tone][symbol] = coded_bit ? REF_PLUS_J : REF_MINUS_J;
            end else if (segment_usable && data_tone) begin
              code_next[tone][symbol] = coded_bit ? REF_PLUS : REF_MINUS;
            end
          end
          default: begin
            code_next[tone][symbol] = REF_NONE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_fetch) begin
      ref_code <= code_next;
      ref_edge <= edge_next;
    end
  end

endmodule
