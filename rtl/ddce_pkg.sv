// Shared codes and sizes of the channel estimate refiner.
package ddce_pkg;

  // FIELD KINDS
  localparam logic [1:0] FIELD_NONE = 2'd0;
  localparam logic [1:0] FIELD_LTF  = 2'd1;
  localparam logic [1:0] FIELD_LSIG = 2'd2;
  localparam logic [1:0] FIELD_SIG  = 2'd3;

  // REFERENCE CODES
  localparam logic [2:0] REF_NONE  = 3'd0;
  localparam logic [2:0] REF_PLUS  = 3'd1;  // +1
  localparam logic [2:0] REF_MINUS = 3'd2;  // -1
  localparam logic [2:0] REF_PLUS_J  = 3'd3;  // +j
  localparam logic [2:0] REF_MINUS_J = 3'd4;  // -j

  // SIZES
  localparam int CHAINS          = 4;
  localparam int TONES           = 896;
  localparam int TONES_PER_SUBCHANNEL = 56;
  localparam int ENTRIES         = CHAINS * TONES;
  localparam int BANK_WORDS      = TONES / 4;   // 224
  localparam int BUFFER_GROUPS   = TONES / 8;   // 112 words per symbol
  localparam int BUFFER_WORDS    = 2 * BUFFER_GROUPS;
  localparam int SAMPLE_BITS     = 12;
  localparam int SEGMENTS        = 4;
  localparam int SEGMENT_WORDS   = BANK_WORDS / SEGMENTS;   // 56 bank words per 80 MHz segment

  // ERROR FLAGS
  localparam int ERRORS                = 5;
  localparam int ERROR_HELD_DROPPED    = 0;
  localparam int ERROR_SYMBOL_DROPPED  = 1;
  localparam int ERROR_DEC_FRAMING     = 2;
  localparam int ERROR_DEC_KIND        = 3;
  localparam int ERROR_DEC_CHECK       = 4;

  // DEFAULT WEIGHTS
  localparam logic [15:0] WEIGHT_0_DEFAULT = 16'h8000;
  localparam logic [15:0] WEIGHT_2_DEFAULT = 16'h4000;
  localparam logic [15:0] WEIGHT_4_DEFAULT = 16'h2AAB;

  // STATUS COPY
  // Layout of the core state carried to the register side. DEC_CHECK was
  // added above the released layout, so the other bits keep their places.
  localparam int STATUS_BITS = 41;   // field 2, running 1, weights valid 1, errors 4, latency 16, issue cycles 16, DEC_CHECK 1
  localparam int STATUS_DEC_CHECK = 40;

  // TONE POSITIONS
  // Position p of a subchannel is subcarrier p - 28 below the centre and
  // p - 27 above it.
  function automatic int subcarrier(input int position);
    return (position < 28) ? position - 28 : position - 27;
  endfunction

  function automatic bit is_pilot(input int position);
    int k;
    k = subcarrier(position);
    return (k == -21) || (k == -7) || (k == 7) || (k == 21);
  endfunction

  function automatic bit is_edge(input int position);
    int k;
    k = subcarrier(position);
    return (k <= -27) || (k >= 27);
  endfunction

  // Data subcarrier index of a position, or -1 where it carries no data bit.
  function automatic int data_index(input int position, input bit tones52);
    int index;
    index = -1;
    if (!is_pilot(position) && (tones52 || !is_edge(position))) begin
      index = 0;
      for (int other = 0; other < position; other++) begin
        if (!is_pilot(other) && (tones52 || !is_edge(other))) begin
          index++;
        end
      end
    end
    return index;
  endfunction

  // Coded bit of a block that lands on a position of a symbol, or -1.
  // Inverts i = N_ROW * (m mod N_COL) + m / N_COL.
  function automatic int coded_index(input int symbol, input int position, input bit tones52);
    int index;
    int rows;
    int columns;
    int block;
    rows    = tones52 ? 4 : 3;
    columns = tones52 ? 13 : 16;
    block   = tones52 ? 52 : 48;
    index   = data_index(position, tones52);
    if (index >= 0) begin
      index = symbol * block + (index % rows) * columns + index / rows;
    end
    return index;
  endfunction

endpackage
