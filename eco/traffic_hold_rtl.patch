--- a/rtl/latency_ring.sv
+++ b/rtl/latency_ring.sv
@@ -144,11 +144,14 @@
   assign crossing_hit = !word_empty && (|slot_hit);
 
   // record entry stage
+  // A crossing is written only if the trigger path was free in its own S2 slot: traffic_hold and a BIST run
+  // are taken here with the crossing, so a switch of either affects the crossings from that slot on and not
+  // the two already in the record pipeline.
   always_ff @(posedge clk_record or negedge rst_n) begin
     if (!rst_n) begin
       entry_valid_q <= 1'b0;
     end else if (record_phase == 2'd2) begin
-      entry_valid_q <= crossing_hit;
+      entry_valid_q <= crossing_hit && !traffic_hold && !bist_select;
     end
   end
 
@@ -220,8 +223,9 @@
   assign record = {record_id_q, stub_word, record_centroids};
 
   // ring access
-  // The crossing at S2 two slots ago is written, so its slot is two behind the current one.
-  assign ring_write = (phase == 2'd2) && record_valid_q && !traffic_hold && !bist_select;
+  // The crossing at S2 two slots ago is written, so its slot is two behind the current one. A BIST run owns
+  // the macros, so a record that reaches the write during a run is dropped and its slot marked empty.
+  assign ring_write = (phase == 2'd2) && record_valid_q && !bist_select;
   assign ring_read = (phase == 2'd1) && occupied_q;
   assign ring_capture = (phase == 2'd2) && occupied_q;
   assign ring_men = ring_write || ring_read;
