--- a/tb/dewberry_tb.sv
+++ b/tb/dewberry_tb.sv
@@ -2,6 +2,10 @@
 
 `timescale 1ns / 1ps
 
+`ifndef CASES
+`define CASES "tests/cases/"
+`endif
+
 module dewberry_tb;
 
   localparam int MAX_BEATS  = 8192;
@@ -26,8 +30,8 @@
   localparam int AW_FIRST = 1;
   localparam int W_FIRST  = 2;
 
-  // {NOISE_SCALE, REPEAT_LOG2, SEG_LEN_LOG2, PASS_COUNT}
-  localparam logic [19:0] RESET_CONFIG = {8'd16, 4'd4, 4'd4, 4'd3};
+  // {BEAM_THRESHOLD, NOISE_SCALE, REPEAT_LOG2, SEG_LEN_LOG2, PASS_COUNT}
+  localparam logic [27:0] RESET_CONFIG = {8'd0, 8'd16, 4'd4, 4'd4, 4'd3};
 
   // Clocks and resets
 
@@ -163,7 +167,7 @@
   // Case files
 
   logic [131:0] beat_mem   [0:MAX_BEATS-1];
-  logic [31:0]  block_mem  [0:MAX_BLOCKS-1];
+  logic [39:0]  block_mem  [0:MAX_BLOCKS-1];
   logic [35:0]  expect_mem [0:MAX_WORDS-1];
   logic [31:0]  count_mem  [0:4];
 
@@ -178,11 +182,11 @@
   int    processed_total = 0;
   bit    good_end        [MAX_BEATS];
 
-  function automatic logic [19:0] block_config(input int block);
-    return block_mem[block][31:12];
+  function automatic logic [27:0] block_config(input int block);
+    return block_mem[block][39:12];
   endfunction
 
-  function automatic int config_words(input logic [19:0] config_value);
+  function automatic int config_words(input logic [27:0] config_value);
     return 256 >> config_value[11:8];
   endfunction
 
@@ -190,7 +194,7 @@
     string folder;
     int    index;
     int    words;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`CASES, name, "/"};
     case_name = name;
     for (int i = 0; i < 5; i++) count_mem[i] = '0;
     $readmemh({folder, "counts.hex"}, count_mem);
@@ -644,13 +648,15 @@
 
   // Configuration
 
-  logic [19:0] shadow_config = RESET_CONFIG;
+  logic [27:0] shadow_config = RESET_CONFIG;
 
-  task automatic write_config(input logic [19:0] config_value);
+  task automatic write_config(input logic [27:0] config_value);
     check_write(PASS_COUNT, {28'd0, config_value[3:0]}, 4'hF, TOGETHER, OKAY);
     check_write(SEG_LEN_LOG2, {28'd0, config_value[7:4]}, 4'hF, TOGETHER, OKAY);
     check_write(REPEAT_LOG2, {28'd0, config_value[11:8]}, 4'hF, TOGETHER, OKAY);
     check_write(NOISE_SCALE, {24'd0, config_value[19:12]}, 4'hF, TOGETHER, OKAY);
+    if (config_value[27:20] != shadow_config[27:20])
+      check_write(BEAM_THRESHOLD, {24'd0, config_value[27:20]}, 4'hF, TOGETHER, OKAY);
     shadow_config = config_value;
   endtask
 
@@ -772,7 +778,7 @@
   int cut_read_at  = -1;
 
   task automatic follow_configs();
-    logic [19:0] next_config;
+    logic [27:0] next_config;
     logic [31:0] value;
     bit          cut;
     if (block_config(processed[0]) != shadow_config) write_config(block_config(processed[0]));
@@ -783,8 +789,9 @@
       wait (in_next >= block_end[processed[j - 1]]);
       wait_block_started(block_base + j - 1);
 
-      // AXI4-Lite reset while this block is processed
+      // AXI4-Lite reset while this block is processed, after a threshold that the reset must clear
       if (cut) begin
+        check_write(BEAM_THRESHOLD, 32'h0000_0040, 4'hF, TOGETHER, OKAY);
         axil_cut(j - 1 == cut_read_at);
         read_register(BLOCK_COUNT, value);
         if (value !== 32'(block_base + j - 1))
@@ -910,10 +917,19 @@
     $display("[%0d] %s: block interval %0d cycles", cycle, case_name, interval);
   endtask
 
+  // Play a further case from both resets
+  task automatic play_case(input string name, input int cycles);
+    watchdog = cycle + cycles;
+    load_case(name);
+    reset_both(8, 4);
+    begin_case(0, 0);
+    finish_case(0);
+  endtask
+
   // Runs
 
   task automatic run_workload();
-    logic [19:0] config_value;
+    logic [27:0] config_value;
     int          segments;
     int          interval;
     int          pass_cycles;
@@ -954,7 +970,7 @@
   endtask
 
   task automatic run_seg256();
-    logic [19:0] config_value;
+    logic [27:0] config_value;
     int          interval;
     watchdog = 30000;
     load_case("seg256");
@@ -964,6 +980,7 @@
     config_value = block_config(processed[0]);
     if (config_value[7:4] != 4'd8) fail("seg256 does not use one segment per pass");
     check_interval(0, int'(config_value[3:0]) * 1048, interval);
+    play_case("fade", 30000);
   endtask
 
   task automatic run_powers();
@@ -972,6 +989,7 @@
     reset_both(8, 4);
     begin_case(0, 0);
     finish_case(0);
+    play_case("threshold", 80000);
   endtask
 
   task automatic run_framing();
@@ -980,6 +998,7 @@
     reset_both(8, 4);
     begin_case(0, 0);
     finish_case(0);
+    play_case("exclusion", 40000);
   endtask
 
   task automatic run_stall();
@@ -1008,7 +1027,7 @@
 
   task automatic run_idle();
     logic [31:0] value;
-    logic [19:0] first_config;
+    logic [27:0] first_config;
     int          seen;
     watchdog = 30000;
     load_case("short");
@@ -1034,9 +1053,11 @@
     $display("[%0d] block 1 started", cycle);
     if (value[2:1] == 2'b00) fail($sformatf("STATUS %04b: no bank holds the block in process", value[3:0]));
 
-    // Rewrite NOISE_SCALE during the block
+    // Rewrite NOISE_SCALE and the threshold during the block
     check_write(NOISE_SCALE, {24'd0, first_config[19:12] ^ 8'h55}, 4'hF, TOGETHER, OKAY);
     shadow_config[19:12] = first_config[19:12] ^ 8'h55;
+    check_write(BEAM_THRESHOLD, 32'h0000_00FF, 4'hF, TOGETHER, OKAY);
+    shadow_config[27:20] = 8'hFF;
 
     // Hold the drain and check IDLE
     do read_register(STATUS, value); while (!value[3]);
@@ -1069,8 +1090,15 @@
     int          responses;
     bit          met;
     int          meetings;
+    logic [31:0] fields [4];
     watchdog = 30000;
-    reset_both(8, 4);
+    fork
+      reset_both(8, 4);
+      begin
+        @(posedge axil_rst_n);
+        first_access_after_axil_reset(BEAM_THRESHOLD, 32'd0);
+      end
+    join
     repeat (80) @(posedge clk);
 
     $display("[%0d] reset values", cycle);
@@ -1125,11 +1153,11 @@
     check_write(NOISE_SCALE, 32'h0000_01FF, 4'hF, TOGETHER, SLVERR);
     check_read(NOISE_SCALE, 32'd255, OKAY);
 
-    $display("[%0d] reserved, read-only and unmapped offsets", cycle);
+    $display("[%0d] beam threshold, read-only and unmapped offsets", cycle);
     check_write(BEAM_THRESHOLD, 32'h0000_00FF, 4'hF, TOGETHER, OKAY);
-    check_read(BEAM_THRESHOLD, 32'd0, OKAY);
-    check_write(BEAM_THRESHOLD, 32'hFFFF_FFFF, 4'hF, TOGETHER, OKAY);
-    check_read(BEAM_THRESHOLD, 32'd0, OKAY);
+    check_read(BEAM_THRESHOLD, 32'h0000_00FF, OKAY);
+    check_write(BEAM_THRESHOLD, 32'hFFFF_FFFF, 4'hF, TOGETHER, SLVERR);
+    check_read(BEAM_THRESHOLD, 32'h0000_00FF, OKAY);
     check_write(BLOCK_COUNT, 32'd5, 4'hF, TOGETHER, SLVERR);
     check_write(DROP_COUNT, 32'd5, 4'hF, TOGETHER, SLVERR);
     check_write(STATUS, 32'd1, 4'hF, TOGETHER, SLVERR);
@@ -1213,6 +1241,52 @@
     check_read(NOISE_SCALE, 32'd23, OKAY);
     check_read(PASS_COUNT, 32'd4, OKAY);
 
+    // Check the threshold field after the base sequence, because more
+    // transfers before the same-cycle search would shift the ready phases
+    $display("[%0d] beam threshold values and strobes", cycle);
+    for (int i = 0; i < 4; i++) read_register(8'(4 * i), fields[i]);
+    check_write(BEAM_THRESHOLD, 32'h0000_00FF, 4'hF, TOGETHER, OKAY);
+    check_write(BEAM_THRESHOLD, 32'h0000_0100, 4'hF, TOGETHER, SLVERR);
+    check_write(BEAM_THRESHOLD, 32'h8000_0001, 4'hF, TOGETHER, SLVERR);
+    check_write(BEAM_THRESHOLD, 32'h0001_00FF, 4'hF, TOGETHER, SLVERR);
+    check_read(BEAM_THRESHOLD, 32'h0000_00FF, OKAY);
+    check_threshold_strobes();
+    check_write(BEAM_THRESHOLD, 32'h0000_0011, 4'hF, AW_FIRST, OKAY);
+    check_read(BEAM_THRESHOLD, 32'h0000_0011, OKAY);
+    check_write(BEAM_THRESHOLD, 32'h0000_0022, 4'hF, W_FIRST, OKAY);
+    check_read(BEAM_THRESHOLD, 32'h0000_0022, OKAY);
+    check_write(8'h13, 32'h0000_003C, 4'hF, TOGETHER, OKAY);
+    check_read(8'h12, 32'h0000_003C, OKAY);
+    for (int i = 0; i < 4; i++) check_read(8'(4 * i), fields[i], OKAY);
+
+    // Repeat the transfers that led to the first meeting above, then try the threshold
+    for (int i = 0; i < 12; i++) check_write(BEAM_THRESHOLD, 32'(i * 21), 4'hF, i % 3, OKAY);
+    for (int i = 0; i < 12; i++) check_read(BEAM_THRESHOLD, 32'd231, OKAY);
+    check_write(BEAM_THRESHOLD, 32'h0000_003C, 4'hF, TOGETHER, OKAY);
+    same_cycle_read_write(BEAM_THRESHOLD, 32'h0000_0077, 32'h0000_003C, met);
+    if (met) check_read(BEAM_THRESHOLD, 32'h0000_0077, OKAY);
+
+    // Keep the threshold over a core reset, and clear it with each AXI4-Lite reset
+    $display("[%0d] beam threshold across resets", cycle);
+    check_write(BEAM_THRESHOLD, 32'h0000_00A5, 4'hF, TOGETHER, OKAY);
+    core_reset_alone(4);
+    repeat (4) @(posedge clk);
+    check_read(BEAM_THRESHOLD, 32'h0000_00A5, OKAY);
+    axil_drive_point();
+    axil_rst_n = 1'b0;
+    note_axil_reset();
+    repeat (8) @(negedge clk);
+    axil_rst_n = 1'b1;
+    first_access_after_axil_reset(BEAM_THRESHOLD, 32'd0);
+    check_write(BEAM_THRESHOLD, 32'h0000_00C3, 4'hF, TOGETHER, OKAY);
+    fork
+      reset_both(4, 4);
+      begin
+        @(posedge axil_rst_n);
+        first_access_after_axil_reset(BEAM_THRESHOLD, 32'd0);
+      end
+    join
+
     repeat (20) @(posedge clk);
   endtask
 
@@ -1345,6 +1419,20 @@
                      response[0], response[1]));
   endtask
 
+  // Write each value with every strobe pattern, the full one last
+  task automatic check_threshold_strobes();
+    logic [7:0] values [6] = '{8'h00, 8'h80, 8'h01, 8'h5A, 8'hA5, 8'hFF};
+    logic [7:0] held;
+    held = 8'hFF;
+    foreach (values[i]) begin
+      for (int pattern = 0; pattern < 16; pattern++) begin
+        check_write(BEAM_THRESHOLD, {24'd0, values[i]}, 4'(pattern), TOGETHER, pattern == 15 ? OKAY : SLVERR);
+        if (pattern == 15) held = values[i];
+        check_read(BEAM_THRESHOLD, {24'd0, held}, OKAY);
+      end
+    end
+  endtask
+
   // Present AW, W and AR so that both address handshakes land in one
   // axil_clk cycle. The slave may order them by its own state, so the idle
   // gap before the attempt and the skew between the channels are varied.
@@ -1579,15 +1667,16 @@
   endtask
 
   // Call when axil_rst_n rises. The read goes out in the first cycle after the synchronizer.
-  task automatic first_access_after_axil_reset();
+  task automatic first_access_after_axil_reset(input logic [7:0] address = PASS_COUNT,
+                                               input logic [31:0] expected = 32'd3);
     logic [31:0] value;
     logic [1:0]  response;
     if (axil_lock) fail("AXI4-Lite master busy when the reset ended");
     axil_lock = 1'b1;
     axil_drive_point();
-    read_raw(PASS_COUNT, value, response);
-    if (response !== OKAY || value !== 32'd3)
-      fail($sformatf("first read after the AXI4-Lite reset: %08h response %b", value, response));
+    read_raw(address, value, response);
+    if (response !== OKAY || value !== expected)
+      fail($sformatf("first read of %02h after the AXI4-Lite reset: %08h response %b", address, value, response));
     $display("[%0d] first access after the AXI4-Lite reset taken after %0d cycles of waiting", cycle, address_wait);
     axil_release();
     check_reset_values();
@@ -1597,7 +1686,7 @@
   // start that copies a written configuration. The block must run whole
   // with either the written or the reset configuration, never a mix.
   task automatic run_reset_sweep();
-    logic [19:0] written;
+    logic [27:0] written;
     int          written_words;
     int          reset_words;
     int          threshold;
@@ -1668,7 +1757,7 @@
   localparam int START_LAST  = 24;
 
   task automatic run_start_window();
-    logic [19:0] config_value;
+    logic [27:0] config_value;
     longint      pass_cycles;
     longint      first_last;
     int          errors_before;
