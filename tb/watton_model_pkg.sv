package watton_model_pkg;

  localparam int RING_BITS = 78;
  localparam int WINDOW_REACH = 5;
  localparam int RING_SLOTS = 512;
  localparam int DERANDOMIZER_ENTRIES = 64;
  localparam int EVENT_SLOTS = 36;
  localparam int DISCARDED_EDGES = 18;
  localparam int ID_MODULUS = 4096;

  // The first out_clk rise after release samples the stub word of the crossing whose S2 slot lies two
  // slots earlier, and the crossing at S2 in slot n carries crossing ID n, so that word has ID -2.
  localparam int FIRST_WORD_ID = ID_MODULUS - 2;

  localparam logic [11:0] EMPTY_STUB = 12'hfff;
  localparam logic [35:0] EMPTY_STUB_WORD = {3{EMPTY_STUB}};
  localparam logic [79:0] EMPTY_CENTROIDS = {10{8'hff}};
  localparam logic [3:0] START_CODE = 4'b1011;

  localparam logic [1:0] COMMAND_IDLE = 2'b00;
  localparam logic [1:0] COMMAND_TRIGGER = 2'b01;
  localparam logic [1:0] COMMAND_RESYNC = 2'b10;
  localparam logic [1:0] COMMAND_RESERVED = 2'b11;

  // ring bits [77:37]
  typedef struct packed {
    logic        bist_start;
    logic        traffic_hold;
    logic [1:0]  read_phase_override;
    logic        read_phase_override_enable;
    logic [31:0] region_offset;
    logic [3:0]  window_half_width;
  } config_t;

  // ring bits [36:0]
  typedef struct packed {
    logic [5:0]  bist_fail;
    logic [5:0]  bist_done;
    logic        bist_busy;
    logic [15:0] dropped_count;
    logic [3:0]  restart_count;
    logic [1:0]  measured_read_phase;
    logic        link_running;
    logic        link_error;
  } status_t;

  function automatic config_t reset_config();
    config_t setting;
    setting = '0;
    setting.window_half_width = 4'(WINDOW_REACH);
    return setting;
  endfunction

  function automatic logic [7:0] centroid(logic [79:0] centroids, int index);
    return centroids[79 - 8 * index -: 8];
  endfunction

  function automatic bit crossing_is_empty(logic [79:0] centroids);
    for (int index = 0; index < 10; index++)
      if (centroid(centroids, index) < 8'd254)
        return 0;
    return 1;
  endfunction

  function automatic int region_offset(config_t setting, int region);
    logic [3:0] raw;
    raw = setting.region_offset[4 * region +: 4];
    return raw[3] ? int'(raw) - 16 : int'(raw);
  endfunction

  function automatic int window_of(config_t setting);
    return setting.window_half_width > WINDOW_REACH ? WINDOW_REACH : int'(setting.window_half_width);
  endfunction

  // stub finding
  function automatic logic [35:0] stub_word(logic [79:0] centroids, config_t setting);
    bit seed_map [254];
    bit correlation_map [254];
    int window;
    int found;
    int position;
    int corrected;
    int bend;
    logic [35:0] word;
    logic [7:0] seed_position;
    logic [3:0] bend_code;

    window = window_of(setting);
    for (int index = 0; index < 254; index++) begin
      seed_map[index] = 0;
      correlation_map[index] = 0;
    end

    for (int index = 0; index < 4; index++) begin
      position = centroid(centroids, index);
      if (position < 254)
        seed_map[position] = 1;
    end

    for (int index = 4; index < 10; index++) begin
      position = centroid(centroids, index);
      if (position < 254) begin
        corrected = position + region_offset(setting, position / 32);
        if (corrected >= 0 && corrected <= 253)
          correlation_map[corrected] = 1;
      end
    end

    // nearest hit, negative side first at equal distance
    word = EMPTY_STUB_WORD;
    found = 0;
    for (int seed = 0; seed < 254 && found < 3; seed++) begin
      if (seed_map[seed]) begin
        bend = 99;
        for (int distance = 0; distance <= window && bend == 99; distance++) begin
          if (seed - distance >= 0 && correlation_map[seed - distance])
            bend = -distance;
          else if (seed + distance <= 253 && correlation_map[seed + distance])
            bend = distance;
        end
        if (bend != 99) begin
          seed_position = seed[7:0];
          bend_code = bend[3:0];
          word[35 - 12 * found -: 12] = {seed_position, bend_code};
          found++;
        end
      end
    end
    return word;
  endfunction

  function automatic logic [143:0] event_word(bit link_error, bit dropped, bit empty, logic [7:0] count,
                                              logic [11:0] id, logic [35:0] stub, logic [79:0] centroids);
    return {START_CODE, link_error, dropped, empty, 1'b0, count, id, stub, centroids};
  endfunction

  function automatic string stub_text(logic [35:0] word);
    return $sformatf("{%03h %03h %03h}", word[35:24], word[23:12], word[11:0]);
  endfunction

  function automatic string event_text(logic [143:0] word);
    return $sformatf("code %h le %0d dr %0d em %0d count %0d id %0d stubs %s centroids %020h",
                     word[143:140], word[139], word[138], word[137], word[135:128], word[127:116],
                     stub_text(word[115:80]), word[79:0]);
  endfunction

  // xorshift, so that every simulator draws the same stimulus
  class watton_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e3779b9 ^ seed;
      if (state == 0)
        state = 32'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * real'(next() % 1000000) / 1000000.0;
    endfunction
  endclass

  typedef struct {
    real         launch;
    logic [79:0] centroids;
    logic [1:0]  command;
    int          reset_epoch;
    int          edge_number;
    bit          uncertain;
  } crossing_t;

  typedef struct {
    config_t setting;
    real     earliest;
    real     latest;
    bit      during_reset;
  } config_epoch_t;

  // read phase from a lock on. From the link change at unsure_from until the lock at known_from the core can
  // still report the phase of its previous measurement (held).
  typedef struct {
    real unsure_from;
    real known_from;
    int  held;
    int  phase;
  } read_phase_epoch_t;

  typedef struct {
    real         rise;
    logic [35:0] observed;
    int          reset_epoch;
    int          since_release;
    logic [79:0] centroids;
    logic [35:0] stub;
    bit          empty;
    bit          written;
    bit          written_maybe;
    int          id_relative;
    bit          id_needs_base;
    int          crossing_key;
    int          epoch;
  } slot_t;

  typedef struct {
    int           start;
    logic [143:0] word;
    bit           has_alternative;
    logic [143:0] alternative;
    bit           id_needs_base;
    int           id_relative;
    int           trigger_slot;
  } expected_event_t;

  typedef struct {
    int           start;
    logic [143:0] word;
  } observed_event_t;

  class watton_scoreboard;
    real period;
    real clock_first_rise;
    real hit_first_rise;
    real hit_period;

    int errors;
    int verbose;
    int category_errors[string];
    string reasons[$];

    crossing_t sent[int];

    int reset_epoch;
    bit in_reset;
    real reset_fall;
    real release_time;
    int first_slot;
    real first_rise;
    int last_slot;
    real last_rise;

    bit locked;
    real latency;
    int read_phase;
    read_phase_epoch_t read_phase_epochs[$];
    bit latency_seen;
    real max_latency;

    slot_t slots[int];
    int last_processed;
    real first_counted_rise;
    real last_counted_rise;
    int counted_slots;

    config_epoch_t epochs[$];
    int epoch_floor;

    bit base_known;
    int base;
    bit anchored;
    int anchor;

    real link_error_since;
    real link_stops[$];
    real relock_from;
    int unlocked_at;
    real unlocked_launch;

    int accepted;
    int dropped_total;
    bit dropped_pending;
    real drop_times[$];
    int event_starts[$];
    expected_event_t expected[$];
    observed_event_t observed[$];
    int events_checked;
    int empty_events_checked;
    int stub_words_checked;
    int nonempty_stub_words_checked;
    int triggers_dropped_total;

    function new(real core_period, real clock_rise, real hit_rise);
      config_epoch_t first;
      period = core_period;
      clock_first_rise = clock_rise;
      hit_first_rise = hit_rise;
      hit_period = 3.0 * core_period;
      first.setting = reset_config();
      first.earliest = -1.0e30;
      first.latest = -1.0e30;
      first.during_reset = 0;
      epochs.push_back(first);
      epoch_floor = 0;
      in_reset = 1;
      first_slot = -1;
      last_slot = -1;
      link_error_since = 1.0e30;
      relock_from = 1.0e30;
      reset_epoch = 0;
    endfunction

    function void fail(string category, string message);
      errors++;
      if (!category_errors.exists(category)) begin
        category_errors[category] = 0;
        reasons.push_back(category);
      end
      category_errors[category]++;
      if (category_errors[category] <= 8)
        $display("check failed [%s] %s", category, message);
      else if (category_errors[category] == 9)
        $display("check failed [%s] further failures of this kind are counted only", category);
    endfunction

    function void note(string message);
      $display("note: %s", message);
    endfunction

    function int key_of(real launch);
      return $rtoi($floor((launch - hit_first_rise) / hit_period + 0.5));
    endfunction

    // hit link side
    // an uncertain crossing lies in a link restart and may be processed or come out empty
    function void hit_crossing(real launch, logic [79:0] centroids, logic [1:0] command, int epoch, int edge_number,
                               bit uncertain);
      crossing_t crossing;
      int key;
      crossing.uncertain = uncertain;
      crossing.launch = launch;
      crossing.centroids = centroids;
      crossing.command = command;
      crossing.reset_epoch = epoch;
      crossing.edge_number = edge_number;
      key = key_of(launch);
      sent[key] = crossing;
      if (sent.exists(key - 2000))
        sent.delete(key - 2000);
    endfunction

    function void link_stop(real time_ns);
      link_stops.push_back(time_ns);
      if (link_error_since > time_ns)
        link_error_since = time_ns;
    endfunction

    // after a phase slip the latency is found again and held to the table for the new phase
    function void link_slip(real time_ns);
      link_stop(time_ns);
      relock_from = time_ns;
    endfunction

    // configuration epochs
    function void config_load(real time_ns, config_t setting, bit core_in_reset);
      config_epoch_t epoch;
      epoch.setting = setting;
      epoch.earliest = time_ns;
      epoch.latest = time_ns + 1000.0;
      epoch.during_reset = core_in_reset;
      epochs.push_back(epoch);
    endfunction

    function void ring_reset(real time_ns);
      config_epoch_t epoch;
      epoch.setting = reset_config();
      epoch.earliest = time_ns + 2.0 * period - 0.01;
      epoch.latest = time_ns + 5.0 * period + 0.01;
      epoch.during_reset = 0;
      epochs.push_back(epoch);
    endfunction

    function config_t config_now();
      return epochs[epochs.size() - 1].setting;
    endfunction

    // candidate epochs for a crossing whose S2 register loads at time_ns
    function void epoch_range(real time_ns, output int low, output int high);
      low = 0;
      high = 0;
      for (int index = 0; index < epochs.size(); index++) begin
        if (epochs[index].earliest < time_ns)
          high = index;
        if (epochs[index].latest < time_ns)
          low = index;
      end
      if (low < epoch_floor)
        low = epoch_floor;
      if (low > high)
        low = high;
    endfunction

    // resets
    function void core_reset(real time_ns);
      flush_events();
      in_reset = 1;
      reset_fall = time_ns;
      if (!locked && first_slot >= 0)
        check_never_locked();
      locked = 0;
      event_starts.delete();
      expected.delete();
      observed.delete();
      drop_times.delete();
      link_stops.delete();
      link_error_since = 1.0e30;
      relock_from = 1.0e30;
      accepted = 0;
      dropped_total = 0;
      dropped_pending = 0;
      anchored = 0;
      read_phase_epochs.delete();
    endfunction

    function void core_release(real time_ns);
      in_reset = 0;
      release_time = time_ns;
      reset_epoch++;
      first_slot = -1;
      foreach (epochs[index])
        if (epochs[index].during_reset) begin
          real bound;
          bound = epochs[index].earliest + 100.0;
          if (bound < time_ns)
            bound = time_ns;
          if (bound < epochs[index].latest)
            epochs[index].latest = bound;
          epochs[index].during_reset = 0;
        end
    endfunction

    // latency from the interface table, for a hit_clk edge at launch
    function real table_latency(real launch, real clock_edge_after, output int phase);
      real origin;
      int index;
      origin = first_rise;
      index = $rtoi($floor((clock_edge_after - origin) / period + 0.5));
      index = ((index % 3) + 3) % 3;
      case (index)
        0: begin phase = 1; return clock_edge_after + 15.0 * period - launch; end
        1: begin phase = 2; return clock_edge_after + 14.0 * period - launch; end
        default: begin phase = 0; return clock_edge_after + 16.0 * period - launch; end
      endcase
    endfunction

    function real next_clock_edge(real launch);
      real edge_time;
      edge_time = clock_first_rise + $ceil((launch - clock_first_rise) / period - 1.0e-6) * period;
      if (edge_time - launch < 1.0e-4)
        edge_time += period;
      return edge_time;
    endfunction

    function void check_latency(real launch, real found);
      int phase;
      int later_phase;
      real edge_time;
      real expected_latency;
      real later_latency;
      edge_time = next_clock_edge(launch);
      expected_latency = table_latency(launch, edge_time, phase);
      later_latency = table_latency(launch, edge_time + period, later_phase);
      if (found > expected_latency - 0.01 && found < expected_latency + 0.01)
        read_phase = phase;
      else if (edge_time - launch < 0.1 && found > later_latency - 0.01 && found < later_latency + 0.01)
        read_phase = later_phase;
      else begin
        read_phase = phase;
        fail("latency", $sformatf("hit-to-stub latency %0.3f clocks, the interface table gives %0.3f clocks (t = %0.3f ns, read phase %0d) for the hit_clk edge at %0.3f ns",
                                  found / period, expected_latency / period, edge_time - launch, phase, launch));
      end
    endfunction

    // stub side
    function void out_slot(int index, real rise, logic [35:0] word);
      slot_t slot;
      if (in_reset)
        return;
      if (first_slot < 0) begin
        first_slot = index;
        unlocked_at = index;
        unlocked_launch = release_time;
        first_rise = rise;
        last_processed = index - 1;
      end
      last_slot = index;
      last_rise = rise;
      slot.rise = rise;
      slot.observed = word;
      slot.reset_epoch = reset_epoch;
      slot.since_release = index - first_slot;
      slot.crossing_key = -1;
      slot.epoch = -1;
      slots[index] = slot;
      if (slots.exists(index - 1200))
        slots.delete(index - 1200);
      if ($isunknown(word))
        fail("stub", $sformatf("stub word at slot %0d has unknown bits: %s", slot.since_release, stub_text(word)));
      if (verbose > 0 && slot.since_release < verbose) begin
        string line;
        line = $sformatf("slot %0d at %0.3f: seen %s", slot.since_release, rise, stub_text(word));
        for (int key = key_of(rise - 19.0 * period); key <= key_of(rise - 13.0 * period); key++)
          if (sent.exists(key))
            line = {line, $sformatf(" | launched %0.3f edge %0d %s", sent[key].launch, sent[key].edge_number,
                                    stub_text(stub_word(sent[key].centroids, config_now())))};
        $display("%s", line);
      end
      if (!locked)
        try_lock(index);
      if (!locked && index - unlocked_at >= 60)
        table_lock(index);
      if (locked)
        while (locked && last_processed < index) begin
          if (slots[last_processed + 1].rise - latency >= relock_from) begin
            locked = 0;
            unlocked_launch = relock_from;
            relock_from = 1.0e30;
            unlocked_at = last_processed + 1;
          end
          else begin
            last_processed++;
            process_slot(last_processed);
          end
        end
    endfunction

    function void try_lock(int index);
      real rise;
      int key_low;
      int key_high;
      int match_count;
      int matched_key;
      int low;
      int high;
      logic [35:0] word;
      rise = slots[index].rise;
      word = slots[index].observed;
      if (word == EMPTY_STUB_WORD || $isunknown(word))
        return;
      key_low = key_of(rise - 19.0 * period);
      key_high = key_of(rise - 13.0 * period);
      match_count = 0;
      matched_key = 0;
      for (int key = key_low; key <= key_high; key++)
        if (sent.exists(key)) begin
          real found;
          bit fits;
          found = rise - sent[key].launch;
          if (found >= 13.0 * period && found <= 19.0 * period) begin
            epoch_range(rise - 6.0 * period, low, high);
            fits = 0;
            for (int epoch = 0; epoch <= high; epoch++)
              if (stub_word(sent[key].centroids, epochs[epoch].setting) == word)
                fits = 1;
            if (fits) begin
              match_count++;
              matched_key = key;
            end
          end
        end
      if (match_count == 1) begin
        locked = 1;
        latency = rise - sent[matched_key].launch;
        check_latency(sent[matched_key].launch, latency);
        if (!latency_seen || latency > max_latency)
          max_latency = latency;
        latency_seen = 1;
        read_phase_found(rise);
        note($sformatf("stub words follow the hit link by %0.3f clocks (read phase %0d), found at slot %0d after release",
                       latency / period, read_phase, slots[index].since_release));
      end
      else if (match_count == 0)
        fail("stub", $sformatf("slot %0d after release: stub word %s belongs to no crossing sent 13 to 19 clocks earlier",
                               slots[index].since_release, stub_text(word)));
    endfunction

    // without a stub word to match, the slots follow the interface table
    function void table_lock(int index);
      real rise;
      real found;
      int phase;
      rise = slots[index].rise;
      for (int key = key_of(rise - 18.0 * period); key <= key_of(rise - 13.0 * period); key++)
        if (sent.exists(key)) begin
          found = table_latency(sent[key].launch, next_clock_edge(sent[key].launch), phase);
          if (found > rise - sent[key].launch - 0.01 && found < rise - sent[key].launch + 0.01) begin
            locked = 1;
            latency = found;
            read_phase = phase;
            read_phase_found(rise);
            check_never_locked();
            note($sformatf("no stub word identified its crossing; slots follow the interface table, %0.3f clocks (read phase %0d)",
                           latency / period, read_phase));
            return;
          end
        end
    endfunction

    function void read_phase_found(real time_ns);
      read_phase_epoch_t epoch;
      epoch.unsure_from = unlocked_launch;
      epoch.known_from = time_ns;
      epoch.held = read_phase_epochs.size() > 0 ? read_phase_epochs[read_phase_epochs.size() - 1].phase : 0;
      epoch.phase = read_phase;
      read_phase_epochs.push_back(epoch);
    endfunction

    // A snapshot is checked only when it is shifted out, often after a later relock, so its phase is looked up
    // by the time it was taken. Each bit set is a value that it may hold, and none is set while the phase is
    // not known.
    function bit [3:0] read_phases_between(real from, real to);
      bit [3:0] phases;
      real pending;
      real next_from;
      pending = locked ? relock_from : unlocked_launch;
      if (read_phase_epochs.size() == 0 || to >= pending || from < read_phase_epochs[0].unsure_from)
        return '0;
      phases = '0;
      foreach (read_phase_epochs[index]) begin
        next_from = index + 1 < read_phase_epochs.size() ? read_phase_epochs[index + 1].unsure_from : 1.0e30;
        if (from < read_phase_epochs[index].known_from && to >= read_phase_epochs[index].unsure_from) begin
          phases[read_phase_epochs[index].held] = 1;
          phases[read_phase_epochs[index].phase] = 1;
        end
        if (from < next_from && to >= read_phase_epochs[index].known_from)
          phases[read_phase_epochs[index].phase] = 1;
      end
      return phases;
    endfunction

    function void check_never_locked();
      config_t setting;
      setting = config_now();
      foreach (sent[key])
        if (sent[key].reset_epoch == reset_epoch && sent[key].edge_number > DISCARDED_EDGES && !sent[key].uncertain &&
            sent[key].launch > unlocked_launch && sent[key].launch < last_rise - 20.0 * period &&
            stub_word(sent[key].centroids, setting) != EMPTY_STUB_WORD) begin
          fail("stub", $sformatf("no stub word was seen for the crossing launched at %0.3f ns (expected %s), nor for any other",
                                 sent[key].launch, stub_text(stub_word(sent[key].centroids, setting))));
          return;
        end
    endfunction

    function void process_slot(int index);
      slot_t slot;
      real launch;
      real stage2;
      int key;
      int low;
      int high;
      int chosen;
      bit matched;
      bit informative;
      bit hold_known;
      bit hold;
      bit unsure;
      bit any_empty;
      logic [1:0] command;
      logic [35:0] candidate;

      slot = slots[index];
      launch = slot.rise - latency;
      stage2 = slot.rise - 6.0 * period;
      key = key_of(launch);
      slot.centroids = EMPTY_CENTROIDS;
      command = COMMAND_IDLE;
      unsure = 0;
      if (sent.exists(key) && sent[key].launch > launch - 1.0 && sent[key].launch < launch + 1.0) begin
        slot.crossing_key = key;
        if (sent[key].reset_epoch == slot.reset_epoch && sent[key].edge_number > DISCARDED_EDGES) begin
          slot.centroids = sent[key].centroids;
          command = sent[key].command;
          unsure = sent[key].uncertain;
        end
      end

      // one configuration per crossing, switching once
      epoch_range(stage2, low, high);
      if (unsure && slot.observed == EMPTY_STUB_WORD) begin
        any_empty = 0;
        for (int epoch = low; epoch <= high; epoch++)
          if (stub_word(slot.centroids, epochs[epoch].setting) == EMPTY_STUB_WORD)
            any_empty = 1;
        if (!any_empty) begin
          slot.centroids = EMPTY_CENTROIDS;
          unsure = 0;
          if (verbose > 0)
            note($sformatf("slot %0d after release: crossing in the link restart came out empty", slot.since_release));
        end
      end
      else begin
        if (unsure && verbose > 0)
          note($sformatf("slot %0d after release: crossing in the link restart was processed", slot.since_release));
        unsure = 0;
      end
      slot.empty = crossing_is_empty(slot.centroids);

      matched = 0;
      informative = 0;
      chosen = low;
      for (int epoch = low; epoch <= high; epoch++) begin
        candidate = stub_word(slot.centroids, epochs[epoch].setting);
        if (candidate != stub_word(slot.centroids, epochs[low].setting))
          informative = 1;
        if (!matched && candidate == slot.observed) begin
          matched = 1;
          chosen = epoch;
        end
      end
      slot.stub = stub_word(slot.centroids, epochs[chosen].setting);
      stub_words_checked++;
      if (slot.stub != EMPTY_STUB_WORD)
        nonempty_stub_words_checked++;
      if (!matched) begin
        string allowed;
        allowed = "";
        for (int epoch = low; epoch <= high; epoch++)
          allowed = {allowed, " ", stub_text(stub_word(slot.centroids, epochs[epoch].setting))};
        fail("stub", $sformatf("slot %0d after release (crossing launched %0.3f ns, centroids %020h, S2 at %0.3f ns): expected%s, seen %s",
                               slot.since_release, launch, slot.centroids, stage2, allowed, stub_text(slot.observed)));
      end
      else if (informative) begin
        epoch_floor = chosen;
        slot.epoch = chosen;
      end

      hold_known = 1;
      hold = epochs[chosen].setting.traffic_hold;
      for (int epoch = low; epoch <= high; epoch++)
        if (epochs[epoch].setting.traffic_hold != hold &&
            (!matched || stub_word(slot.centroids, epochs[epoch].setting) == slot.observed))
          hold_known = 0;
      slot.written = !slot.empty && !hold && hold_known && !unsure;
      slot.written_maybe = !slot.empty && (!hold_known || (unsure && !hold));

      // crossing id
      if (command == COMMAND_RESYNC) begin
        anchored = 1;
        anchor = slot.since_release;
      end
      if (anchored) begin
        slot.id_relative = slot.since_release - anchor;
        slot.id_needs_base = 0;
      end
      else begin
        slot.id_relative = slot.since_release;
        slot.id_needs_base = 1;
      end
      slots[index] = slot;

      if (slot.since_release >= 4) begin
        if (first_counted_rise == 0.0)
          first_counted_rise = slot.rise;
        last_counted_rise = slot.rise;
        counted_slots++;
      end

      if (command == COMMAND_TRIGGER) begin
        if (!hold_known)
          fail("bench", $sformatf("trigger at slot %0d falls where traffic_hold may switch; the stimulus must avoid this", slot.since_release));
        trigger(index, hold, stage2);
      end
    endfunction

    // Derandomizer timing in out_clk periods. Let slot g be the out_clk period whose rising edge samples
    // the stub word of the triggering crossing, so its S2 slot is g-2 and its trigger reserves an entry at
    // phase 2 of slot g-2. An event first sent on the rising edge of slot s was read, and its entry freed,
    // at phase 1 of slot s-1. Phase 1 comes before phase 2, so the entries still held when the trigger is
    // decoded are those of events with s-1 > g-2, that is s >= g, and the trigger is dropped when 64 of
    // them exist. The record reaches the derandomizer at phase 0 of slot g, an idle readout reads it at
    // phase 1 of slot g and sends it from slot g+1. A busy readout reads the next entry at phase 1 of the
    // last slot of the current event (s+35), which starts it at s+36. Hence s = max(g+1, previous s+36).
    function void trigger(int index, bit hold, real stage2);
      int held;
      int start;
      int referenced;
      int reference_since;
      expected_event_t event_expected;
      logic [7:0] count;
      bit link_error;

      if (hold) begin
        drop(stage2);
        return;
      end
      held = 0;
      foreach (event_starts[position])
        if (event_starts[position] >= index)
          held++;
      if (held >= DERANDOMIZER_ENTRIES) begin
        drop(stage2);
        return;
      end

      start = index + 1;
      if (event_starts.size() > 0 && event_starts[event_starts.size() - 1] + EVENT_SLOTS > start)
        start = event_starts[event_starts.size() - 1] + EVENT_SLOTS;
      event_starts.push_back(start);
      if (event_starts.size() > 80)
        event_starts.pop_front();

      count = accepted[7:0];
      link_error = stage2 > link_error_since;
      referenced = index - RING_SLOTS;
      reference_since = slots[index].since_release - RING_SLOTS;
      event_expected.start = start;
      event_expected.trigger_slot = slots[index].since_release;
      event_expected.has_alternative = 0;
      if (slots.exists(referenced) && slots[referenced].reset_epoch == reset_epoch) begin
        slot_t record;
        record = slots[referenced];
        event_expected.id_needs_base = record.id_needs_base;
        event_expected.id_relative = record.id_relative;
        if (record.written || record.written_maybe)
          event_expected.word = event_word(link_error, dropped_pending, 0, count, 12'd0, record.stub, record.centroids);
        else
          event_expected.word = event_word(link_error, dropped_pending, 1, count, 12'd0, EMPTY_STUB_WORD, EMPTY_CENTROIDS);
        if (record.written_maybe) begin
          event_expected.has_alternative = 1;
          event_expected.alternative = event_word(link_error, dropped_pending, 1, count, 12'd0, EMPTY_STUB_WORD, EMPTY_CENTROIDS);
        end
      end
      else begin
        event_expected.id_needs_base = 1;
        event_expected.id_relative = reference_since;
        event_expected.word = event_word(link_error, dropped_pending, 1, count, 12'd0, EMPTY_STUB_WORD, EMPTY_CENTROIDS);
      end
      expected.push_back(event_expected);
      accepted++;
      dropped_pending = 0;
      compare_events();
    endfunction

    function void drop(real stage2);
      if (dropped_total < 65535)
        dropped_total++;
      triggers_dropped_total++;
      dropped_pending = 1;
      drop_times.push_back(stage2);
    endfunction

    // readout side
    function void observed_event(int start, logic [143:0] word);
      observed_event_t seen;
      seen.start = start;
      seen.word = word;
      observed.push_back(seen);
      compare_events();
    endfunction

    function void compare_events();
      expected_event_t wanted;
      observed_event_t seen;
      int id_seen;
      logic [11:0] id;
      while (expected.size() > 0 && observed.size() > 0) begin
        wanted = expected.pop_front();
        seen = observed.pop_front();
        events_checked++;
        id_seen = seen.word[127:116];
        if (wanted.id_needs_base && !base_known) begin
          base_known = 1;
          base = ((id_seen - wanted.id_relative) % ID_MODULUS + ID_MODULUS) % ID_MODULUS;
          if (base != FIRST_WORD_ID)
            fail("crossing id", $sformatf("the crossing whose stub word is sampled in the first out_clk period after release has ID %0d, expected %0d",
                                          base, FIRST_WORD_ID));
        end
        id = wanted.id_needs_base ? 12'((wanted.id_relative + base) % ID_MODULUS + ID_MODULUS) : 12'(wanted.id_relative);
        wanted.word[127:116] = id;
        wanted.alternative[127:116] = id;
        if (wanted.word[137])
          empty_events_checked++;
        if (seen.start != wanted.start)
          fail("readout", $sformatf("event %0d (trigger at slot %0d after release) starts at out_clk period %0d, expected %0d",
                                    wanted.word[135:128], wanted.trigger_slot, seen.start - first_slot, wanted.start - first_slot));
        if (seen.word !== wanted.word && !(wanted.has_alternative && seen.word === wanted.alternative))
          fail("readout", $sformatf("event for the trigger at slot %0d after release:\n    expected %s\n    seen     %s",
                                    wanted.trigger_slot, event_text(wanted.word), event_text(seen.word)));
      end
    endfunction

    // at rst_n: events that should have ended before it must have been seen
    function void flush_events();
      compare_events();
      foreach (expected[position])
        if (expected[position].start + EVENT_SLOTS <= last_slot) begin
          fail("readout", $sformatf("event for the trigger at slot %0d after release was never sent", expected[position].trigger_slot));
          break;
        end
      if (observed.size() > 0)
        fail("readout", $sformatf("%0d events were sent without a trigger, the first: %s", observed.size(), event_text(observed[0].word)));
    endfunction

    function real last_event_end();
      if (event_starts.size() == 0)
        return 0.0;
      return last_rise + real'(event_starts[event_starts.size() - 1] + EVENT_SLOTS - last_slot) * hit_period;
    endfunction

    function bit readout_busy();
      return expected.size() > 0 ||
             (event_starts.size() > 0 && event_starts[event_starts.size() - 1] + EVENT_SLOTS >= last_slot);
    endfunction

    // status that the core must report for a snapshot taken between from and to
    function void status_expected(real from, real to, output status_t value, output status_t care,
                                  output bit [3:0] phases);
      int drops_before;
      int drops_within;
      value = '0;
      care = '0;
      phases = '0;
      if (in_reset || from < release_time + 1500.0) begin
        if (in_reset && from > reset_fall) begin
          care.dropped_count = '1;
          care.restart_count = '1;
          care.link_error = 1;
          care.link_running = 1;
        end
        return;
      end
      drops_before = 0;
      drops_within = 0;
      foreach (drop_times[position])
        if (drop_times[position] < from)
          drops_before++;
        else if (drop_times[position] <= to)
          drops_within++;
      if (drops_within == 0) begin
        care.dropped_count = '1;
        value.dropped_count = drops_before > 65535 ? 16'hffff : 16'(drops_before);
      end
      care.link_error = 1;
      care.restart_count = '1;
      care.link_running = 1;
      value.link_running = 1;
      foreach (link_stops[position]) begin
        if (link_stops[position] < from) begin
          value.link_error = 1;
          if (value.restart_count != 4'hf)
            value.restart_count = value.restart_count + 1;
        end
        if (link_stops[position] > from - 2000.0 && link_stops[position] <= to) begin
          care.link_error = 0;
          care.restart_count = '0;
          care.link_running = 0;
        end
      end
      phases = read_phases_between(from, to);
      for (int phase = 0; phase < 3; phase++)
        if (phases == 4'(1 << phase)) begin
          care.measured_read_phase = '1;
          value.measured_read_phase = 2'(phase);
        end
    endfunction

    function void finish();
      compare_events();
      if (expected.size() > 0)
        fail("readout", $sformatf("%0d expected events were never sent, the first for the trigger at slot %0d after release",
                                  expected.size(), expected[0].trigger_slot));
      if (observed.size() > 0)
        fail("readout", $sformatf("%0d events were sent without a trigger, the first: %s", observed.size(), event_text(observed[0].word)));
      if (!locked && first_slot >= 0)
        check_never_locked();
    endfunction
  endclass

endpackage
