// Symbol buffer of one receive chain, eight tones of one symbol a word.
module symbol_buffer_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clock;

  // The macro has no reset, so the gate needs no reset term.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .rst       (1'b0),
    .gated_clk (macro_clock)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
