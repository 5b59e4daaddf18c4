--- a/tb/watton_model_pkg.sv
+++ b/tb/watton_model_pkg.sv
@@ -12,7 +12,7 @@
   // slots earlier, and the crossing at S2 in slot n carries crossing ID n, so that word has ID -2.
   localparam int FIRST_WORD_ID = ID_MODULUS - 2;
 
-  localparam logic [11:0] EMPTY_STUB = 12'hff0;
+  localparam logic [11:0] EMPTY_STUB = 12'hfff;
   localparam logic [35:0] EMPTY_STUB_WORD = {3{EMPTY_STUB}};
   localparam logic [79:0] EMPTY_CENTROIDS = {10{8'hff}};
   localparam logic [3:0] START_CODE = 4'b1011;
--- a/tb/watton_sf_tb.sv
+++ b/tb/watton_sf_tb.sv
@@ -359,12 +359,63 @@
         if (ro_data !== 2'b00)
           board.fail("reset", $sformatf("ro_data is %b at %0.3f ns while rst_n is low", ro_data, $realtime));
         // in test mode the stub lines carry the scan chains' outputs instead
-        if (!test_mode && stub_data !== EMPTY_STUB_WORD[35:18] && stub_data !== EMPTY_STUB_WORD[17:0])
+        if (!test_mode && stub_data !== EMPTY_STUB_WORD[17:0])
           board.fail("reset", $sformatf("stub_data is %h at %0.3f ns while rst_n is low", stub_data, $realtime));
       end
     end
   endtask
 
+  // Once the link runs in the idle run, no stub_data line may change until the run ends. Test mode hands the
+  // lines to the scan chains, so the watch pauses there and resumes when the link runs again.
+  int idle_edges_watched = 0;
+  int idle_line_changes = 0;
+  bit idle_watch_started = 0;
+  logic [17:0] idle_lines;
+
+  task automatic idle_line_change(string when);
+    logic [17:0] changed;
+    string lines;
+    changed = stub_data ^ idle_lines;
+    lines = "";
+    for (int line = 17; line >= 0; line--)
+      if (changed[line] !== 1'b0)
+        lines = {lines, lines == "" ? "" : ", ", $sformatf("%0d", line)};
+    idle_line_changes++;
+    if (idle_line_changes <= 8)
+      $error("idle lines: stub_data lines %s changed at %0.3f ns %s, %h to %h", lines, $realtime, when, idle_lines,
+             stub_data);
+    else if (idle_line_changes == 9)
+      $display("idle lines: further changes are counted only");
+    idle_lines = stub_data;
+  endtask
+
+  task automatic idle_line_monitor();
+    logic out_clk_before;
+    forever begin
+      // the link takes its first word on the 19th hit_clk rise after a release
+      wait (rst_n === 1'b1 && test_mode === 1'b0 && edges_since_release > DISCARDED_EDGES);
+      if (!idle_watch_started) begin
+        idle_watch_started = 1;
+        idle_lines = stub_data;
+        $display("idle lines: watched from %0.3f ns, stub_data %h", $realtime, idle_lines);
+      end
+      else if (stub_data !== idle_lines)
+        idle_line_change("when the link ran again after test mode");
+      out_clk_before = out_clk;
+      while (test_mode === 1'b0) begin
+        @(stub_data, out_clk, test_mode);
+        if (test_mode !== 1'b0)
+          break;
+        if (out_clk !== out_clk_before) begin
+          out_clk_before = out_clk;
+          idle_edges_watched++;
+        end
+        if (stub_data !== idle_lines)
+          idle_line_change("after the link came up");
+      end
+    end
+  endtask
+
   // timing helpers
   function automatic real distance_to_edges(real when);
     real from_clock;
@@ -1283,36 +1334,36 @@
     shifted.region_offset[0 +: 4] = 4'b1111;
 
     model_case("tie to the negative side", centroids_of(10, 255, 255, 255, 12, 8, 255, 254, 255, 255),
-               setting, {12'h0ae, 12'hff0, 12'hff0});
+               setting, {12'h0ae, 12'hfff, 12'hfff});
     model_case("nearest wins", centroids_of(10, 255, 255, 255, 15, 13, 6, 255, 255, 255),
-               setting, {12'h0a3, 12'hff0, 12'hff0});
+               setting, {12'h0a3, 12'hfff, 12'hfff});
     model_case("zero bend", centroids_of(10, 255, 255, 255, 10, 9, 255, 255, 255, 255),
-               setting, {12'h0a0, 12'hff0, 12'hff0});
+               setting, {12'h0a0, 12'hfff, 12'hfff});
     model_case("outside the window", centroids_of(10, 255, 255, 255, 14, 6, 255, 255, 255, 255),
-               narrow, {12'hff0, 12'hff0, 12'hff0});
+               narrow, {12'hfff, 12'hfff, 12'hfff});
     model_case("edge of the window", centroids_of(10, 255, 255, 255, 13, 255, 255, 255, 255, 255),
-               narrow, {12'h0a3, 12'hff0, 12'hff0});
+               narrow, {12'h0a3, 12'hfff, 12'hfff});
     model_case("first three, lowest position first", centroids_of(200, 5, 100, 50, 198, 8, 97, 52, 255, 255),
                setting, {12'h053, 12'h322, 12'h64d});
     model_case("doubled seed", centroids_of(7, 7, 255, 254, 2, 255, 255, 255, 255, 255),
-               setting, {12'h07b, 12'hff0, 12'hff0});
+               setting, {12'h07b, 12'hfff, 12'hfff});
     model_case("beyond the reach", centroids_of(7, 255, 255, 255, 1, 13, 255, 255, 255, 255),
-               setting, {12'hff0, 12'hff0, 12'hff0});
+               setting, {12'hfff, 12'hfff, 12'hfff});
     model_case("region offset", centroids_of(37, 255, 255, 255, 40, 255, 255, 255, 255, 255),
-               shifted, {12'h250, 12'hff0, 12'hff0});
+               shifted, {12'h250, 12'hfff, 12'hfff});
     model_case("offset past the last position", centroids_of(253, 255, 255, 255, 252, 255, 255, 255, 255, 255),
-               shifted, {12'hff0, 12'hff0, 12'hff0});
+               shifted, {12'hfff, 12'hfff, 12'hfff});
     model_case("offset near the last position", centroids_of(253, 255, 255, 255, 252, 250, 255, 255, 255, 255),
-               shifted, {12'hfdf, 12'hff0, 12'hff0});
+               shifted, {12'hfdf, 12'hfff, 12'hfff});
     model_case("offset below position 0", centroids_of(0, 255, 255, 255, 0, 255, 255, 255, 255, 255),
-               shifted, {12'hff0, 12'hff0, 12'hff0});
+               shifted, {12'hfff, 12'hfff, 12'hfff});
     model_case("seeds are not corrected", centroids_of(40, 255, 255, 255, 40, 255, 255, 255, 255, 255),
-               shifted, {12'h28d, 12'hff0, 12'hff0});
+               shifted, {12'h28d, 12'hfff, 12'hfff});
     setting.window_half_width = 4'd12;
     model_case("window above the reach", centroids_of(100, 120, 255, 255, 95, 126, 255, 255, 255, 255),
-               setting, {12'h64b, 12'hff0, 12'hff0});
+               setting, {12'h64b, 12'hfff, 12'hfff});
     model_case("no seed", centroids_of(255, 254, 255, 255, 93, 128, 4, 255, 255, 255),
-               setting, {12'hff0, 12'hff0, 12'hff0});
+               setting, {12'hfff, 12'hfff, 12'hfff});
     if (!crossing_is_empty(centroids_of(254, 255, 254, 255, 254, 255, 254, 255, 254, 255)) ||
         crossing_is_empty(centroids_of(254, 255, 254, 255, 254, 255, 254, 255, 254, 253)))
       board.fail("model", "case empty crossing: wrong answer");
@@ -1328,6 +1379,13 @@
              crossings_sent, triggers_sent, board.stub_words_checked, board.nonempty_stub_words_checked,
              board.events_checked, board.empty_events_checked, board.triggers_dropped_total, ring_words_checked,
              ring_status_checks);
+    if (test_name == "idle") begin
+      $display("idle lines: %0d out_clk edges watched, %0d stub_data changes", idle_edges_watched, idle_line_changes);
+      if (idle_edges_watched == 0)
+        board.fail("idle lines", "no out_clk edge was watched after the link came up");
+      if (idle_line_changes > 0)
+        board.fail("idle lines", $sformatf("stub_data changed %0d times after the link came up", idle_line_changes));
+    end
     if (board.latency_seen)
       $display("FIGURE hit_to_stub_clocks %0.3f", board.max_latency / period);
     if (test_name == "full_load" && board.counted_slots > 1)
@@ -1389,6 +1447,8 @@
       hit_driver();
       output_monitor();
       reset_monitor();
+      if (test_name == "idle")
+        idle_line_monitor();
       begin
         #(400000.0);
         board.fail("watchdog", $sformatf("run %s did not finish within 400 us", test_name));
