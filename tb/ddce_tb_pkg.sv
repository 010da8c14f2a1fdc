`timescale 1ns/1ps

package ddce_tb_pkg;

  // SIZES
  localparam int TONES = 896;
  localparam int CHAINS = 4;
  localparam int SUBCHANNELS = 16;
  localparam int ENTRIES = 3584;
  localparam int SUMS = 64;
  localparam int WEIGHTS = 3;

  // FIELD KINDS
  localparam int FIELD_NONE = 0;
  localparam int FIELD_LTF = 1;
  localparam int FIELD_LSIG = 2;
  localparam int FIELD_SIG = 3;

  // REFERENCES
  localparam int REF_NONE = 0;
  localparam int REF_PLUS = 1;
  localparam int REF_MINUS = 2;
  localparam int REF_PLUS_J = 3;
  localparam int REF_MINUS_J = 4;

  // ERROR FLAGS
  localparam int ERR_HELD_DROPPED = 1;
  localparam int ERR_SYMBOL_DROPPED = 2;
  localparam int ERR_DEC_FRAMING = 4;
  localparam int ERR_DEC_KIND = 8;
  localparam int ERR_DEC_CHECK = 16;
  localparam int ERR_ALL = 31;

  // Bit 31 of a field's last data word: the decoder's check failed
  localparam logic [31:0] CHECK_FAILED = 32'h8000_0000;

  // REGISTERS
  localparam logic [11:0] ADDR_WEIGHT_0 = 12'h000;
  localparam logic [11:0] ADDR_WEIGHT_2 = 12'h004;
  localparam logic [11:0] ADDR_WEIGHT_4 = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ERROR = 12'h014;
  localparam logic [11:0] ADDR_LATENCY = 12'h018;
  localparam logic [11:0] ADDR_CONFIG = 12'h01C;

  localparam int DEFAULT_WEIGHT [WEIGHTS] = '{32'h8000, 32'h4000, 32'h2AAB};

  // RESPONSES
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Only the aligned address of a register answers OKAY
  function automatic logic [1:0] response_for(input logic [11:0] address);
    case (address)
      ADDR_WEIGHT_0, ADDR_WEIGHT_2, ADDR_WEIGHT_4, ADDR_STATUS, ADDR_ERROR, ADDR_LATENCY, ADDR_CONFIG: return OKAY;
      default: return SLVERR;
    endcase
  endfunction

  typedef logic [103:0] coded_t [4];

  // Header of a decoded field: kind, modulations, data tones, segment mode
  typedef struct packed {
    logic       per_segment;
    logic       tones52;
    logic       qbpsk1;
    logic       qbpsk0;
    logic [1:0] kind;
  } header_t;

  // TONE GEOMETRY
  function automatic int subcarrier(input int tone);
    int position;
    position = tone % 56;
    return (position < 28) ? position - 28 : position - 27;
  endfunction

  function automatic bit is_edge(input int k);
    return (k == 27) || (k == -27) || (k == 28) || (k == -28);
  endfunction

  function automatic int ltf_value(input int k);
    int lower [26] = '{1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1};
    int upper [26] = '{1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1, 1, -1, 1, -1, 1, 1, 1, 1};
    if (k >= -26 && k <= -1) return lower[k + 26];
    if (k >= 1 && k <= 26) return upper[k - 1];
    return 0;
  endfunction

  function automatic int pilot_value(input int k);
    case (k)
      -21, -7, 7: return 1;
      21: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int lsig_edge_value(input int k);
    case (k)
      -28, -27, 27: return -1;
      28: return 1;
      default: return 0;
    endcase
  endfunction

  // Index of data subcarrier k among the 48 or 52, or -1
  function automatic int data_index(input int k, input bit tones52);
    int index;
    index = -1;
    if (k == 0 || k == 7 || k == -7 || k == 21 || k == -21) return -1;
    if (!tones52 && (k > 26 || k < -26)) return -1;
    if (k > 28 || k < -28) return -1;
    index = 0;
    for (int j = (tones52 ? -28 : -26); j < k; j++)
      if (j != 0 && j != 7 && j != -7 && j != 21 && j != -21) index++;
    return index;
  endfunction

  function automatic int sign_code(input int value);
    return (value > 0) ? REF_PLUS : REF_MINUS;
  endfunction

  // ENCODER AND INTERLEAVER
  // Rate 1/2, K = 7, generators 133 and 171, from the zero state
  function automatic logic [103:0] encode(input logic [51:0] bits, input int count);
    logic [6:0]   history;
    logic [103:0] coded;
    coded = '0;
    history = '0;
    for (int n = 0; n < count; n++) begin
      history = {history[5:0], bits[n]};
      coded[2 * n] = history[0] ^ history[2] ^ history[3] ^ history[5] ^ history[6];
      coded[2 * n + 1] = history[0] ^ history[1] ^ history[2] ^ history[3] ^ history[6];
    end
    return coded;
  endfunction

  function automatic int interleave(input int m, input bit tones52);
    int columns;
    int rows;
    columns = tones52 ? 13 : 16;
    rows = tones52 ? 4 : 3;
    return rows * (m % columns) + m / columns;
  endfunction

  // Coded bit of a symbol that lands on data subcarrier index
  function automatic int deinterleave(input int index, input bit tones52);
    int count;
    count = tones52 ? 52 : 48;
    for (int m = 0; m < count; m++)
      if (interleave(m, tones52) == index) return m;
    return -1;
  endfunction

  function automatic int map_bit(input bit value, input bit qbpsk);
    if (qbpsk) return value ? REF_PLUS_J : REF_MINUS_J;
    return value ? REF_PLUS : REF_MINUS;
  endfunction

  // COMPLEX HELPERS
  // Multiply (i, q) by the conjugate of a reference
  function automatic void strip(input int i, input int q, input int code, output int out_i, output int out_q);
    case (code)
      REF_PLUS: begin out_i = i; out_q = q; end
      REF_MINUS: begin out_i = -i; out_q = -q; end
      REF_PLUS_J: begin out_i = q; out_q = -i; end
      REF_MINUS_J: begin out_i = -q; out_q = i; end
      default: begin out_i = 0; out_q = 0; end
    endcase
  endfunction

  // Multiply a real pair by a reference, for building test symbols
  function automatic void apply_reference(input real i, input real q, input int code, output real out_i, output real out_q);
    case (code)
      REF_PLUS: begin out_i = i; out_q = q; end
      REF_MINUS: begin out_i = -i; out_q = -q; end
      REF_PLUS_J: begin out_i = -q; out_q = i; end
      REF_MINUS_J: begin out_i = q; out_q = -i; end
      default: begin out_i = i; out_q = q; end
    endcase
  endfunction

  // UPDATE ARITHMETIC
  function automatic int saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int update(input int estimate, input int observation, input int weight);
    longint delta;
    longint product;
    delta = 8 * longint'(observation) - 2 * longint'(estimate);
    product = longint'(weight) * delta + 64'sd32768;
    return saturate16(longint'(estimate) + (product >>> 16));
  endfunction

  function automatic int clip12(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 2047) return 2047;
    if (rounded < -2048) return -2048;
    return rounded;
  endfunction

  function automatic int sign_extend16(input logic [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int sign_extend12(input logic [11:0] value);
    return int'(signed'(value));
  endfunction

  // Weight register index for a class count, which holds at 4
  function automatic int weight_index(input int count);
    return count / 2;
  endfunction

endpackage
