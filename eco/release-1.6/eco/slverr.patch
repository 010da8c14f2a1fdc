diff -ru a/rtl/axi_registers.sv b/rtl/axi_registers.sv
--- a/rtl/axi_registers.sv
+++ b/rtl/axi_registers.sv
@@ -49,6 +49,8 @@
   logic       write_handshake;
   logic       write_aligned;
   logic [9:0] write_word;
+  logic       write_unmapped;
+  logic       write_error;    // SLVERR for the response waiting
 
   assign axi_awready     = ~rst & axi_awvalid & axi_wvalid & ~response_pending;
   assign axi_wready      = axi_awready;
@@ -56,6 +58,18 @@
   assign write_aligned   = axi_awaddr[1:0] == 2'b00;
   assign write_word      = axi_awaddr[11:2];
 
+  always_comb begin
+    if (write_aligned) begin
+      case (write_word)
+        WORD_WEIGHT_0, WORD_WEIGHT_2, WORD_WEIGHT_4,
+        WORD_STATUS, WORD_ERROR, WORD_LATENCY, WORD_CONFIG: write_unmapped = 1'b0;
+        default:                                            write_unmapped = 1'b1;
+      endcase
+    end else begin
+      write_unmapped = 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       response_pending <= 1'b0;
@@ -66,8 +80,15 @@
     end
   end
 
+  // The error flops need no reset, since each code is gated by its valid.
+  always_ff @(posedge clk) begin
+    if (write_handshake) begin
+      write_error <= write_unmapped;
+    end
+  end
+
   assign axi_bvalid = ~rst & response_pending;
-  assign axi_bresp  = 2'b00;
+  assign axi_bresp  = {axi_bvalid & write_error, 1'b0};
 
   // WEIGHTS
   logic [2:0][15:0] weight_defaults;
@@ -127,10 +148,14 @@
   logic        read_handshake;
   logic [9:0]  read_word;
   logic [31:0] read_value;
+  logic        read_aligned;
+  logic        read_unmapped;
+  logic        read_error;    // SLVERR for the data waiting
 
   assign axi_arready    = ~rst & ~read_pending;
   assign read_handshake = axi_arvalid & axi_arready;
   assign read_word      = axi_araddr[11:2];
+  assign read_aligned   = axi_araddr[1:0] == 2'b00;
 
   always_comb begin
     read_value = '0;
@@ -166,7 +191,25 @@
     end
   end
 
+  always_comb begin
+    if (read_aligned) begin
+      case (read_word)
+        WORD_WEIGHT_0, WORD_WEIGHT_2, WORD_WEIGHT_4,
+        WORD_STATUS, WORD_ERROR, WORD_LATENCY, WORD_CONFIG: read_unmapped = 1'b0;
+        default:                                            read_unmapped = 1'b1;
+      endcase
+    end else begin
+      read_unmapped = 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (read_handshake) begin
+      read_error <= read_unmapped;
+    end
+  end
+
   assign axi_rvalid = ~rst & read_pending;
-  assign axi_rresp  = 2'b00;
+  assign axi_rresp  = {axi_rvalid & read_error, 1'b0};
 
 endmodule
diff -ru a/tb/ddce_tb_pkg.sv b/tb/ddce_tb_pkg.sv
--- a/tb/ddce_tb_pkg.sv
+++ b/tb/ddce_tb_pkg.sv
@@ -45,6 +45,18 @@
 
   localparam int DEFAULT_WEIGHT [WEIGHTS] = '{32'h8000, 32'h4000, 32'h2AAB};
 
+  // RESPONSES
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
+  // Only the aligned address of a register answers OKAY
+  function automatic logic [1:0] response_for(input logic [11:0] address);
+    case (address)
+      ADDR_WEIGHT_0, ADDR_WEIGHT_2, ADDR_WEIGHT_4, ADDR_STATUS, ADDR_ERROR, ADDR_LATENCY, ADDR_CONFIG: return OKAY;
+      default: return SLVERR;
+    endcase
+  endfunction
+
   typedef logic [103:0] coded_t [4];
 
   // Header of a decoded field: kind, modulations, data tones, segment mode
diff -ru a/tb/eyre_ddce_tb.sv b/tb/eyre_ddce_tb.sv
--- a/tb/eyre_ddce_tb.sv
+++ b/tb/eyre_ddce_tb.sv
@@ -1209,6 +1209,41 @@
     end
   end
 
+  // RESPONSE CHECKS
+  // In every cycle a response code reads OKAY while its valid is low, and a response not taken holds its
+  // valid, code and data into the next cycle unless a configuration reset has ended it.
+  bit          write_waiting;
+  logic [1:0]  write_waiting_code;
+  bit          read_waiting;
+  logic [1:0]  read_waiting_code;
+  logic [31:0] read_waiting_data;
+
+  initial begin
+    write_waiting = 0;
+    write_waiting_code = 0;
+    read_waiting = 0;
+    read_waiting_code = 0;
+    read_waiting_data = 0;
+  end
+
+  always @(negedge clk_cfg) begin
+    #(cfg_low_ns / 2.0);
+    if (cfg_started) begin
+      if (!axi_bvalid && axi_bresp != OKAY) fail($sformatf("axi_bresp %0d while axi_bvalid is low", axi_bresp));
+      if (!axi_rvalid && axi_rresp != OKAY) fail($sformatf("axi_rresp %0d while axi_rvalid is low", axi_rresp));
+      if (write_waiting && rst_cfg_n && (!axi_bvalid || axi_bresp != write_waiting_code))
+        fail($sformatf("write response %0d changed before it was taken", write_waiting_code));
+      if (read_waiting && rst_cfg_n && (!axi_rvalid || axi_rresp != read_waiting_code || axi_rdata != read_waiting_data))
+        fail($sformatf("read response %0d with 0x%08h changed before it was taken", read_waiting_code,
+                       read_waiting_data));
+    end
+    write_waiting = cfg_started && axi_bvalid && !axi_bready;
+    write_waiting_code = axi_bresp;
+    read_waiting = cfg_started && axi_rvalid && !axi_rready;
+    read_waiting_code = axi_rresp;
+    read_waiting_data = axi_rdata;
+  end
+
   // AXI TASKS
   task automatic cfg_wait(input int cycles);
     repeat (cycles) @(negedge clk_cfg);
@@ -1311,7 +1346,8 @@
       #(cfg_low_ns / 2.0);
       if (!(rst_cfg_n && cfg_high_edges >= 2)) break;
       if (axi_bvalid) begin
-        if (axi_bresp != 2'b00) fail($sformatf("AXI write to 0x%03h answered %0d", address, axi_bresp));
+        if (axi_bresp != response_for(address))
+          fail($sformatf("AXI write to 0x%03h answered %0d, expected %0d", address, axi_bresp, response_for(address)));
         break;
       end
       waited++;
@@ -1377,7 +1413,8 @@
       waited++;
     end
     data = axi_rdata;
-    if (axi_rresp != 2'b00) fail($sformatf("AXI read of 0x%03h answered %0d", address, axi_rresp));
+    if (axi_rresp != response_for(address))
+      fail($sformatf("AXI read of 0x%03h answered %0d, expected %0d", address, axi_rresp, response_for(address)));
     @(negedge clk_cfg);
     axi_rready = 0;
   endtask
@@ -3116,13 +3153,7 @@
     expect_status("STATUS after a write");
 
     // Unmapped and unaligned addresses
-    begin
-      logic [11:0] odd [11] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00C, 12'h00D, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC};
-      for (int i = 0; i < 11; i++) begin
-        axi_write(odd[i], 32'hFFFF_FFFF, 4'b1111);
-        expect_register(odd[i], 32'h0, $sformatf("unmapped address 0x%03h", odd[i]));
-      end
-    end
+    address_sweep();
     expect_register(ADDR_WEIGHT_0, 32'h1357, "WEIGHT_0 after unaligned writes");
     expect_register(ADDR_WEIGHT_2, 32'h2468, "WEIGHT_2 after unaligned writes");
     expect_register(ADDR_WEIGHT_4, 32'h9A78, "WEIGHT_4 after unaligned writes");
@@ -3135,6 +3166,17 @@
     if (read_data != 32'h2468) fail($sformatf("read during a write returned 0x%0h, expected the old 0x2468", read_data));
     expect_register(ADDR_WEIGHT_2, 32'h7777, "WEIGHT_2 after the simultaneous write");
 
+    // Mapped and unmapped accesses back to back, with responses held
+    fork
+      write_train('{12'h004, 12'h00C, 12'h008, 12'h009, 12'h020, 12'h01C, 12'h006, 12'h004, 12'h7FF},
+                  '{3, 4, 0, 2, 0, 2, 1, 0, 1});
+      read_train('{12'h00C, 12'h01C, 12'h003, 12'h000, 12'hFFC, 12'h01C, 12'h011, 12'h014, 12'h000},
+                 '{2, 3, 0, 1, 4, 0, 2, 1, 0});
+    join
+    expect_register(ADDR_WEIGHT_0, 32'h1357, "WEIGHT_0 after the trains");
+    expect_register(ADDR_WEIGHT_2, 32'h3004, "WEIGHT_2 after the trains");
+    expect_register(ADDR_WEIGHT_4, 32'h3008, "WEIGHT_4 after the trains");
+
     // Every error flag, then write-1-to-clear one at a time
     push_beat(1, 5, 0, 0, 0);
     push_word(32'h0000_0001, 0, 1);
@@ -3152,11 +3194,14 @@
     expect_pass();
     send_symbol(0, all);
     send_symbol(1, all);
+    traffic_trains();
     wait_fft_idle();
     wait_pass();
     read_all();
     wait_reads_done();
     expect_flags(32'h1F, "every error flag");
+    for (int offset = 1; offset < 4; offset++) axi_write(ADDR_ERROR + offset, 32'hFFFF_FFFF, 4'b1111);
+    expect_flags(32'h1F, "ERROR after unaligned writes");
     axi_write(ADDR_ERROR, 32'h2, 4'b0001);
     expect_flags(32'h1D, "SYMBOL_DROPPED cleared");
     axi_write(ADDR_ERROR, 32'h15, 4'b0010);
@@ -3173,6 +3218,188 @@
 
     // DEC_CHECK set in the cycle of its clear
     clear_sweep();
+
+    // Responses waiting at a configuration reset
+    responses_at_reset();
+  endtask
+
+  // RESPONSE CODES
+  // Read data of a register while the core is idle and no error event is on its way
+  function automatic logic [31:0] expected_read(input logic [11:0] address);
+    case (address)
+      ADDR_WEIGHT_0: return 32'(weight_register[0]);
+      ADDR_WEIGHT_2: return 32'(weight_register[1]);
+      ADDR_WEIGHT_4: return 32'(weight_register[2]);
+      ADDR_STATUS:   return {28'd0, 1'b1, 1'b0, 2'(published_field)};
+      ADDR_ERROR:    return 32'(model_flags);
+      ADDR_LATENCY:  return 32'd0;    // before the first pass only
+      ADDR_CONFIG:   return 32'(lanes);
+      default:       return 32'd0;
+    endcase
+  endfunction
+
+  // Every word up to 0x01C at byte offsets 0 to 3, and the alias of every word with each address bit from
+  // 5 to 11 set alone, read and then written with ones. A weight is written with its own value.
+  task automatic address_sweep();
+    logic [11:0] addresses [$];
+    for (int a = 0; a < 32; a++) addresses.push_back(12'(a));
+    for (int b = 5; b < 12; b++) begin
+      for (int w = 0; w < 8; w++) addresses.push_back(12'(1 << b) | 12'(4 * w));
+    end
+    addresses.push_back(12'hFFC);
+    foreach (addresses[i]) begin
+      logic [31:0] data;
+      expect_register(addresses[i], expected_read(addresses[i]), $sformatf("address sweep, 0x%03h", addresses[i]));
+      data = 32'hFFFF_FFFF;
+      if (addresses[i] == ADDR_WEIGHT_0 || addresses[i] == ADDR_WEIGHT_2 || addresses[i] == ADDR_WEIGHT_4)
+        data = expected_read(addresses[i]);
+      axi_write(addresses[i], data, 4'b1111);
+    end
+  endtask
+
+  // Writes back to back. Each response is held for its count of cycles with axi_bready low, while the next
+  // write already stands on the port, and that write is taken in the cycle after the response.
+  task automatic write_train(input logic [11:0] addresses [$], input int holds [$]);
+    int waited;
+    @(negedge clk_cfg);
+    foreach (addresses[i]) begin
+      axi_awvalid = 1;
+      axi_awaddr = addresses[i];
+      axi_wvalid = 1;
+      axi_wdata = train_data(addresses[i]);
+      axi_wstrb = 4'b1111;
+      waited = 0;
+      #(cfg_low_ns / 2.0);
+      while (!axi_awready && waited < 50) begin
+        if (i > 0) fail($sformatf("write train: 0x%03h not taken after the response before it", addresses[i]));
+        @(negedge clk_cfg);
+        #(cfg_low_ns / 2.0);
+        waited++;
+      end
+      apply_write(addresses[i], train_data(addresses[i]), 4'b1111);
+      @(negedge clk_cfg);
+      if (i + 1 < addresses.size()) begin
+        axi_awaddr = addresses[i + 1];
+        axi_wdata = train_data(addresses[i + 1]);
+      end else begin
+        axi_awvalid = 0;
+        axi_wvalid = 0;
+      end
+      for (int cycle = 0; cycle <= holds[i]; cycle++) begin
+        axi_bready = cycle == holds[i];
+        #(cfg_low_ns / 2.0);
+        if (!axi_bvalid || axi_bresp != response_for(addresses[i]))
+          fail($sformatf("write train: response to 0x%03h read valid %0d, code %0d in its cycle %0d", addresses[i],
+                         axi_bvalid, axi_bresp, cycle));
+        if (axi_awready) fail($sformatf("write train: a write taken while the response to 0x%03h waits", addresses[i]));
+        @(negedge clk_cfg);
+      end
+      axi_bready = 0;
+    end
+  endtask
+
+  function automatic logic [31:0] train_data(input logic [11:0] address);
+    if (address == ADDR_WEIGHT_0 || address == ADDR_WEIGHT_2 || address == ADDR_WEIGHT_4) return 32'h3000 + address;
+    return 32'hFFFF_FFFF;
+  endfunction
+
+  // Reads back to back, each with axi_rready held low for its count of cycles while the next address
+  // already stands on the port
+  task automatic read_train(input logic [11:0] addresses [$], input int holds [$]);
+    int          waited;
+    logic [31:0] expected;
+    @(negedge clk_cfg);
+    foreach (addresses[i]) begin
+      axi_arvalid = 1;
+      axi_araddr = addresses[i];
+      waited = 0;
+      #(cfg_low_ns / 2.0);
+      while (!axi_arready && waited < 50) begin
+        if (i > 0) fail($sformatf("read train: 0x%03h not taken after the data before it", addresses[i]));
+        @(negedge clk_cfg);
+        #(cfg_low_ns / 2.0);
+        waited++;
+      end
+      expected = expected_read(addresses[i]);
+      @(negedge clk_cfg);
+      if (i + 1 < addresses.size()) axi_araddr = addresses[i + 1];
+      else axi_arvalid = 0;
+      for (int cycle = 0; cycle <= holds[i]; cycle++) begin
+        axi_rready = cycle == holds[i];
+        #(cfg_low_ns / 2.0);
+        if (!axi_rvalid || axi_rresp != response_for(addresses[i]) || axi_rdata != expected)
+          fail($sformatf("read train: 0x%03h read valid %0d, code %0d, data 0x%08h in its cycle %0d, expected 0x%08h",
+                         addresses[i], axi_rvalid, axi_rresp, axi_rdata, cycle, expected));
+        if (axi_arready) fail($sformatf("read train: a read taken while the data of 0x%03h wait", addresses[i]));
+        @(negedge clk_cfg);
+      end
+      axi_rready = 0;
+    end
+  endtask
+
+  // Trains while the symbols arrive and again while their pass runs. Unaligned writes carry ones to the
+  // weights' and ERROR's words, which the pass's estimates and the flags read later would show.
+  task automatic traffic_trains();
+    fork
+      write_train('{12'h001, 12'h010, 12'h015, 12'h01C, 12'h00C, 12'h003, 12'h006, 12'h00B},
+                  '{2, 0, 3, 1, 0, 2, 1, 0});
+      read_train('{12'h000, 12'h002, 12'h01C, 12'h020, 12'h008, 12'h00E, 12'h004, 12'h7FD},
+                 '{1, 2, 0, 3, 0, 1, 2, 0});
+    join
+    while (!pass_running) @(negedge clk_core);
+    fork
+      write_train('{12'h018, 12'h017, 12'h00C, 12'h005, 12'hFFC, 12'h01C}, '{1, 0, 2, 3, 0, 1});
+      read_train('{12'h00D, 12'h004, 12'h7FC, 12'h01C, 12'h00A, 12'h000}, '{0, 2, 1, 3, 1, 0});
+    join
+    if (!pass_running) fail("axi: the pass ended before the trains");
+  endtask
+
+  // Both responses wait with SLVERR when the reset arrives, and are lost. The first accesses after each
+  // reset answer by their own addresses, whatever code came before it: mapped ones after the lost SLVERR,
+  // then unmapped ones after OKAY.
+  task automatic responses_at_reset();
+    logic [31:0] data;
+    @(negedge clk_cfg);
+    axi_awvalid = 1;
+    axi_awaddr = 12'h00C;
+    axi_wvalid = 1;
+    axi_wdata = 32'hFFFF_FFFF;
+    axi_wstrb = 4'b1111;
+    axi_arvalid = 1;
+    axi_araddr = 12'h016;
+    #(cfg_low_ns / 2.0);
+    if (!axi_awready || !axi_arready) fail("axi: accesses before the reset not taken");
+    @(negedge clk_cfg);
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+    axi_arvalid = 0;
+    repeat (3) begin
+      #(cfg_low_ns / 2.0);
+      if (!axi_bvalid || axi_bresp != SLVERR || !axi_rvalid || axi_rresp != SLVERR)
+        fail("axi: SLVERR responses not waiting before the reset");
+      @(negedge clk_cfg);
+    end
+    assert_cfg_reset();
+    #(cfg_low_ns / 4.0);
+    if (axi_bvalid || axi_rvalid || axi_bresp != OKAY || axi_rresp != OKAY)
+      fail("axi: responses still seen in the cycle the reset arrives");
+    cfg_wait(4);
+    release_cfg_reset();
+    fork
+      axi_write(ADDR_WEIGHT_4, 32'h2C00, 4'b1111);
+      axi_read(ADDR_CONFIG, data);
+    join
+    if (data != lanes) fail($sformatf("axi: CONFIG read 0x%0h in the first cycle after the reset", data));
+    assert_cfg_reset();
+    cfg_wait(4);
+    release_cfg_reset();
+    fork
+      axi_write(12'h00E, 32'hFFFF_FFFF, 4'b1111);
+      axi_read(12'h7FC, data);
+    join
+    if (data != 0) fail($sformatf("axi: 0x7FC read 0x%0h in the first cycle after the reset", data));
+    expect_register(ADDR_WEIGHT_4, 32'h2AAB, "WEIGHT_4 default after the reset");
+    expect_register(ADDR_WEIGHT_0, 32'h8000, "WEIGHT_0 default after the reset");
   endtask
 
   // FAILED CHECKS
