--- a/tb/dewberry_tb.sv
+++ b/tb/dewberry_tb.sv
@@ -308,9 +308,20 @@
   logic [32:0] captured    [0:1023];
   int          captured_count   = 0;
 
+  int words_in_range = 0;
+
   task automatic take_word();
     logic [32:0] word;
+    logic [15:0] half;
     word = {m_axis_tlast, m_axis_tdata};
+
+    // Check both halves of every word against the saturation limits
+    for (int part = 0; part < 2; part++) begin
+      half = word[16*part +: 16];
+      if ($isunknown(half) || $signed(half) < -16'sd127 || $signed(half) > 16'sd127)
+        fail($sformatf("egress word %08h: %s half %04h lies outside -127 to 127", word[31:0], part ? "Q" : "I", half));
+    end
+    words_in_range++;
     if (frame_words == 0 && frame_count < MAX_FRAMES) frame_first[frame_count] = cycle;
     frame_words++;
     words_seen++;
@@ -981,6 +992,7 @@
     if (config_value[7:4] != 4'd8) fail("seg256 does not use one segment per pass");
     check_interval(0, int'(config_value[3:0]) * 1048, interval);
     play_case("fade", 30000);
+    play_case("rounding", 30000);
   endtask
 
   task automatic run_powers();
@@ -999,6 +1011,7 @@
     begin_case(0, 0);
     finish_case(0);
     play_case("exclusion", 40000);
+    play_case("saturation", 30000);
   endtask
 
   task automatic run_stall();
@@ -1826,6 +1839,7 @@
     if (b_handshakes != writes_done) fail($sformatf("%0d write responses for %0d writes", b_handshakes, writes_done));
     if (r_handshakes != reads_done) fail($sformatf("%0d read responses for %0d reads", r_handshakes, reads_done));
     $display("[%0d] %s done: %0d writes, %0d reads", cycle, test_name, writes_done, reads_done);
+    $display("[%0d] %0d egress words checked for halves within -127 to 127", cycle, words_in_range);
     if (errors == 0) stop("BENCH PASS");
     else stop($sformatf("BENCH FAIL (%0d errors)", errors));
   end
