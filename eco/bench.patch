diff --git a/tb/watton_model_pkg.sv b/tb/watton_model_pkg.sv
index ebaf717..9baa17f 100644
--- a/tb/watton_model_pkg.sv
+++ b/tb/watton_model_pkg.sv
@@ -216,9 +216,18 @@ package watton_model_pkg;
     int          epoch;
   } slot_t;
 
+  // A status transfer clears link_error in one clk cycle between earliest and latest. A ring reset in that
+  // window may cut it, which leaves it unsure.
+  typedef struct {
+    real earliest;
+    real latest;
+    bit  sure;
+  } status_read_t;
+
   typedef struct {
     int           start;
     logic [143:0] word;
+    bit           error_unsure;
     bit           has_alternative;
     logic [143:0] alternative;
     bit           id_needs_base;
@@ -274,8 +283,12 @@ package watton_model_pkg;
     bit anchored;
     int anchor;
 
-    real link_error_since;
     real link_stops[$];
+    real link_resumes[$];
+    real error_delay;
+    real transfer_delay;
+    status_read_t status_reads[$];
+    int flag_events_checked[2];
     real relock_from;
     int unlocked_at;
     real unlocked_launch;
@@ -308,9 +321,11 @@ package watton_model_pkg;
       in_reset = 1;
       first_slot = -1;
       last_slot = -1;
-      link_error_since = 1.0e30;
       relock_from = 1.0e30;
       reset_epoch = 0;
+      // a failed read comes up to 7 clocks after a stop or slip, a snapshot up to 6 after the first load edge
+      error_delay = 12.0 * core_period;
+      transfer_delay = 8.0 * core_period;
     endfunction
 
     function void fail(string category, string message);
@@ -352,10 +367,9 @@ package watton_model_pkg;
         sent.delete(key - 2000);
     endfunction
 
-    function void link_stop(real time_ns);
+    function void link_stop(real time_ns, real length = 0.0);
       link_stops.push_back(time_ns);
-      if (link_error_since > time_ns)
-        link_error_since = time_ns;
+      link_resumes.push_back(time_ns + length);
     endfunction
 
     // after a phase slip the latency is found again and held to the table for the new phase
@@ -364,9 +378,14 @@ package watton_model_pkg;
       relock_from = time_ns;
     endfunction
 
-    // configuration epochs
+    // configuration epochs, each load also a transfer that clears link_error
     function void config_load(real time_ns, config_t setting, bit core_in_reset);
       config_epoch_t epoch;
+      status_read_t status_read;
+      status_read.earliest = time_ns;
+      status_read.latest = time_ns + transfer_delay;
+      status_read.sure = 1;
+      status_reads.push_back(status_read);
       epoch.setting = setting;
       epoch.earliest = time_ns;
       epoch.latest = time_ns + 1000.0;
@@ -376,6 +395,9 @@ package watton_model_pkg;
 
     function void ring_reset(real time_ns);
       config_epoch_t epoch;
+      foreach (status_reads[index])
+        if (status_reads[index].latest > time_ns)
+          status_reads[index].sure = 0;
       epoch.setting = reset_config();
       epoch.earliest = time_ns + 2.0 * period - 0.01;
       epoch.latest = time_ns + 5.0 * period + 0.01;
@@ -416,7 +438,8 @@ package watton_model_pkg;
       observed.delete();
       drop_times.delete();
       link_stops.delete();
-      link_error_since = 1.0e30;
+      link_resumes.delete();
+      status_reads.delete();
       relock_from = 1.0e30;
       accepted = 0;
       dropped_total = 0;
@@ -791,6 +814,7 @@ package watton_model_pkg;
       expected_event_t event_expected;
       logic [7:0] count;
       bit link_error;
+      bit [1:0] flag;
 
       if (hold) begin
         drop(stage2);
@@ -813,7 +837,10 @@ package watton_model_pkg;
         event_starts.pop_front();
 
       count = accepted[7:0];
-      link_error = stage2 > link_error_since;
+      // the derandomizer takes the flag one clock after S2
+      flag = link_error_choices(stage2 - period, stage2 + 3.0 * period, 1.0e30);
+      link_error = flag[1];
+      event_expected.error_unsure = flag == 2'b11;
       referenced = index - RING_SLOTS;
       reference_since = slots[index].since_release - RING_SLOTS;
       event_expected.start = start;
@@ -883,6 +910,12 @@ package watton_model_pkg;
         wanted.alternative[127:116] = id;
         if (wanted.word[137])
           empty_events_checked++;
+        if (wanted.error_unsure) begin
+          wanted.word[139] = seen.word[139];
+          wanted.alternative[139] = seen.word[139];
+        end
+        else
+          flag_events_checked[wanted.word[139]]++;
         if (seen.start != wanted.start)
           fail("readout", $sformatf("event %0d (trigger at slot %0d after release) starts at out_clk period %0d, expected %0d",
                                     wanted.word[135:128], wanted.trigger_slot, seen.start - first_slot, wanted.start - first_slot));
@@ -915,11 +948,50 @@ package watton_model_pkg;
              (event_starts.size() > 0 && event_starts[event_starts.size() - 1] + EVENT_SLOTS >= last_slot);
     endfunction
 
+    // Values that link_error may hold at some time between from and to: bit 1 for 1, bit 0 for 0. Only the
+    // transfers that start before clears_before count, so that a snapshot is judged without its own clear.
+    // A stop sets the flag in one clk cycle up to error_delay later, and a clear in that same cycle keeps it.
+    function bit [1:0] link_error_choices(real from, real to, real clears_before);
+      bit [1:0] choices;
+      bit cleared;
+      choices = 2'b01;
+      foreach (link_stops[stop]) begin
+        real first;
+        real last;
+        first = link_stops[stop];
+        last = first + error_delay;
+        if (first >= to)
+          continue;
+
+        // set at some time unless surely cleared after the error and before from
+        cleared = 0;
+        foreach (status_reads[index])
+          if (status_reads[index].sure && status_reads[index].earliest > last && status_reads[index].latest < from &&
+              status_reads[index].earliest < clears_before)
+            cleared = 1;
+        if (!cleared)
+          choices[1] = 1;
+
+        // set throughout unless a clear may fall between the error and to
+        if (last < from) begin
+          cleared = 0;
+          foreach (status_reads[index])
+            if (status_reads[index].latest >= first && status_reads[index].earliest < to &&
+                status_reads[index].earliest < clears_before)
+              cleared = 1;
+          if (!cleared)
+            choices[0] = 0;
+        end
+      end
+      return choices;
+    endfunction
+
     // status that the core must report for a snapshot taken between from and to
     function void status_expected(real from, real to, output status_t value, output status_t care,
                                   output bit [3:0] phases);
       int drops_before;
       int drops_within;
+      bit [1:0] flag;
       value = '0;
       care = '0;
       phases = '0;
@@ -943,22 +1015,30 @@ package watton_model_pkg;
         care.dropped_count = '1;
         value.dropped_count = drops_before > 65535 ? 16'hffff : 16'(drops_before);
       end
-      care.link_error = 1;
       care.restart_count = '1;
       care.link_running = 1;
       value.link_running = 1;
       foreach (link_stops[position]) begin
-        if (link_stops[position] < from) begin
-          value.link_error = 1;
-          if (value.restart_count != 4'hf)
-            value.restart_count = value.restart_count + 1;
-        end
-        if (link_stops[position] > from - 2000.0 && link_stops[position] <= to) begin
-          care.link_error = 0;
+        real stop;
+        real resume;
+        stop = link_stops[position];
+        resume = link_resumes[position];
+        if (stop < from && value.restart_count != 4'hf)
+          value.restart_count = value.restart_count + 1;
+
+        // a stop that outlasts the restart window keeps the receiver measuring until hit_clk runs again
+        if (resume > stop + 2000.0 && from > stop + error_delay && to < resume)
+          value.link_running = 0;
+        else if (stop <= to && (stop > from - 2000.0 || (resume > stop + 2000.0 && from < resume + 2000.0))) begin
           care.restart_count = '0;
           care.link_running = 0;
         end
       end
+
+      // the snapshot holds the flag from before its own clear
+      flag = link_error_choices(from, from + transfer_delay, from);
+      care.link_error = flag != 2'b11;
+      value.link_error = flag[1];
       phases = read_phases_between(from, to);
       for (int phase = 0; phase < 3; phase++)
         if (phases == 4'(1 << phase)) begin
diff --git a/tb/watton_sf_tb.sv b/tb/watton_sf_tb.sv
index 19089c5..acac043 100644
--- a/tb/watton_sf_tb.sv
+++ b/tb/watton_sf_tb.sv
@@ -84,7 +84,7 @@ module watton_sf_tb;
     #(hit_phase);
     forever begin
       if (hit_skip > 0) begin
-        board.link_stop($realtime);
+        board.link_stop($realtime, hit_period * hit_skip);
         #(hit_period * hit_skip);
         hit_skip = 0;
       end
@@ -576,10 +576,18 @@ module watton_sf_tb;
     return text;
   endfunction
 
+  // a run may set the link_error that the next status snapshot must hold
+  int wanted_link_error = -1;
+  string wanted_case;
+
   task automatic check_status(status_t seen);
     status_t value;
     status_t care;
     bit [3:0] phases;
+    if (wanted_link_error >= 0 && seen.link_error !== 1'(wanted_link_error))
+      board.fail("status_clear", $sformatf("status loaded at %0.3f ns %s: link_error %b, expected %0d",
+                                           last_load_time, wanted_case, seen.link_error, wanted_link_error));
+    wanted_link_error = -1;
     board.status_expected(last_load_time, last_load_time + 1000.0, value, care, phases);
     value = value | (load_bist_value & load_bist_care);
     care = care | load_bist_care;
@@ -1172,6 +1180,9 @@ module watton_sf_tb;
     crossings(300);
     trigger_every = 0;
     ring_read_status(status);
+    if (status.link_error !== 1'b1 || status.restart_count !== 4'd2 || status.link_running !== 1'b1)
+      board.fail("link", $sformatf("after the slip: link_error %b restart_count %0d link_running %b, expected 1, 2, 1",
+                                   status.link_error, status.restart_count, status.link_running));
 
     // a slip the other way leaves two words unread, and the restart takes the newest
     hit_clock_slip_early();
@@ -1182,6 +1193,12 @@ module watton_sf_tb;
     if (status.link_error !== 1'b1 || status.restart_count !== 4'd3 || status.link_running !== 1'b1)
       board.fail("link", $sformatf("after the early slip: link_error %b restart_count %0d link_running %b, expected 1, 3, 1",
                                    status.link_error, status.restart_count, status.link_running));
+
+    // that read cleared the flag and kept the count
+    ring_read_status(status);
+    if (status.link_error !== 1'b0 || status.restart_count !== 4'd3 || status.link_running !== 1'b1)
+      board.fail("link", $sformatf("a read after the early slip: link_error %b restart_count %0d link_running %b, expected 0, 3, 1",
+                                   status.link_error, status.restart_count, status.link_running));
     drain();
   endtask
 
@@ -1301,8 +1318,253 @@ module watton_sf_tb;
     repeat (16)
       hit_clock_stop(1);
     ring_read_status(status);
-    if (status.restart_count !== 4'hf)
-      board.fail("link", $sformatf("restart_count %0d after sixteen hit_clk stops", status.restart_count));
+    if (status.restart_count !== 4'hf || status.link_error !== 1'b1)
+      board.fail("link", $sformatf("restart_count %0d link_error %b after sixteen hit_clk stops, expected 15 and 1",
+                                   status.restart_count, status.link_error));
+    ring_read_status(status);
+    if (status.restart_count !== 4'hf || status.link_error !== 1'b0)
+      board.fail("link", $sformatf("restart_count %0d link_error %b at the read after that, expected 15 and 0",
+                                   status.restart_count, status.link_error));
+    drain();
+  endtask
+
+  // status_clear run
+  int link_errors_made = 0;
+  int drops_made = 0;
+
+  // a status read whose link_error must be as wanted (-1 for either), with the counts made so far
+  task automatic clear_read(int wanted, string what, output status_t status);
+    logic [77:0] seen;
+    int restarts;
+    if (load_pulse)
+      ring_shift(chain, seen);
+    wanted_link_error = wanted;
+    wanted_case = what;
+    ring_read_status(status);
+    restarts = link_errors_made > 15 ? 15 : link_errors_made;
+    if (status.restart_count !== 4'(restarts) || status.dropped_count !== 16'(drops_made))
+      board.fail("status_clear", $sformatf("status loaded at %0.3f ns %s: restart_count %0d dropped_count %0d, expected %0d and %0d",
+                                           last_load_time, what, status.restart_count, status.dropped_count, restarts,
+                                           drops_made));
+  endtask
+
+  task automatic link_error_made(int periods);
+    hit_clock_stop(periods);
+    link_errors_made++;
+  endtask
+
+  // The hit_clk edge five crossings after the next one is left out, and the load starts offset crossings after
+  // it. Both fall in the middle of a clk cycle, so from one offset to the next the transfer moves by exactly one
+  // crossing against the failed read. The error must show at exactly one of the two reads that follow.
+  task automatic error_against_load(int offset, output bit first, output bit second);
+    real stop;
+    logic [77:0] seen;
+    status_t status;
+    uncertain_until = $realtime + (6 + 1 + 26) * hit_period;
+    quiet_triggers_until = uncertain_until + hit_period;
+    @(posedge hit_clk);
+    stop = $realtime + 5.0 * hit_period;
+    fork
+      begin
+        repeat (4) @(posedge hit_clk);
+        hit_skip = 1;
+      end
+      begin
+        #(stop + offset * hit_period - ring_period / 4.0 - $realtime);
+        ring_load_pulse();
+      end
+    join
+    link_errors_made++;
+    ring_shift(chain, seen);
+    first = seen[0];
+    if (first && seen[1] !== 1'b0)
+      board.fail("status_clear", $sformatf("status loaded at %0.3f ns in the link restart: link_error 1 with link_running %b, expected 0",
+                                           last_load_time, seen[1]));
+    if (seen[3:2] !== 2'd2)
+      board.fail("bench", $sformatf("read phase %0d in the status loaded at %0.3f ns, the offsets need 2", seen[3:2], last_load_time));
+    clear_read(-1, "", status);
+    second = status.link_error;
+    if (first + second != 1)
+      board.fail("status_clear", $sformatf("link error with the load %0d crossings after it (stop at %0.3f ns): link_error %b at the read, then %b, expected 1 at exactly one of them",
+                                           offset, stop, first, second));
+  endtask
+
+  task automatic run_status_clear();
+    status_t status;
+    status_t previous;
+    config_t saved;
+    logic [77:0] seen;
+    real resume;
+    real quiet_end;
+    int align;
+    int flagged;
+    int unflagged;
+    int meeting;
+    bit first;
+    bit second;
+    bit before_seen;
+    bit after_seen;
+    bit order_broken;
+    bit outcome_failed;
+    load_kind = LOAD_FULL_CLUSTER;
+    power_up(reset_config(), 0, 0);
+    crossings(80);
+
+    // Reads in phase 2, the phase of every transfer, so that a failed read can meet one. The phase counter
+    // starts at the release, so another release moves the read phase.
+    clear_read(0, "after the release", status);
+    align = 0;
+    while (status.measured_read_phase !== 2'd2 && align < 3) begin
+      core_reset_pulse(100.0, align);
+      align++;
+      crossings(80);
+      clear_read(0, "after the release", status);
+    end
+    if (status.measured_read_phase !== 2'd2)
+      board.fail("bench", "no release gave read phase 2");
+
+    // triggers dropped under traffic_hold
+    write_hold(1);
+    forced_triggers = 3;
+    crossings(70);
+    write_hold(0);
+    drops_made = 3;
+
+    // an error, events that carry it, and the reads that take it
+    flagged = board.flag_events_checked[1];
+    unflagged = board.flag_events_checked[0];
+    link_error_made(1);
+    forced_triggers = 4;
+    crossings(8);
+    clear_read(1, "after a link error", status);
+    clear_read(0, "with no link error since the previous read", status);
+    forced_triggers = 4;
+    crossings(8);
+    link_error_made(2);
+    forced_triggers = 2;
+    crossings(8);
+    clear_read(1, "after a link error that followed a clear", status);
+    if (board.flag_events_checked[1] < flagged + 6 || board.flag_events_checked[0] < unflagged + 4)
+      board.fail("bench", $sformatf("%0d events with the link error flag and %0d without were checked, expected 6 and 4",
+                                    board.flag_events_checked[1] - flagged, board.flag_events_checked[0] - unflagged));
+
+    // an error in the clock of the transfer
+    before_seen = 0;
+    after_seen = 0;
+    order_broken = 0;
+    outcome_failed = 0;
+    meeting = 0;
+    for (int offset = -2; offset <= 2; offset++) begin
+      error_against_load(offset, first, second);
+      if (first + second != 1) begin
+        outcome_failed = 1;
+        continue;
+      end
+      if (!first) begin
+        if (after_seen)
+          order_broken = 1;
+        before_seen = 1;
+        meeting = offset;
+      end
+      else
+        after_seen = 1;
+    end
+    // the last offset whose error shows only at the later read has the failed read in the clock of the transfer
+    if (!outcome_failed && (!before_seen || !after_seen || order_broken))
+      board.fail("bench", "the offsets did not carry the transfer across the failed read once");
+    else if (!outcome_failed)
+      $display("status_clear: the failed read meets the transfer with the load %0d crossings after the stop", meeting);
+
+    // restart_count saturates, and the flag still follows the reads
+    while (link_errors_made < 15)
+      link_error_made(1);
+    clear_read(1, "after fifteen link errors", status);
+    link_error_made(1);
+    clear_read(1, "after the sixteenth link error", status);
+    clear_read(0, "with restart_count saturated and no new error", status);
+
+    // ring_rst_n alone neither reads nor clears the flag
+    link_error_made(1);
+    ring_reset_assert();
+    #(200.0);
+    ring_reset_release();
+    current = reset_config();
+    crossings(10);
+    clear_read(1, "after a link error and then a ring reset", status);
+    clear_read(0, "with no link error since the previous read", status);
+
+    // a load while rst_n is low reads 0, and the flag stays clear after the release
+    link_error_made(1);
+    core_reset_assert();
+    link_errors_made = 0;
+    drops_made = 0;
+    clear_read(0, "while rst_n is low after a link error", status);
+    core_reset_release();
+    crossings(80);
+    clear_read(0, "after a link error and then rst_n", status);
+
+    // Reads in a link restart with hit_clk left stopped. Both snapshots must be taken before hit_clk runs
+    // again, so the stop lasts 400 crossings.
+    quiet_end = $realtime + (5 + 400 + 26) * hit_period;
+    uncertain_until = quiet_end;
+    quiet_triggers_until = quiet_end + hit_period;
+    crossings(5);
+    hit_skip = 400;
+    resume = $realtime + 400.0 * hit_period;
+    link_errors_made++;
+    crossings(6);
+    clear_read(1, "with hit_clk stopped", status);
+    if (status.link_running !== 1'b0)
+      board.fail("status_clear", $sformatf("status loaded at %0.3f ns with hit_clk stopped: link_running %b, expected 0",
+                                           last_load_time, status.link_running));
+    clear_read(0, "with hit_clk still stopped after a read", status);
+    if (status.link_running !== 1'b0)
+      board.fail("status_clear", $sformatf("status loaded at %0.3f ns with hit_clk still stopped: link_running %b, expected 0",
+                                           last_load_time, status.link_running));
+    if (last_load_time + 1000.0 > resume)
+      board.fail("bench", "the second read with hit_clk stopped came after hit_clk ran again");
+    if ($realtime < quiet_end)
+      #(quiet_end - $realtime);
+    clear_read(0, "after hit_clk ran again", status);
+    if (status.link_running !== 1'b1)
+      board.fail("status_clear", $sformatf("status loaded at %0.3f ns after hit_clk ran again: link_running %b, expected 1",
+                                           last_load_time, status.link_running));
+
+    // A configuration write of one ring_clk cycle takes the error. Its status shifted out is the snapshot of
+    // the previous load, and the next full load replaces the new one unseen.
+    previous = status;
+    link_error_made(1);
+    ring_shift({current, 37'h0}, seen);
+    ring_tick(1'b0, 1'b1);
+    ring_load = 0;
+    load_since_shift = 0;
+    ring_shift(chain, seen);
+    if (seen[36:0] !== previous)
+      board.fail("status_clear", $sformatf("status after a load of one ring_clk cycle: link_error %b restart_count %0d, expected the previous snapshot unchanged (%b, %0d)",
+                                           seen[0], seen[7:4], previous.link_error, previous.restart_count));
+    clear_read(0, "after a link error that a load of one ring_clk cycle took", status);
+
+    // a full configuration write takes the error too, whether or not its status is looked at
+    link_error_made(1);
+    ring_write(current, status);
+    clear_read(0, "after a link error that a configuration write took", status);
+
+    // ring_rst_n between a load and its shift loses the error
+    saved = current;
+    link_error_made(1);
+    ring_load_pulse();
+    ring_reset_assert();
+    #(200.0);
+    ring_reset_release();
+    current = reset_config();
+    clear_read(0, "after a link error whose load a ring reset cut off before the shift", status);
+
+    // ring_rst_n also put the core's copy back to reset values
+    current = saved;
+    ring_write(current, status);
+    clear_read(0, "after the configuration was written again", status);
+    $display("status_clear: %0d events checked with the link error flag and %0d without",
+             board.flag_events_checked[1], board.flag_events_checked[0]);
     drain();
   endtask
 
@@ -1428,6 +1690,7 @@ module watton_sf_tb;
     case (test_name)
       "partial_load", "ring_reset": phase_offset = 0.05;
       "idle", "core_reset", "resync": phase_offset = period - 0.05;
+      "status_clear": phase_offset = picoseconds(period / 2.0);
       default: phase_offset = picoseconds(random.uniform(0.3, period - 0.3));
     endcase
     hit_phase = clock_first_rise + period * random.below(3) + 3.0 * period + phase_offset;
@@ -1467,6 +1730,7 @@ module watton_sf_tb;
       "ring_config": run_ring_config();
       "derandomizer_full": run_derandomizer_full();
       "random": run_random();
+      "status_clear": run_status_clear();
       default: board.fail("bench", $sformatf("unknown test %s", test_name));
     endcase
     report();
