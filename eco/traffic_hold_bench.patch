--- a/tb/watton_sf_tb.sv
+++ b/tb/watton_sf_tb.sv
@@ -125,6 +125,7 @@
   bit probe_release = 0;
   real quiet_triggers_until = 0.0;
   real trigger_launch_at = -1.0;
+  real trigger_launches[$];
   real uncertain_until = 0.0;
   int edges_since_release = 0;
   int crossings_sent = 0;
@@ -259,6 +260,9 @@
       end
       if (trigger_launch_at > 0.0 && launch > trigger_launch_at - 1.0 && launch < trigger_launch_at + 1.0)
         command = COMMAND_TRIGGER;
+      foreach (trigger_launches[index])
+        if (launch > trigger_launches[index] - 1.0 && launch < trigger_launches[index] + 1.0)
+          command = COMMAND_TRIGGER;
       if (probe_release && edge_number >= DISCARDED_EDGES - 1 && edge_number <= DISCARDED_EDGES + 2) begin
         centroids = make_centroids(LOAD_FULL);
         command = COMMAND_TRIGGER;
@@ -1328,6 +1332,122 @@
     drain();
   endtask
 
+  // hold_switch run
+  localparam int SWITCH_REACH = 4;
+
+  // A load that switches traffic_hold together with the window, so LOAD_PAIR shows which crossings took it.
+  // Every crossing within SWITCH_REACH of the expected switch is triggered, and again one ring turn later.
+  task automatic hold_switch(bit hold, int first_new, output int first, output int last);
+    config_t setting;
+    logic [77:0] seen;
+    int load_slot;
+    real rise;
+    real launch;
+    setting = current;
+    setting.traffic_hold = hold;
+    setting.window_half_width = hold ? 4'd2 : 4'd5;
+    ring_shift({setting, 37'h0}, seen);
+    slot_ahead(12, load_slot, rise);
+    first = load_slot + first_new - SWITCH_REACH;
+    last = load_slot + first_new + SWITCH_REACH;
+    for (int slot = first; slot <= last; slot++) begin
+      launch = rise + real'(slot - load_slot) * hit_period - board.latency;
+      trigger_launches.push_back(launch);
+      trigger_launches.push_back(launch + real'(RING_SLOTS) * hit_period);
+    end
+    load_pulse_at(rise);
+    current = setting;
+  endtask
+
+  function automatic bit triggered_slot(int slot);
+    int key;
+    if (!board.slots.exists(slot))
+      return 0;
+    key = board.slots[slot].crossing_key;
+    return key >= 0 && board.sent.exists(key) && board.sent[key].command == COMMAND_TRIGGER;
+  endfunction
+
+  // the window tells the configuration of each crossing, and the switch must have two of them on each side
+  function automatic void check_switch(bit hold, int first, int last);
+    int switch_slot;
+    bit taken_new;
+    bit order_broken;
+    switch_slot = -1;
+    order_broken = 0;
+    for (int slot = first; slot <= last; slot++) begin
+      if (!triggered_slot(slot) || !triggered_slot(slot + RING_SLOTS)) begin
+        board.fail("bench", $sformatf("slot %0d or its read-back slot %0d after release carries no trigger",
+                                      slot - board.first_slot, slot + RING_SLOTS - board.first_slot));
+        return;
+      end
+      taken_new = (board.slots[slot].observed === EMPTY_STUB_WORD) == hold;
+      if (taken_new && switch_slot < 0)
+        switch_slot = slot;
+      else if (!taken_new && switch_slot >= 0)
+        order_broken = 1;
+    end
+    if (switch_slot < first + 2 || switch_slot > last - 1 || order_broken)
+      board.fail("bench", $sformatf("traffic_hold %0d was taken at slot %0d after release, outside the triggers at slots %0d to %0d",
+                                    hold, switch_slot < 0 ? -1 : switch_slot - board.first_slot,
+                                    first - board.first_slot, last - board.first_slot));
+    else
+      $display("hold_switch: traffic_hold %0d taken from slot %0d after release, triggers at slots %0d to %0d and %0d slots later",
+               hold, switch_slot - board.first_slot, first - board.first_slot, last - board.first_slot, RING_SLOTS);
+  endfunction
+
+  task automatic run_hold_switch();
+    status_t status;
+    config_t setting;
+    logic [77:0] seen;
+    int load_slot;
+    int first_new;
+    int dropped;
+    int first [2];
+    int last [2];
+    real rise;
+    load_kind = LOAD_PAIR;
+    power_up(reset_config(), 0, random.below(3));
+    crossings(40);
+
+    // transfer delay, from a window that no longer reaches the bend
+    setting = current;
+    setting.window_half_width = 4'd2;
+    ring_shift({setting, 37'h0}, seen);
+    slot_ahead(8, load_slot, rise);
+    load_pulse_at(rise);
+    current = setting;
+    crossings(30);
+    first_new = -1;
+    for (int slot = load_slot; slot < load_slot + 40 && first_new < 0; slot++)
+      if (board.slots.exists(slot) && board.slots[slot].observed === EMPTY_STUB_WORD)
+        first_new = slot;
+    if (first_new < 0) begin
+      board.fail("bench", "no stub word showed the window change");
+      return;
+    end
+    first_new -= load_slot;
+    $display("hold_switch: a load is taken from the crossing of slot %0d after the load slot", first_new);
+    current.window_half_width = 4'd5;
+    ring_write(current, status);
+    crossings(RING_SLOTS + 100);
+
+    // hold on, then off again as soon as the next shift allows
+    hold_switch(1, first_new, first[0], last[0]);
+    hold_switch(0, first_new, first[1], last[1]);
+    crossings(40);
+
+    // The read-backs all come with traffic_hold off, so a drop among them would mean a full derandomizer.
+    dropped = board.triggers_dropped_total;
+    crossings(RING_SLOTS + 20);
+    check_switch(1, first[0], last[0]);
+    check_switch(0, first[1], last[1]);
+    if (board.triggers_dropped_total != dropped)
+      board.fail("bench", $sformatf("%0d read-back triggers were dropped", board.triggers_dropped_total - dropped));
+    trigger_launches.delete();
+    ring_read_status(status);
+    drain();
+  endtask
+
   // status_clear run
   int link_errors_made = 0;
   int drops_made = 0;
@@ -1731,6 +1851,7 @@
       "derandomizer_full": run_derandomizer_full();
       "random": run_random();
       "status_clear": run_status_clear();
+      "hold_switch": run_hold_switch();
       default: board.fail("bench", $sformatf("unknown test %s", test_name));
     endcase
     report();
