`timescale 1ns/1ps

module watton_sf_tb;
  import watton_model_pkg::*;

  localparam int LOAD_EMPTY = 0;
  localparam int LOAD_FULL = 1;
  localparam int LOAD_PARTIAL = 2;
  localparam int LOAD_MIXED = 3;
  localparam int LOAD_SPARSE = 4;
  localparam int LOAD_CLUSTER = 5;
  localparam int LOAD_FULL_CLUSTER = 6;
  localparam int LOAD_PAIR = 7;

  localparam int BIST_NONE = 0;
  localparam int BIST_REQUESTED = 1;
  localparam int BIST_RUNNING = 2;
  localparam int BIST_FINISHED = 3;

  logic        clk = 0;
  logic        rst_n;
  logic        hit_clk = 0;
  logic [39:0] hit_data = '0;
  logic        hit_cmd = 0;
  wire  [17:0] stub_data;
  wire         out_clk;
  wire  [1:0]  ro_data;
  logic        ring_clk = 0;
  logic        ring_rst_n;
  logic        ring_in = 0;
  logic        ring_load = 0;
  wire         ring_out;
  logic        scan_en = 0;
  logic        test_mode = 0;

  watton_sf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_clk    (hit_clk),
    .hit_data   (hit_data),
    .hit_cmd    (hit_cmd),
    .stub_data  (stub_data),
    .out_clk    (out_clk),
    .ro_data    (ro_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  string test_name;
  watton_scoreboard board;
  watton_random random;

  // clocks
  real period;
  real clock_low;
  real clock_high;
  real hit_period;
  real hit_high;
  real hit_phase;
  real clock_first_rise;
  real ring_period = 100.0;
  int hit_skip = 0;
  real hit_slip = 0.0;
  real hit_shorten[$];
  bit shorten_reported = 1;

  function automatic real picoseconds(real value);
    return real'($rtoi(value * 1000.0 + 0.5)) / 1000.0;
  endfunction

  task automatic clock_loop();
    forever begin
      #(clock_low) clk = 1;
      #(clock_high) clk = 0;
    end
  endtask

  task automatic hit_clock_loop();
    #(hit_phase);
    forever begin
      if (hit_skip > 0) begin
        board.link_stop($realtime);
        #(hit_period * hit_skip);
        hit_skip = 0;
      end
      else if (hit_slip > 0.0) begin
        board.link_slip($realtime);
        #(hit_slip);
        hit_phase += hit_slip;
        hit_slip = 0.0;
      end
      else if (hit_shorten.size() > 0) begin
        real length;
        if (!shorten_reported) begin
          board.link_slip($realtime);
          shorten_reported = 1;
        end
        length = hit_period - hit_shorten.pop_front();
        hit_phase -= hit_period - length;
        hit_clk = 1;
        #(picoseconds(length / 2.0)) hit_clk = 0;
        #(length - picoseconds(length / 2.0));
      end
      else begin
        hit_clk = 1;
        #(hit_high) hit_clk = 0;
        #(hit_period - hit_high);
      end
    end
  endtask

  // stimulus state
  int load_kind = LOAD_EMPTY;
  int trigger_one_in = 0;
  int trigger_every = 0;
  int reserved_one_in = 0;
  int forced_triggers = 0;
  bit forced_command_valid = 0;
  logic [1:0] forced_command;
  bit probe_release = 0;
  real quiet_triggers_until = 0.0;
  real trigger_launch_at = -1.0;
  real uncertain_until = 0.0;
  int edges_since_release = 0;
  int crossings_sent = 0;
  int triggers_sent = 0;

  function automatic logic [7:0] near(int position, int reach);
    int value;
    value = position + random.range(-reach, reach);
    if (value < 0)
      value = 0;
    if (value > 253)
      value = 253;
    return 8'(value);
  endfunction

  // +empty_fixed sends every empty slot as 255, as an idle link master does, for the power runs
  bit empty_fixed = 0;

  function automatic logic [7:0] empty_slot();
    logic [7:0] code;
    code = random.below(2) == 0 ? 8'd254 : 8'd255;
    return empty_fixed ? 8'd255 : code;
  endfunction

  function automatic logic [79:0] make_centroids(int kind);
    logic [7:0] slot_value [10];
    logic [79:0] centroids;
    int seed_slot;
    int choice;
    for (int index = 0; index < 10; index++)
      slot_value[index] = empty_slot();
    if (kind == LOAD_MIXED) begin
      choice = random.below(10);
      kind = choice < 3 ? LOAD_FULL : choice < 5 ? LOAD_CLUSTER : choice < 7 ? LOAD_PARTIAL : choice < 9 ? LOAD_EMPTY : LOAD_SPARSE;
    end
    if (kind == LOAD_FULL_CLUSTER)
      kind = random.below(2) == 0 ? LOAD_FULL : LOAD_CLUSTER;
    case (kind)
      LOAD_FULL: begin
        for (int index = 0; index < 4; index++)
          slot_value[index] = 8'(random.range(0, 253));
        slot_value[4] = near(slot_value[0], 3);
        for (int index = 5; index < 10; index++)
          slot_value[index] = random.below(3) != 0 ? near(slot_value[random.below(4)], 9) : 8'(random.range(0, 253));
      end
      LOAD_PARTIAL: begin
        seed_slot = random.below(4);
        slot_value[seed_slot] = 8'(random.range(0, 253));
        choice = 4 + random.below(6);
        slot_value[choice] = near(slot_value[seed_slot], 6);
        choice = 4 + (choice - 4 + 1 + random.below(5)) % 6;
        slot_value[choice] = 8'(random.range(0, 253));
      end
      // seeds bunched within a few positions, which exercises the ranking of close stubs
      LOAD_CLUSTER: begin
        choice = 3 + 4 * random.below(8);
        seed_slot = random.range(0, 253 - choice);
        for (int index = 0; index < 4; index++)
          slot_value[index] = 8'(seed_slot + random.range(0, choice));
        for (int index = 4; index < 10; index++)
          if (random.below(5) != 0)
            slot_value[index] = near(slot_value[random.below(4)], 8);
      end
      // one stub, bend +4, so a window of 3 or less finds nothing
      LOAD_PAIR: begin
        seed_slot = random.range(0, 249);
        slot_value[0] = 8'(seed_slot);
        slot_value[4] = 8'(seed_slot + 4);
      end
      LOAD_EMPTY: ;
      default:
        for (int index = 0; index < 10; index++)
          if (random.below(2) == 0)
            slot_value[index] = 8'(random.range(0, 253));
    endcase
    for (int index = 0; index < 10; index++)
      centroids[79 - 8 * index -: 8] = slot_value[index];
    return centroids;
  endfunction

  // hit link driver
  // A two-state simulation for power turns the unknown settle window into pulses, so +settle_known keeps
  // the old value there.
  bit settle_unknown = 1;

  task automatic launch_half(logic [39:0] data, logic command_bit);
    real settle;
    settle = random.uniform(0.5, 4.5);
    #(0.25);
    if (settle_unknown) begin
      hit_data = 'x;
      hit_cmd = 1'bx;
    end
    #(settle - 0.25);
    hit_data = data;
    hit_cmd = command_bit;
  endtask

  task automatic hit_driver();
    real launch;
    int edge_number;
    logic [79:0] centroids;
    logic [1:0] command;
    forever begin
      @(posedge hit_clk);
      launch = $realtime;
      edge_number = 0;
      if (rst_n) begin
        edges_since_release++;
        edge_number = edges_since_release;
      end

      command = COMMAND_IDLE;
      centroids = make_centroids(load_kind);
      if (launch >= uncertain_until) begin
        if (forced_command_valid) begin
          command = forced_command;
          forced_command_valid = 0;
        end
        else if (launch >= quiet_triggers_until) begin
          if (forced_triggers > 0) begin
            command = COMMAND_TRIGGER;
            forced_triggers--;
          end
          else if (trigger_every > 0 && crossings_sent % trigger_every == 0)
            command = COMMAND_TRIGGER;
          else if (trigger_one_in > 0 && random.below(trigger_one_in) == 0)
            command = COMMAND_TRIGGER;
          else if (reserved_one_in > 0 && random.below(reserved_one_in) == 0)
            command = COMMAND_RESERVED;
        end
      end
      if (trigger_launch_at > 0.0 && launch > trigger_launch_at - 1.0 && launch < trigger_launch_at + 1.0)
        command = COMMAND_TRIGGER;
      if (probe_release && edge_number >= DISCARDED_EDGES - 1 && edge_number <= DISCARDED_EDGES + 2) begin
        centroids = make_centroids(LOAD_FULL);
        command = COMMAND_TRIGGER;
      end
      if (command == COMMAND_TRIGGER)
        triggers_sent++;
      crossings_sent++;
      board.hit_crossing(launch, centroids, command, rst_n ? board.reset_epoch : -1, edge_number, launch < uncertain_until);

      // each half settles 0.5 to 4.5 ns after its edge, unknown from 0.25 ns until then
      launch_half(centroids[79:40], command[1]);
      @(negedge hit_clk);
      launch_half(centroids[39:0], command[0]);
    end
  endtask

  // output monitor
  real core_fall = -1.0;
  int slot_index = 0;
  real previous_rise = -1.0;
  bit capturing = 0;
  int capture_start;
  int capture_count;
  logic [143:0] capture;

  task automatic readout_slot(int index, logic [1:0] at_rise, logic [1:0] at_fall);
    if ($isunknown({at_rise, at_fall}))
      board.fail("readout", $sformatf("ro_data unknown at out_clk period %0d after release", index - board.first_slot));
    if (!capturing) begin
      if (at_rise[0] === 1'b1) begin
        capturing = 1;
        capture_start = index;
        capture_count = 0;
      end
      else begin
        if (at_rise !== 2'b00 || at_fall !== 2'b00)
          board.fail("readout", $sformatf("ro_data %b/%b between events at out_clk period %0d after release",
                                          at_rise, at_fall, index - board.first_slot));
        return;
      end
    end
    capture[143 - 2 * capture_count] = at_rise[0];
    capture[142 - 2 * capture_count] = at_fall[0];
    capture[71 - 2 * capture_count] = at_rise[1];
    capture[70 - 2 * capture_count] = at_fall[1];
    capture_count++;
    if (capture_count == EVENT_SLOTS) begin
      capturing = 0;
      board.observed_event(capture_start, capture);
    end
  endtask

  task automatic output_monitor();
    real rise;
    real fall;
    logic [17:0] upper;
    logic [17:0] lower;
    logic [1:0] readout_rise;
    logic [1:0] readout_fall;
    forever begin
      @(posedge out_clk);
      rise = $realtime;
      if (core_fall > previous_rise)
        capturing = 0;
      upper = stub_data;
      readout_rise = ro_data;
      if (!rst_n && rise > 1.0)
        board.fail("reset", $sformatf("out_clk rose at %0.3f ns while rst_n was low", rise));
      if (test_mode)
        board.fail("test mode", $sformatf("out_clk rose at %0.3f ns in test mode", rise));
      if (previous_rise > core_fall && previous_rise > 0.0 &&
          (rise - previous_rise > 3.0 * period + 0.01 || rise - previous_rise < 3.0 * period - 0.01))
        board.fail("out_clk", $sformatf("out_clk period %0.3f ns at %0.3f ns", rise - previous_rise, rise));
      previous_rise = rise;
      @(negedge out_clk);
      fall = $realtime;
      lower = stub_data;
      readout_fall = ro_data;
      if (core_fall >= rise) begin
        capturing = 0;
        continue;
      end
      if (fall - rise > 1.5 * period + 0.01 || fall - rise < 1.5 * period - 0.01)
        board.fail("out_clk", $sformatf("out_clk high for %0.3f ns at %0.3f ns", fall - rise, rise));
      slot_index++;
      board.out_slot(slot_index, rise, {upper, lower});
      readout_slot(slot_index, readout_rise, readout_fall);
    end
  endtask

  // idle output while rst_n is low
  task automatic reset_monitor();
    forever begin
      @(clk);
      if (!rst_n && $realtime > core_fall + 1.0 && core_fall >= 0.0) begin
        if (out_clk !== 1'b0)
          board.fail("reset", $sformatf("out_clk is %b at %0.3f ns while rst_n is low", out_clk, $realtime));
        if (ro_data !== 2'b00)
          board.fail("reset", $sformatf("ro_data is %b at %0.3f ns while rst_n is low", ro_data, $realtime));
        // in test mode the stub lines carry the scan chains' outputs instead
        if (!test_mode && stub_data !== EMPTY_STUB_WORD[17:0])
          board.fail("reset", $sformatf("stub_data is %h at %0.3f ns while rst_n is low", stub_data, $realtime));
      end
    end
  endtask

  // Once the link runs in the idle run, no stub_data line may change until the run ends. Test mode hands the
  // lines to the scan chains, so the watch pauses there and resumes when the link runs again.
  int idle_edges_watched = 0;
  int idle_line_changes = 0;
  bit idle_watch_started = 0;
  logic [17:0] idle_lines;

  task automatic idle_line_change(string when);
    logic [17:0] changed;
    string lines;
    changed = stub_data ^ idle_lines;
    lines = "";
    for (int line = 17; line >= 0; line--)
      if (changed[line] !== 1'b0)
        lines = {lines, lines == "" ? "" : ", ", $sformatf("%0d", line)};
    idle_line_changes++;
    if (idle_line_changes <= 8)
      $error("idle lines: stub_data lines %s changed at %0.3f ns %s, %h to %h", lines, $realtime, when, idle_lines,
             stub_data);
    else if (idle_line_changes == 9)
      $display("idle lines: further changes are counted only");
    idle_lines = stub_data;
  endtask

  task automatic idle_line_monitor();
    logic out_clk_before;
    forever begin
      // the link takes its first word on the 19th hit_clk rise after a release
      wait (rst_n === 1'b1 && test_mode === 1'b0 && edges_since_release > DISCARDED_EDGES);
      if (!idle_watch_started) begin
        idle_watch_started = 1;
        idle_lines = stub_data;
        $display("idle lines: watched from %0.3f ns, stub_data %h", $realtime, idle_lines);
      end
      else if (stub_data !== idle_lines)
        idle_line_change("when the link ran again after test mode");
      out_clk_before = out_clk;
      while (test_mode === 1'b0) begin
        @(stub_data, out_clk, test_mode);
        if (test_mode !== 1'b0)
          break;
        if (out_clk !== out_clk_before) begin
          out_clk_before = out_clk;
          idle_edges_watched++;
        end
        if (stub_data !== idle_lines)
          idle_line_change("after the link came up");
      end
    end
  endtask

  // timing helpers
  function automatic real distance_to_edges(real when);
    real from_clock;
    real from_hit;
    real half;
    half = period / 2.0;
    from_clock = when - clock_first_rise - $floor((when - clock_first_rise) / half) * half;
    if (half - from_clock < from_clock)
      from_clock = half - from_clock;
    from_hit = when - hit_phase - $floor((when - hit_phase) / (hit_period / 2.0)) * (hit_period / 2.0);
    if (hit_period / 2.0 - from_hit < from_hit)
      from_hit = hit_period / 2.0 - from_hit;
    return from_clock < from_hit ? from_clock : from_hit;
  endfunction

  task automatic clear_of_edges(real margin);
    while (distance_to_edges($realtime) < margin)
      #(0.5);
  endtask

  // an instant a few ns after the clk edge that lies align clocks behind a hit_clk edge
  task automatic aligned_instant(int align);
    real offset;
    real hit_offset;
    @(posedge hit_clk);
    @(posedge clk);
    repeat (align) @(posedge clk);
    hit_offset = hit_phase - clock_first_rise - $floor((hit_phase - clock_first_rise) / period) * period;
    offset = (hit_offset > 1.5 && hit_offset < 3.5) ? 5.0 : 2.5;
    #(offset);
    clear_of_edges(0.7);
  endtask

  task automatic crossings(int count);
    #(hit_period * count);
  endtask

  // resets
  task automatic core_reset_assert();
    clear_of_edges(0.7);
    rst_n = 0;
    core_fall = $realtime;
    board.core_reset($realtime);
  endtask

  task automatic core_reset_release();
    clear_of_edges(0.5);
    rst_n = 1;
    edges_since_release = 0;
    board.core_release($realtime);
  endtask

  task automatic core_reset_pulse(real length, int align);
    aligned_instant(align);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  // register ring master
  logic [77:0] chain;
  logic [77:0] chain_known;
  int ring_edges = 0;
  bit load_pulse = 0;
  bit load_since_shift = 0;
  real last_load_time = 0.0;
  status_t load_bist_value;
  status_t load_bist_care;
  int bist_state = BIST_NONE;
  int bist_runs = 0;
  int ring_status_checks = 0;
  int ring_words_checked = 0;

  function automatic logic [77:0] ring_reset_word();
    status_t status;
    status = '0;
    return {reset_config(), status};
  endfunction

  function automatic void bist_expectation(output status_t value, output status_t care);
    value = '0;
    care = '0;
    case (bist_state)
      BIST_NONE: begin
        care.bist_fail = '1;
        care.bist_done = '1;
        care.bist_busy = 1;
      end
      BIST_REQUESTED:
        if (board.last_event_end() > $realtime + 200.0) begin
          care.bist_busy = 1;
          care.bist_done = '1;
          care.bist_fail = '1;
          if (bist_runs > 0)
            value.bist_done = '1;
        end
      BIST_FINISHED: begin
        care.bist_fail = '1;
        care.bist_done = '1;
        care.bist_busy = 1;
        value.bist_done = '1;
      end
      default: ;
    endcase
  endfunction

  task automatic ring_tick(logic data_in, logic load);
    logic settled;
    ring_in = data_in;
    ring_load = load;
    #(ring_period / 4.0);
    ring_clk = 1;
    if (ring_rst_n) begin
      ring_edges++;
      if (ring_edges >= 4) begin
        if (load) begin
          if (!load_pulse) begin
            load_pulse = 1;
            last_load_time = $realtime;
            load_since_shift = 1;
            if (chain_known[77:37] !== '1)
              board.fail("bench", "ring load with configuration bits of unknown value");
            board.config_load($realtime, config_t'(chain[77:37]), !rst_n);
            bist_expectation(load_bist_value, load_bist_care);
            chain_known[36:0] = '0;
          end
        end
        else begin
          load_pulse = 0;
          chain = {data_in, chain[77:1]};
          chain_known = {1'b1, chain_known[77:1]};
        end
      end
    end
    #(ring_period / 4.0);
    settled = ring_out;
    #(ring_period / 4.0);
    ring_clk = 0;
    #(ring_period / 4.0);
    if (ring_out !== settled)
      board.fail("ring", $sformatf("ring_out changed between ring_clk edges at %0.3f ns", $realtime));
  endtask

  // the first three edges after ring_rst_n are ignored, and ones shifted there must not appear
  task automatic ring_prepare();
    while (ring_edges < 3)
      ring_tick(1'b1, 1'b0);
  endtask

  function automatic string phase_choices(bit [3:0] phases);
    string text;
    if (phases == '0)
      return "any";
    text = "";
    for (int phase = 0; phase < 4; phase++)
      if (phases[phase])
        text = text == "" ? $sformatf("%0d", phase) : $sformatf("%s or %0d", text, phase);
    return text;
  endfunction

  task automatic check_status(status_t seen);
    status_t value;
    status_t care;
    bit [3:0] phases;
    board.status_expected(last_load_time, last_load_time + 1000.0, value, care, phases);
    value = value | (load_bist_value & load_bist_care);
    care = care | load_bist_care;
    ring_status_checks++;
    if (board.verbose > 0)
      $display("status loaded at %0.3f ns: %b, expected %b where %b, phase %s", last_load_time, seen, value, care,
               phase_choices(phases));
    if ($isunknown(seen))
      board.fail("status", $sformatf("status read at %0.3f ns has unknown bits: %b", last_load_time, seen));
    if (((seen ^ value) & care) != '0 || (phases != '0 && !phases[seen.measured_read_phase]))
      board.fail("status", $sformatf("status loaded at %0.3f ns: seen busy %0d done %b fail %b dropped %0d restarts %0d phase %0d running %0d error %0d, expected (where checked) busy %0d done %b fail %b dropped %0d restarts %0d phase %s running %0d error %0d, checked %b",
                                     last_load_time, seen.bist_busy, seen.bist_done, seen.bist_fail, seen.dropped_count,
                                     seen.restart_count, seen.measured_read_phase, seen.link_running, seen.link_error,
                                     value.bist_busy, value.bist_done, value.bist_fail, value.dropped_count,
                                     value.restart_count, phase_choices(phases), value.link_running, value.link_error, care));
  endtask

  function automatic string ring_differences(logic [77:0] seen, logic [77:0] wanted, logic [77:0] known);
    string names [12];
    int high [12];
    int low [12];
    string text;
    names = '{"bist_start", "traffic_hold", "read_phase_override", "read_phase_override_enable", "region_offset",
              "window_half_width", "status bit 36 to 31", "status bit 30 to 25", "status bit 24",
              "status bit 23 to 8", "status bit 7 to 4", "status bit 3 to 0"};
    high = '{77, 76, 75, 73, 72, 40, 36, 30, 24, 23, 7, 3};
    low = '{77, 76, 74, 73, 41, 37, 31, 25, 24, 8, 4, 0};
    text = "";
    for (int field = 0; field < 12; field++) begin
      logic [77:0] mask;
      mask = ((78'd1 << (high[field] - low[field] + 1)) - 78'd1) << low[field];
      if ((((seen ^ wanted) & known) & mask) != '0 || $isunknown(seen & mask))
        text = {text, $sformatf(" %s seen %0h, expected %0h", names[field], (seen & mask) >> low[field],
                                (wanted & mask) >> low[field])};
    end
    return text;
  endfunction

  task automatic ring_shift(logic [77:0] data_in, output logic [77:0] data_out);
    logic [77:0] chain_before;
    logic [77:0] known_before;
    bit after_load;
    ring_prepare();
    chain_before = chain;
    known_before = chain_known;
    after_load = load_since_shift;
    for (int index = 0; index < RING_BITS; index++) begin
      data_out[index] = ring_out;
      ring_tick(data_in[index], 1'b0);
    end
    ring_words_checked++;
    if ($isunknown(data_out) || ((data_out ^ chain_before) & known_before) != '0)
      board.fail("ring", $sformatf("ring read at %0.3f ns:%s (seen %020h, expected %020h where known %020h)",
                                   $realtime, ring_differences(data_out, chain_before, known_before), data_out,
                                   chain_before, known_before));
    if (after_load) begin
      load_since_shift = 0;
      check_status(status_t'(data_out[36:0]));
    end
  endtask

  task automatic ring_load_pulse();
    ring_prepare();
    repeat (4)
      ring_tick(1'b0, 1'b1);
    ring_load = 0;
  endtask

  task automatic ring_write(config_t setting, output status_t status);
    logic [77:0] seen;
    ring_shift({setting, 37'h0}, seen);
    status = status_t'(seen[36:0]);
    ring_load_pulse();
  endtask

  // a load needs an edge with ring_load low since the last one, so a write is followed by a full turn first
  task automatic ring_read_status(output status_t status);
    logic [77:0] seen;
    if (load_pulse)
      ring_shift(chain, seen);
    ring_load_pulse();
    ring_shift(chain, seen);
    status = status_t'(seen[36:0]);
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 0;
    board.ring_reset($realtime);
    chain = ring_reset_word();
    chain_known = '1;
    ring_edges = 0;
    load_pulse = 0;
    load_since_shift = 0;
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1;
    ring_edges = 0;
  endtask

  // a write whose load is cut by ring_rst_n (which) or rst_n in the given ring_clk cycle of the load
  task automatic ring_write_with_reset(config_t setting, int cycle, bit which_ring);
    logic [77:0] seen;
    real offset;
    ring_shift({setting, 37'h0}, seen);
    offset = cycle == 0 ? 10.0 : (cycle - 1) * ring_period + ring_period / 2.0 + 20.0;
    fork
      begin
        repeat (4)
          ring_tick(1'b0, 1'b1);
        ring_load = 0;
      end
      begin
        #(offset);
        if (which_ring) begin
          ring_reset_assert();
          #(200.0);
          ring_reset_release();
        end
        else begin
          core_reset_assert();
          #(100.0);
          core_reset_release();
        end
      end
    join
  endtask

  config_t current;

  function automatic config_t random_config();
    config_t setting;
    setting = reset_config();
    setting.window_half_width = 4'(random.below(16));
    for (int region = 0; region < 8; region++)
      setting.region_offset[4 * region +: 4] = 4'(random.range(-8, 7));
    return setting;
  endfunction

  // changes of traffic_hold are kept clear of triggers
  task automatic write_hold(bit hold);
    status_t status;
    quiet_triggers_until = 1.0e30;
    current.traffic_hold = hold;
    ring_write(current, status);
    quiet_triggers_until = last_load_time + 1300.0;
  endtask

  task automatic hit_clock_stop(int periods);
    real quiet_end;
    quiet_end = $realtime + (5 + periods + 26) * hit_period;
    uncertain_until = quiet_end;
    quiet_triggers_until = quiet_end + hit_period;
    crossings(5);
    hit_skip = periods;
    #(quiet_end - $realtime);
  endtask

  // One hit_clk period is stretched so that the write lands two clk edges later, which the level check at the
  // read must see. The hit_clk phase stays moved, so the latency is measured anew.
  task automatic hit_clock_slip();
    real quiet_end;
    real after_edge;
    real stretch;
    after_edge = hit_phase - clock_first_rise - $floor((hit_phase - clock_first_rise) / period) * period;
    stretch = picoseconds(period - after_edge + 1.5 * period);
    if (stretch > hit_period / 2.0 - 0.3 && stretch < hit_period / 2.0 + 0.3)
      stretch += 0.6;
    quiet_end = $realtime + (5 + 1 + 26) * hit_period;
    uncertain_until = quiet_end;
    quiet_triggers_until = quiet_end + hit_period;
    crossings(5);
    hit_slip = stretch;
    #(quiet_end - $realtime);
  endtask

  // Two hit_clk periods are shortened so that each write lands one clk edge earlier. The second write
  // then arrives before the read of the previous word, so the level check sees two unread words.
  task automatic hit_clock_slip_early();
    real quiet_end;
    real after_edge;
    after_edge = hit_phase - clock_first_rise - $floor((hit_phase - clock_first_rise) / period) * period;
    quiet_end = $realtime + (5 + 2 + 26) * hit_period;
    uncertain_until = quiet_end;
    quiet_triggers_until = quiet_end + hit_period;
    crossings(5);
    shorten_reported = 0;
    hit_shorten.push_back(picoseconds(after_edge + 0.5 * period));
    hit_shorten.push_back(period);
    #(quiet_end - $realtime);
  endtask

  // an out_clk period some slots ahead of the last one seen, and its rising edge
  task automatic slot_ahead(int ahead, output int slot, output real rise);
    @(negedge out_clk);
    #(1.0);
    slot = board.last_slot + ahead;
    rise = board.last_rise + real'(ahead) * hit_period;
  endtask

  // the first load edge half a clk period after that rising edge, in the middle of phase 2
  task automatic load_pulse_at(real rise);
    #(rise + 0.5 * period - ring_period / 4.0 - $realtime);
    ring_load_pulse();
  endtask

  task automatic power_up(config_t setting, bit write_config, int align);
    status_t status;
    current = setting;
    rst_n = 0;
    ring_rst_n = 0;
    core_fall = 0.0;
    chain = ring_reset_word();
    chain_known = '1;
    #(150.0);
    ring_reset_release();
    if (write_config)
      ring_write(setting, status);
    #(200.0);
    aligned_instant(align);
    core_reset_release();
  endtask

  task automatic drain();
    int waited;
    trigger_one_in = 0;
    trigger_every = 0;
    forced_triggers = 0;
    waited = 0;
    while ((board.readout_busy() || capturing) && waited < 3000) begin
      crossings(10);
      waited += 10;
    end
    crossings(60);
  endtask

  // runs
  task automatic run_full_load();
    config_t setting;
    status_t status;
    setting = reset_config();
    for (int region = 0; region < 8; region++)
      setting.region_offset[4 * region +: 4] = 4'(random.range(-3, 3));
    load_kind = LOAD_FULL;
    trigger_one_in = 40;
    power_up(setting, 1, random.below(3));
    crossings(2400);
    ring_read_status(status);
    drain();
  endtask

  task automatic run_partial_load();
    status_t status;
    load_kind = LOAD_PARTIAL;
    trigger_one_in = 400;
    power_up(reset_config(), 0, 1);
    crossings(2600);
    forced_triggers = 3;
    crossings(10);
    ring_read_status(status);
    drain();
  endtask

  task automatic run_idle();
    status_t status;
    real test_mode_release;
    int test_mode_phase [2];
    load_kind = LOAD_EMPTY;
    power_up(reset_config(), 0, 2);
    crossings(1200);
    ring_read_status(status);
    crossings(100);

    // In test mode rst_n acts on the core directly, so the phase counter runs from a release inside test
    // mode, and the first out_clk rise after test mode ends keeps its place against that release, however
    // long test mode lasted.
    ring_reset_assert();
    foreach (test_mode_phase[trial]) begin
      aligned_instant(0);
      core_reset_assert();
      repeat (4) @(posedge clk);
      #(period / 4.0);
      test_mode <= 1;
      repeat (4) @(posedge clk);
      #(period / 4.0);
      core_reset_release();
      @(posedge clk);
      test_mode_release = $realtime;
      repeat (30 + trial) @(posedge clk);
      #(period / 4.0);

      // The release of test_mode can raise out_clk in the same time step. It is stored nonblocking so
      // that the wait below is armed before that rise in every simulator.
      test_mode <= 0;
      @(posedge out_clk);
      test_mode_phase[trial] = $rtoi($floor(($realtime - test_mode_release) / period + 0.5)) % 3;
      core_reset_assert();
      crossings(2);
    end
    if (test_mode_phase[0] != test_mode_phase[1])
      board.fail("test mode", $sformatf("out_clk rose %0d and %0d clk periods past a multiple of three after a release in test mode",
                                        test_mode_phase[0], test_mode_phase[1]));

    // out_clk held low in test mode, then back to operation through both resets
    core_reset_assert();
    ring_reset_assert();
    test_mode <= 1;
    crossings(4);
    core_reset_release();
    ring_reset_release();
    repeat (20) begin
      crossings(1);
      scan_en = ~scan_en;
    end
    scan_en = 0;
    core_reset_assert();
    ring_reset_assert();
    crossings(4);
    test_mode <= 0;
    crossings(4);
    ring_reset_release();
    core_reset_release();
    crossings(300);
    ring_read_status(status);
    crossings(100);
  endtask

  task automatic run_bist();
    status_t status;
    real wait_time;
    int polls;
    bit busy_seen;
    load_kind = LOAD_FULL_CLUSTER;
    trigger_one_in = 40;
    power_up(reset_config(), 0, random.below(3));
    crossings(600);

    // no run without traffic_hold, and events queued when the hold comes
    forced_triggers = 20;
    crossings(22);
    current.bist_start = 1;
    ring_write(current, status);
    crossings(20);
    current.traffic_hold = 1;
    bist_state = BIST_REQUESTED;
    quiet_triggers_until = 1.0e30;
    ring_write(current, status);
    quiet_triggers_until = last_load_time + 1300.0;
    if (board.last_event_end() < last_load_time + 1500.0)
      board.fail("bench", "the readout had drained before the BIST request was loaded");

    // a snapshot while the last queued event is sent finds the run not started
    wait_time = board.last_event_end() - 500.0 - ring_period * (load_pulse ? 78.25 : 0.25) - $realtime;
    if (wait_time > 0.0)
      #(wait_time);
    ring_read_status(status);

    busy_seen = 0;
    polls = 0;
    do begin
      ring_read_status(status);
      polls++;
      if (status.bist_busy === 1'b1) begin
        busy_seen = 1;
        bist_state = BIST_RUNNING;
      end
    end while (!(busy_seen && status.bist_busy === 1'b0) && polls < 14);
    if (!busy_seen)
      board.fail("bist", "bist_busy was never seen set");
    if (status.bist_busy !== 1'b0 || status.bist_done !== 6'h3f || status.bist_fail !== 6'h00)
      board.fail("bist", $sformatf("after the run: busy %b done %b fail %b, expected busy 0, every done bit and no fail bit",
                                   status.bist_busy, status.bist_done, status.bist_fail));
    bist_state = BIST_FINISHED;
    bist_runs++;

    // no second run while bist_start stays 1
    ring_read_status(status);
    ring_read_status(status);

    current.traffic_hold = 0;
    current.bist_start = 0;
    write_hold(0);
    crossings(700);
    ring_read_status(status);
    drain();
    bist_after_idle_read();
  endtask

  // A request lands while the only queued event is read from an idle readout. The transfer delay is
  // measured first with a window change, so the trigger can be placed in the last crossing before the hold.
  task automatic bist_after_idle_read();
    status_t status;
    config_t setting;
    logic [77:0] seen;
    int load_slot;
    int first_new;
    int trigger_slot;
    int polls;
    bit busy_seen;
    real rise;
    load_kind = LOAD_PAIR;
    quiet_triggers_until = 1.0e30;
    crossings(40);

    // transfer delay, from a window that no longer reaches the bend
    setting = current;
    setting.window_half_width = 4'd2;
    ring_shift({setting, 37'h0}, seen);
    slot_ahead(8, load_slot, rise);
    load_pulse_at(rise);
    current = setting;
    crossings(30);
    first_new = -1;
    for (int slot = load_slot; slot < load_slot + 40 && first_new < 0; slot++)
      if (board.slots.exists(slot) && board.slots[slot].observed === EMPTY_STUB_WORD)
        first_new = slot;
    if (first_new < 0) begin
      board.fail("bench", "no stub word showed the window change");
      return;
    end
    first_new -= load_slot;

    // hold and start together, the trigger in the last crossing before them
    setting.window_half_width = 4'd5;
    setting.traffic_hold = 1;
    setting.bist_start = 1;
    ring_shift({setting, 37'h0}, seen);
    bist_state = BIST_REQUESTED;
    slot_ahead(8, load_slot, rise);
    trigger_slot = load_slot + first_new - 1;
    trigger_launch_at = rise + real'(first_new - 1) * hit_period - board.latency;
    load_pulse_at(rise);

    // one shift and a second load take a snapshot while the event is sent
    ring_tick(1'b1, 1'b0);
    ring_load_pulse();
    if (load_bist_care.bist_busy !== 1'b1)
      board.fail("bench", "the second snapshot was not taken while the event was sent");
    current = config_t'(chain[77:37]);
    trigger_launch_at = -1.0;
    ring_shift(chain, seen);
    if (board.slots[trigger_slot].epoch < 0 || board.slots[trigger_slot + 1].epoch < 0 ||
        board.epochs[board.slots[trigger_slot].epoch].setting.traffic_hold !== 1'b0 ||
        board.epochs[board.slots[trigger_slot + 1].epoch].setting.traffic_hold !== 1'b1)
      board.fail("bench", $sformatf("the trigger at slot %0d is not the last crossing before the hold", trigger_slot - board.first_slot));

    busy_seen = 0;
    polls = 0;
    do begin
      ring_read_status(status);
      polls++;
      if (status.bist_busy === 1'b1) begin
        busy_seen = 1;
        bist_state = BIST_RUNNING;
      end
    end while (!(busy_seen && status.bist_busy === 1'b0) && polls < 14);
    if (!busy_seen)
      board.fail("bist", "bist_busy was never seen set in the second run");
    if (status.bist_busy !== 1'b0 || status.bist_done !== 6'h3f || status.bist_fail !== 6'h00)
      board.fail("bist", $sformatf("after the second run: busy %b done %b fail %b, expected busy 0, every done bit and no fail bit",
                                   status.bist_busy, status.bist_done, status.bist_fail));
    bist_state = BIST_FINISHED;
    bist_runs++;

    current.traffic_hold = 0;
    current.bist_start = 0;
    write_hold(0);
    load_kind = LOAD_FULL_CLUSTER;
    crossings(100);
    ring_read_status(status);
    drain();
  endtask

  task automatic run_core_reset();
    status_t status;
    config_t first;
    config_t second;
    load_kind = LOAD_FULL_CLUSTER;
    trigger_one_in = 40;
    probe_release = 1;
    power_up(reset_config(), 0, 0);
    crossings(560);

    // minimum length in mid-traffic, released in each phase
    for (int align = 1; align <= 3; align++) begin
      core_reset_pulse(100.0, align);
      crossings(260);
    end

    // rst_n in each ring_clk cycle of a configuration load
    for (int cycle = 0; cycle <= 4; cycle++) begin
      config_t setting;
      setting = random_config();
      ring_write_with_reset(setting, cycle, 0);
      current = setting;
      crossings(60);
    end
    ring_read_status(status);

    // two loads while rst_n is held low
    core_reset_assert();
    first = random_config();
    second = random_config();
    second.window_half_width = 4'((window_of(first) + 3) % (WINDOW_REACH + 1));
    ring_write(first, status);
    ring_write(second, status);
    current = second;
    aligned_instant(1);
    core_reset_release();
    crossings(200);
    ring_read_status(status);

    // both resets together at their minimum lengths, ring_clk stopped
    aligned_instant(2);
    core_reset_assert();
    ring_reset_assert();
    #(100.0);
    core_reset_release();
    #(100.0);
    ring_reset_release();
    current = reset_config();
    crossings(300);
    ring_read_status(status);
    drain();
  endtask

  task automatic run_ring_reset();
    status_t status;
    config_t setting;
    load_kind = LOAD_FULL_CLUSTER;
    trigger_one_in = 40;
    setting = random_config();
    setting.window_half_width = 4'd3;
    power_up(setting, 1, 1);
    crossings(500);

    // alone in mid-traffic, released with ring_clk stopped
    #(ring_period * 0.37);
    ring_reset_assert();
    #(200.0);
    ring_reset_release();
    current = reset_config();
    crossings(80);
    ring_read_status(status);
    ring_write(current, status);

    // in each ring_clk cycle of a load, ring_clk running
    for (int cycle = 0; cycle <= 4; cycle++) begin
      setting = random_config();
      if (window_of(setting) == WINDOW_REACH)
        setting.window_half_width = 4'd2;
      ring_write(setting, status);
      crossings(30);
      ring_write_with_reset(random_config(), cycle, 1);
      current = reset_config();
      crossings(20);
    end
    ring_write(current, status);
    ring_read_status(status);
    drain();
  endtask

  task automatic run_resync();
    status_t status;
    load_kind = LOAD_FULL_CLUSTER;
    trigger_one_in = 40;
    reserved_one_in = 60;
    power_up(reset_config(), 0, 2);
    crossings(700);
    forced_command = COMMAND_RESYNC;
    forced_command_valid = 1;
    trigger_every = 24;
    crossings(530);

    // hit_clk stopped for three crossings
    hit_clock_stop(3);
    crossings(20);
    forced_command = COMMAND_RESYNC;
    forced_command_valid = 1;
    crossings(530);
    trigger_every = 0;
    ring_read_status(status);
    if (status.link_error !== 1'b1 || status.restart_count !== 4'd1 || status.link_running !== 1'b1)
      board.fail("link", $sformatf("after the hit_clk stop: link_error %b restart_count %0d link_running %b, expected 1, 1, 1",
                                   status.link_error, status.restart_count, status.link_running));

    // a slip moves the hit_clk phase, and the latency follows the table again
    hit_clock_slip();
    trigger_every = 24;
    crossings(300);
    trigger_every = 0;
    ring_read_status(status);

    // a slip the other way leaves two words unread, and the restart takes the newest
    hit_clock_slip_early();
    trigger_every = 24;
    crossings(300);
    trigger_every = 0;
    ring_read_status(status);
    if (status.link_error !== 1'b1 || status.restart_count !== 4'd3 || status.link_running !== 1'b1)
      board.fail("link", $sformatf("after the early slip: link_error %b restart_count %0d link_running %b, expected 1, 3, 1",
                                   status.link_error, status.restart_count, status.link_running));
    drain();
  endtask

  task automatic run_ring_config();
    status_t status;
    logic [77:0] pattern;
    logic [77:0] seen;
    load_kind = LOAD_FULL_CLUSTER;
    trigger_one_in = 40;
    power_up(reset_config(), 0, random.below(3));
    crossings(300);

    // updates in mid-traffic, ring_clk stopped between them
    for (int update = 0; update < 4; update++) begin
      current = random_config();
      ring_write(current, status);
      crossings(random.range(0, 60));
    end

    // status bits shift as ordinary bits between loads
    pattern = {current, 37'(random.next()) ^ 37'({random.next(), 5'h0})};
    ring_shift(pattern, seen);
    ring_shift({current, 37'h0}, seen);
    if (seen !== pattern)
      board.fail("ring", $sformatf("bits shifted through the chain came back as %020h, shifted in %020h", seen, pattern));

    // traffic hold under traffic
    write_hold(1);
    crossings(300);
    write_hold(0);
    crossings(560);

    // read phase override set to the measured phase
    current.read_phase_override_enable = 1;
    current.read_phase_override = board.read_phase == 2 ? 2'd3 : 2'(board.read_phase);
    ring_write(current, status);
    crossings(100);
    ring_read_status(status);
    drain();
  endtask

  task automatic run_derandomizer_full();
    status_t status;
    load_kind = LOAD_FULL_CLUSTER;
    trigger_one_in = 40;
    power_up(reset_config(), 0, random.below(3));
    crossings(600);
    trigger_one_in = 0;
    trigger_every = 1;
    crossings(160);
    trigger_every = 0;
    drain();
    forced_triggers = 2;
    crossings(40);
    ring_read_status(status);
    if (board.triggers_dropped_total < 60)
      board.fail("bench", $sformatf("only %0d triggers were dropped", board.triggers_dropped_total));
    drain();
  endtask

  task automatic run_random();
    status_t status;
    int action;
    real last_resync;
    load_kind = LOAD_MIXED;
    trigger_one_in = 30;
    reserved_one_in = 100;
    ring_period = 100.0 + 50.0 * random.below(3);
    current = random_config();
    power_up(current, 1, random.below(3));
    last_resync = $realtime;
    crossings(560);
    for (int segment = 0; segment < 9; segment++) begin
      action = random.below(8);
      load_kind = random.below(4);
      case (action)
        0: begin
          current = random_config();
          ring_write(current, status);
        end
        1: begin
          write_hold(1);
          crossings(random.range(20, 200));
          write_hold(0);
        end
        2: forced_triggers = random.range(10, 70);
        3:
          if ($realtime - last_resync > 600 * hit_period) begin
            forced_command = COMMAND_RESYNC;
            forced_command_valid = 1;
            last_resync = $realtime;
          end
        4: begin
          core_reset_pulse(100.0 + random.below(3) * 37.0, random.below(3));
          last_resync = $realtime;
        end
        5: begin
          ring_reset_assert();
          #(200.0 + random.below(400));
          ring_reset_release();
          current = reset_config();
          crossings(random.range(0, 40));
          current = random_config();
          ring_write(current, status);
        end
        6:
          if (random.below(2) == 0)
            hit_clock_stop(random.range(1, 4));
          else
            hit_clock_slip();
        default: ring_read_status(status);
      endcase
      crossings(random.range(150, 350));
    end

    // restart_count saturates at 15
    repeat (16)
      hit_clock_stop(1);
    ring_read_status(status);
    if (status.restart_count !== 4'hf)
      board.fail("link", $sformatf("restart_count %0d after sixteen hit_clk stops", status.restart_count));
    drain();
  endtask

  // hand-made cases for the model
  function automatic logic [79:0] centroids_of(int seed0, int seed1, int seed2, int seed3, int correlation0,
                                               int correlation1, int correlation2, int correlation3,
                                               int correlation4, int correlation5);
    return {8'(seed0), 8'(seed1), 8'(seed2), 8'(seed3), 8'(correlation0), 8'(correlation1), 8'(correlation2),
            8'(correlation3), 8'(correlation4), 8'(correlation5)};
  endfunction

  task automatic model_case(string name, logic [79:0] centroids, config_t setting, logic [35:0] wanted);
    logic [35:0] word;
    word = stub_word(centroids, setting);
    if (word !== wanted)
      board.fail("model", $sformatf("case %s: model gives %s, expected %s", name, stub_text(word), stub_text(wanted)));
  endtask

  task automatic model_self_check();
    config_t setting;
    config_t narrow;
    config_t shifted;
    setting = reset_config();
    narrow = reset_config();
    narrow.window_half_width = 4'd3;
    shifted = reset_config();
    shifted.region_offset[4 +: 4] = 4'b1101;
    shifted.region_offset[28 +: 4] = 4'd2;
    shifted.region_offset[0 +: 4] = 4'b1111;

    model_case("tie to the negative side", centroids_of(10, 255, 255, 255, 12, 8, 255, 254, 255, 255),
               setting, {12'h0ae, 12'hfff, 12'hfff});
    model_case("nearest wins", centroids_of(10, 255, 255, 255, 15, 13, 6, 255, 255, 255),
               setting, {12'h0a3, 12'hfff, 12'hfff});
    model_case("zero bend", centroids_of(10, 255, 255, 255, 10, 9, 255, 255, 255, 255),
               setting, {12'h0a0, 12'hfff, 12'hfff});
    model_case("outside the window", centroids_of(10, 255, 255, 255, 14, 6, 255, 255, 255, 255),
               narrow, {12'hfff, 12'hfff, 12'hfff});
    model_case("edge of the window", centroids_of(10, 255, 255, 255, 13, 255, 255, 255, 255, 255),
               narrow, {12'h0a3, 12'hfff, 12'hfff});
    model_case("first three, lowest position first", centroids_of(200, 5, 100, 50, 198, 8, 97, 52, 255, 255),
               setting, {12'h053, 12'h322, 12'h64d});
    model_case("doubled seed", centroids_of(7, 7, 255, 254, 2, 255, 255, 255, 255, 255),
               setting, {12'h07b, 12'hfff, 12'hfff});
    model_case("beyond the reach", centroids_of(7, 255, 255, 255, 1, 13, 255, 255, 255, 255),
               setting, {12'hfff, 12'hfff, 12'hfff});
    model_case("region offset", centroids_of(37, 255, 255, 255, 40, 255, 255, 255, 255, 255),
               shifted, {12'h250, 12'hfff, 12'hfff});
    model_case("offset past the last position", centroids_of(253, 255, 255, 255, 252, 255, 255, 255, 255, 255),
               shifted, {12'hfff, 12'hfff, 12'hfff});
    model_case("offset near the last position", centroids_of(253, 255, 255, 255, 252, 250, 255, 255, 255, 255),
               shifted, {12'hfdf, 12'hfff, 12'hfff});
    model_case("offset below position 0", centroids_of(0, 255, 255, 255, 0, 255, 255, 255, 255, 255),
               shifted, {12'hfff, 12'hfff, 12'hfff});
    model_case("seeds are not corrected", centroids_of(40, 255, 255, 255, 40, 255, 255, 255, 255, 255),
               shifted, {12'h28d, 12'hfff, 12'hfff});
    setting.window_half_width = 4'd12;
    model_case("window above the reach", centroids_of(100, 120, 255, 255, 95, 126, 255, 255, 255, 255),
               setting, {12'h64b, 12'hfff, 12'hfff});
    model_case("no seed", centroids_of(255, 254, 255, 255, 93, 128, 4, 255, 255, 255),
               setting, {12'hfff, 12'hfff, 12'hfff});
    if (!crossing_is_empty(centroids_of(254, 255, 254, 255, 254, 255, 254, 255, 254, 255)) ||
        crossing_is_empty(centroids_of(254, 255, 254, 255, 254, 255, 254, 255, 254, 253)))
      board.fail("model", "case empty crossing: wrong answer");
    if (event_word(1, 0, 1, 8'h5a, 12'habc, {12'h123, 12'h456, 12'h789}, 80'h0102030405060708090a) !==
        144'hba5a_abc_123456789_0102030405060708090a)
      board.fail("model", "case event layout: wrong answer");
  endtask

  // run control
  task automatic report();
    board.finish();
    $display("summary: %0d crossings sent, %0d triggers sent, %0d stub words checked (%0d with stubs), %0d events checked (%0d empty), %0d triggers dropped, %0d ring words and %0d status reads checked",
             crossings_sent, triggers_sent, board.stub_words_checked, board.nonempty_stub_words_checked,
             board.events_checked, board.empty_events_checked, board.triggers_dropped_total, ring_words_checked,
             ring_status_checks);
    if (test_name == "idle") begin
      $display("idle lines: %0d out_clk edges watched, %0d stub_data changes", idle_edges_watched, idle_line_changes);
      if (idle_edges_watched == 0)
        board.fail("idle lines", "no out_clk edge was watched after the link came up");
      if (idle_line_changes > 0)
        board.fail("idle lines", $sformatf("stub_data changed %0d times after the link came up", idle_line_changes));
    end
    if (board.latency_seen)
      $display("FIGURE hit_to_stub_clocks %0.3f", board.max_latency / period);
    if (test_name == "full_load" && board.counted_slots > 1)
      $display("FIGURE cycles_per_crossing %0.3f",
               (board.last_counted_rise - board.first_counted_rise) / real'(board.counted_slots - 1) / period);
    if (board.errors == 0)
      $display("BENCH PASS");
    else begin
      string reasons;
      reasons = "";
      foreach (board.reasons[index])
        reasons = {reasons, $sformatf(" %s(%0d)", board.reasons[index], board.category_errors[board.reasons[index]])};
      $display("BENCH FAIL:%s", reasons);
    end
    $finish;
  endtask

  initial begin
    int seed;
    real phase_offset;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    if (!$value$plusargs("period_ns=%f", period))
      period = 8.333;
    period = picoseconds(period);
    clock_low = picoseconds(period / 2.0);
    clock_high = period - clock_low;
    clock_first_rise = clock_low;
    hit_period = 3.0 * period;
    hit_high = picoseconds(hit_period / 2.0);

    seed = 1;
    foreach (test_name[index])
      seed = seed * 31 + test_name[index];
    if ($value$plusargs("seed=%d", seed))
      ;
    random = new(seed);

    // hit_clk phase against clk, with some runs 50 ps either side of a clk edge
    case (test_name)
      "partial_load", "ring_reset": phase_offset = 0.05;
      "idle", "core_reset", "resync": phase_offset = period - 0.05;
      default: phase_offset = picoseconds(random.uniform(0.3, period - 0.3));
    endcase
    hit_phase = clock_first_rise + period * random.below(3) + 3.0 * period + phase_offset;
    board = new(period, clock_first_rise, hit_phase);
    if ($test$plusargs("settle_known"))
      settle_unknown = 0;
    if ($test$plusargs("empty_fixed"))
      empty_fixed = 1;
    if ($value$plusargs("verbose=%d", board.verbose))
      ;
    $display("run %s: clk %0.3f ns, hit_clk edge %0.3f ns after a clk edge, seed %0d", test_name, period, phase_offset, seed);

    model_self_check();
    fork
      clock_loop();
      hit_clock_loop();
      hit_driver();
      output_monitor();
      reset_monitor();
      if (test_name == "idle")
        idle_line_monitor();
      begin
        #(400000.0);
        board.fail("watchdog", $sformatf("run %s did not finish within 400 us", test_name));
        report();
      end
    join_none

    case (test_name)
      "full_load": run_full_load();
      "partial_load": run_partial_load();
      "idle": run_idle();
      "bist": run_bist();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "resync": run_resync();
      "ring_config": run_ring_config();
      "derandomizer_full": run_derandomizer_full();
      "random": run_random();
      default: board.fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    report();
  end

endmodule
