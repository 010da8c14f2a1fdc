// Per-cycle record of the macro enables and the port traffic of eyre_ddce.
module macro_activity_probe (
  input logic clk_core,
  input logic rst_core_n,
  input logic fft_valid,
  input logic dec_valid,
  input logic dec_ready,
  input logic est_req_valid,
  input logic est_rsp_valid,
  input logic noise_valid,
  input logic axi_arvalid,
  input logic axi_awvalid
);

  logic [3:0] buffer_enable;
  logic [3:0] buffer_write;
  logic [7:0] bank_enable;
  logic [7:0] bank_write;

  // MACRO PINS
  for (genvar chain = 0; chain < 4; chain++) begin : g_chain_probe
    assign buffer_enable[chain] = g_chain[chain].u_chain_port.u_buffer.enable;
    assign buffer_write[chain]  = g_chain[chain].u_chain_port.u_buffer.write;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_probe
      assign bank_enable[2 * chain + bank] = g_chain[chain].u_chain_port.g_bank[bank].u_bank.enable;
      assign bank_write[2 * chain + bank]  = g_chain[chain].u_chain_port.g_bank[bank].u_bank.write;
    end
  end

  // ONE LINE A CYCLE
  int    file;
  string path;

  initial begin
    file = 0;
    if ($value$plusargs("macro_activity=%s", path)) file = $fopen(path, "w");
    if (file != 0) $fwrite(file, "time_ns buffer_enable buffer_write bank_enable bank_write ports\n");
  end

  always @(posedge clk_core) begin
    if (file != 0)
      $fwrite(file, "%0.3f %h %h %h %h %b\n", $realtime, buffer_enable, buffer_write, bank_enable, bank_write,
              {rst_core_n, fft_valid, dec_valid, dec_ready, est_req_valid, est_rsp_valid, noise_valid,
               axi_arvalid | axi_awvalid});
  end

  // The closing line marks a complete run
  final begin
    if (file != 0) begin
      $fwrite(file, "end %0.3f\n", $realtime);
      $fclose(file);
    end
  end

endmodule

bind eyre_ddce macro_activity_probe u_macro_activity_probe (.*);
