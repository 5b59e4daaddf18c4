module latency_ring (
  input  logic         clk,
  input  logic         clk_record,
  input  logic         clk_derandomizer,
  input  logic         rst_n,
  input  logic         fall_rst_n,
  input  logic         test_mode,
  input  logic [1:0]   phase,
  input  logic [79:0]  word_data,
  input  logic         word_empty,
  input  logic         trigger,
  input  logic [11:0]  crossing_id,
  input  logic [8:0]   ring_slot,
  input  logic [11:0]  lag_id,
  input  logic         link_error,
  input  logic [35:0]  stub_word,
  input  logic         traffic_hold,
  input  logic         bist_select,
  input  logic         bist_end,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  output logic [127:0] ring_bist_dout,
  output logic [127:0] derand_bist_dout,
  output logic         record_enable,
  output logic         derandomizer_enable,
  output logic         readout_idle,
  output logic [15:0]  dropped_count,
  output logic [1:0]   ro_data
);

  localparam logic [35:0] EMPTY_STUBS = {3{12'hfff}};
  localparam logic [5:0]  LAST_EVENT_SLOT = 6'd35;

  // record pipeline
  logic [9:0]       slot_hit;
  logic             crossing_hit;
  logic             entry_valid_q;
  logic [11:0]      entry_id_q;
  logic [9:0]       entry_hit_q;
  logic [9:0]       entry_low_q;
  logic [9:0][6:0]  entry_high_q;
  logic             record_valid_q;
  logic [11:0]      record_id_q;
  logic [9:0]       record_hit_q;
  logic [9:0]       record_low_q;
  logic [9:0][6:0]  record_high_q;
  logic [79:0]      record_centroids;
  logic [127:0]     record;
  logic             record_has_hit;
  logic [1:0]       record_phase;

  // ring and occupancy map
  logic             ring_write;
  logic             ring_read;
  logic             ring_capture;
  logic             ring_men;
  logic             ring_memory_clk;
  logic [8:0]       ring_addr;
  logic [8:0]       write_slot;
  logic [8:0]       map_slot;
  logic [7:0]       write_mask;
  logic             occupancy_update;
  logic [63:0][7:0] occupancy_q;
  logic [511:0]     occupancy;
  logic             map_clear_q;
  logic [8:0]       clear_count_q;
  logic [127:0]     ring_data;

  // trigger decision
  logic             derandomizer_full;
  logic             accept;
  logic             accept_q;
  logic             occupied_q;
  logic [8:0]       read_address_q;
  logic [11:0]      lag_q;
  logic             error_q;
  logic             dropped_flag_q;
  logic             drop_pending_q;
  logic [15:0]      dropped_count_q;
  logic [6:0]       reserve_pointer_q;
  logic [1:0]       derandomizer_phase;

  // derandomizer write
  logic             write_q;
  logic             write_ring_q;
  logic [11:0]      write_lag_q;
  logic             write_error_q;
  logic             write_dropped_q;
  logic             derand_write;
  logic [6:0]       write_pointer_q;
  logic [63:0]      entry_mask;
  logic [63:0]      error_flags_q;
  logic [63:0]      dropped_flags_q;
  logic [127:0]     empty_record;
  logic [127:0]     derand_din;

  // readout
  logic             queued;
  logic             last_slot;
  logic             derand_read;
  logic             derand_capture;
  logic             derand_men;
  logic             derand_memory_clk;
  logic [5:0]       derand_addr;
  logic             derand_bist_men;
  logic [6:0]       read_pointer_q;
  logic             read_q;
  logic             sending_q;
  logic [5:0]       event_slot_q;
  logic             header_error_q;
  logic             header_dropped_q;
  logic [7:0]       event_count_q;
  logic [127:0]     derand_data;
  logic [127:0]     event_record;
  logic             event_empty;
  logic [143:0]     event_bits;
  logic [63:0]      first_rise_bits;
  logic [63:0]      first_fall_bits;
  logic [63:0]      second_rise_bits;
  logic [63:0]      second_fall_bits;
  logic [1:0]       rise_bit;
  logic [1:0]       fall_bit;
  logic [1:0]       rise_q;
  logic [1:0]       fall_hold_q;
  logic [1:0]       fall_q;

  // unit phase copies
  // Registers behind the record and derandomizer gates see the phase only while their gate is open, so the
  // phase decode of their enables stays still in crossings that do not reach them.
  assign record_phase = record_enable ? phase : 2'd3;
  assign derandomizer_phase = derandomizer_enable ? phase : 2'd3;

  // centroid slots of S1
  // A slot holds a hit below 254. Bits [7:1] of an empty slot are all ones, so only bit 0 is kept.
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      slot_hit[i] = !(&word_data[8*i+1 +: 7]);
    end
  end

  assign crossing_hit = !word_empty && (|slot_hit);

  // record entry stage
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else if (record_phase == 2'd2) begin
      entry_valid_q <= crossing_hit;
    end
  end

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      entry_id_q <= '0;
      entry_hit_q <= '0;
      entry_low_q <= '0;
    end else if (record_phase == 2'd2 && crossing_hit) begin
      entry_id_q <= crossing_id;
      entry_hit_q <= slot_hit;
      for (int i = 0; i < 10; i++) begin
        entry_low_q[i] <= word_data[8*i];
      end
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_entry_slot
    always_ff @(posedge clk_record or negedge rst_n) begin
      if (!rst_n) begin
        entry_high_q[i] <= '0;
      end else if (record_phase == 2'd2 && crossing_hit && slot_hit[i]) begin
        entry_high_q[i] <= word_data[8*i+1 +: 7];
      end
    end
  end

  // record register
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else if (record_phase == 2'd2) begin
      record_valid_q <= entry_valid_q;
    end
  end

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      record_id_q <= '0;
      record_hit_q <= '0;
      record_low_q <= '0;
    end else if (record_phase == 2'd2 && entry_valid_q) begin
      record_id_q <= entry_id_q;
      record_hit_q <= entry_hit_q;
      record_low_q <= entry_low_q;
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_record_slot
    always_ff @(posedge clk_record or negedge rst_n) begin
      if (!rst_n) begin
        record_high_q[i] <= '0;
      end else if (record_phase == 2'd2 && entry_valid_q && entry_hit_q[i]) begin
        record_high_q[i] <= entry_high_q[i];
      end
    end
  end

  // record word
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      record_centroids[8*i+1 +: 7] = record_hit_q[i] ? record_high_q[i] : 7'h7f;
      record_centroids[8*i] = record_low_q[i];
    end
  end

  // S7 holds the stub word from phase 0 until the next phase 0, so the write at phase 2 takes the stubs
  // straight from it and the record gate needs no phase 1 clock.
  assign record = {record_id_q, stub_word, record_centroids};

  // ring access
  // The crossing at S2 two slots ago is written, so its slot is two behind the current one.
  assign ring_write = (phase == 2'd2) && record_valid_q && !traffic_hold && !bist_select;
  assign ring_read = (phase == 2'd1) && occupied_q;
  assign ring_capture = (phase == 2'd2) && occupied_q;
  assign ring_men = ring_write || ring_read;
  assign write_slot = ring_slot - 9'd2;

  // While the map is clear and no record waits, nothing uses the write slot, so it is held at 0 to keep the
  // macro address and the map decoders still as the slot pointer counts.
  assign map_slot = (map_clear_q && !record_valid_q) ? 9'd0 : write_slot;
  assign ring_addr = ring_read ? read_address_q : map_slot;

  // occupancy map
  assign occupancy_update = (record_phase == 2'd2) && (ring_write || !map_clear_q);
  assign write_mask = 8'd1 << map_slot[2:0];
  assign occupancy = occupancy_q;

  // The synthesis leaves the map on the record gate with a hold mux, which clocks all 512 flops twice a
  // crossing, so each group of 32 slots has a gate of its own that opens only for its writes and clears.
  for (genvar group = 0; group < 16; group++) begin : g_occupancy_group
    logic group_clk;

    clock_gate u_gate (
      .clk_in      (clk_record),
      .enable      (bist_end || (occupancy_update && map_slot[8:5] == group[3:0])),
      .test_enable (test_mode),
      .clk_out     (group_clk)
    );

    for (genvar g = 4 * group; g < 4 * group + 4; g++) begin : g_occupancy
      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          occupancy_q[g] <= '0;
        end else if (bist_end) begin
          occupancy_q[g] <= '0;
        end else if (occupancy_update && map_slot[8:3] == g[5:0]) begin
          occupancy_q[g] <= (occupancy_q[g] & ~write_mask) | (write_mask & {8{ring_write}});
        end
      end
    end
  end

  // map clear tracking
  // After 512 crossings without a write every bit has been cleared, and the map needs no more
  // clocks until the next write.
  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      map_clear_q <= 1'b1;
      clear_count_q <= '0;
    end else if (bist_end) begin
      map_clear_q <= 1'b1;
      clear_count_q <= '0;
    end else if (ring_write) begin
      map_clear_q <= 1'b0;
      clear_count_q <= '0;
    end else if (occupancy_update) begin
      map_clear_q <= clear_count_q == 9'd511;
      clear_count_q <= clear_count_q + 9'd1;
    end
  end

  // trigger decision
  assign derandomizer_full = (reserve_pointer_q[6] != read_pointer_q[6])
    && (reserve_pointer_q[5:0] == read_pointer_q[5:0]);
  assign accept = trigger && !derandomizer_full && !traffic_hold && !bist_select;

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      occupied_q <= 1'b0;
    end else if (derandomizer_phase == 2'd2) begin
      accept_q <= accept;
      occupied_q <= accept && occupancy[ring_slot];
    end
  end

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= '0;
      lag_q <= '0;
      error_q <= 1'b0;
      dropped_flag_q <= 1'b0;
    end else if (derandomizer_phase == 2'd2 && accept) begin
      read_address_q <= ring_slot;
      lag_q <= lag_id;
      error_q <= link_error;
      dropped_flag_q <= drop_pending_q;
    end
  end

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending_q <= 1'b0;
    end else if (derandomizer_phase == 2'd2 && trigger) begin
      drop_pending_q <= !accept;
    end
  end

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count_q <= '0;
    end else if (derandomizer_phase == 2'd2 && trigger && !accept && dropped_count_q != 16'hffff) begin
      dropped_count_q <= dropped_count_q + 16'd1;
    end
  end

  assign dropped_count = dropped_count_q;

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer_q <= '0;
    end else if (bist_end) begin
      reserve_pointer_q <= '0;
    end else if (derandomizer_phase == 2'd2 && accept) begin
      reserve_pointer_q <= reserve_pointer_q + 7'd1;
    end
  end

  // derandomizer write stage
  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else if (derandomizer_phase == 2'd2 && accept_q) begin
      write_q <= 1'b1;
    end else if (derandomizer_phase == 2'd0) begin
      write_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      write_ring_q <= 1'b0;
      write_lag_q <= '0;
      write_error_q <= 1'b0;
      write_dropped_q <= 1'b0;
    end else if (derandomizer_phase == 2'd2 && accept_q) begin
      write_ring_q <= occupied_q;
      write_lag_q <= lag_q;
      write_error_q <= error_q;
      write_dropped_q <= dropped_flag_q;
    end
  end

  assign derand_write = (phase == 2'd0) && write_q;
  assign empty_record = {write_lag_q, EMPTY_STUBS, {80{1'b1}}};
  assign derand_din = write_ring_q ? ring_data : empty_record;

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
    end else if (bist_end) begin
      write_pointer_q <= '0;
    end else if (derand_write) begin
      write_pointer_q <= write_pointer_q + 7'd1;
    end
  end

  // event flags by entry
  assign entry_mask = 64'd1 << write_pointer_q[5:0];

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      error_flags_q <= '0;
      dropped_flags_q <= '0;
    end else if (derand_write) begin
      error_flags_q <= (error_flags_q & ~entry_mask) | (entry_mask & {64{write_error_q}});
      dropped_flags_q <= (dropped_flags_q & ~entry_mask) | (entry_mask & {64{write_dropped_q}});
    end
  end

  // readout read
  assign queued = write_pointer_q != read_pointer_q;
  assign last_slot = event_slot_q == LAST_EVENT_SLOT;
  assign derand_read = (phase == 2'd1) && queued && (!sending_q || last_slot);
  assign derand_capture = (phase == 2'd2) && read_q;
  assign derand_men = derand_write || derand_read;
  assign derand_addr = derand_write ? write_pointer_q[5:0] : read_pointer_q[5:0];

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
    end else if (bist_end) begin
      read_pointer_q <= '0;
    end else if (derand_read) begin
      read_pointer_q <= read_pointer_q + 7'd1;
    end
  end

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else if (derand_read) begin
      read_q <= 1'b1;
    end else if (derandomizer_phase == 2'd2) begin
      read_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      header_error_q <= 1'b0;
      header_dropped_q <= 1'b0;
    end else if (derand_read) begin
      header_error_q <= error_flags_q[read_pointer_q[5:0]];
      header_dropped_q <= dropped_flags_q[read_pointer_q[5:0]];
    end
  end

  // event progress
  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      event_slot_q <= '0;
    end else if (derandomizer_phase == 2'd2) begin
      if (read_q) begin
        sending_q <= 1'b1;
        event_slot_q <= '0;
      end else if (sending_q && last_slot) begin
        sending_q <= 1'b0;
      end else if (sending_q) begin
        event_slot_q <= event_slot_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_derandomizer or negedge rst_n) begin
    if (!rst_n) begin
      event_count_q <= '0;
    end else if (derandomizer_phase == 2'd2 && sending_q && last_slot) begin
      event_count_q <= event_count_q + 8'd1;
    end
  end

  assign readout_idle = (reserve_pointer_q == read_pointer_q) && !read_q && !sending_q;

  // event bits
  // An event read from the ring always holds a centroid below 254, so all ones marks the empty record.
  assign event_record = derand_data;
  assign event_empty = &event_record[79:0];
  assign event_bits = {4'b1011, header_error_q, header_dropped_q, event_empty, 1'b0, event_count_q,
    event_record};

  // bit pairs by event slot, padded to a power of two
  always_comb begin
    first_rise_bits = '0;
    first_fall_bits = '0;
    second_rise_bits = '0;
    second_fall_bits = '0;
    for (int j = 0; j < 36; j++) begin
      first_rise_bits[j] = event_bits[143 - 2*j];
      first_fall_bits[j] = event_bits[142 - 2*j];
      second_rise_bits[j] = event_bits[71 - 2*j];
      second_fall_bits[j] = event_bits[70 - 2*j];
    end
  end

  assign rise_bit[0] = sending_q && first_rise_bits[event_slot_q];
  assign rise_bit[1] = sending_q && second_rise_bits[event_slot_q];
  assign fall_bit[0] = sending_q && first_fall_bits[event_slot_q];
  assign fall_bit[1] = sending_q && second_fall_bits[event_slot_q];

  // readout output stage
  // Each line is the exclusive OR of a rising and a falling register, so one register changes at
  // each output edge and the line does not glitch.
  // The registers load only where their value changes, so an idle readout is not clocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_q <= '0;
      fall_hold_q <= '0;
    end else if (phase == 2'd0 && {rise_bit ^ fall_q, fall_bit} != {rise_q, fall_hold_q}) begin
      rise_q <= rise_bit ^ fall_q;
      fall_hold_q <= fall_bit;
    end
  end

  always_ff @(negedge clk or negedge fall_rst_n) begin
    if (!fall_rst_n) begin
      fall_q <= '0;
    end else if (phase == 2'd2 && (fall_hold_q ^ rise_q) != fall_q) begin
      fall_q <= fall_hold_q ^ rise_q;
    end
  end

  assign ro_data = rise_q ^ fall_q;

  // root gate enables
  assign record_enable = bist_end
    || ((phase == 2'd2) && (!word_empty || entry_valid_q || record_valid_q || !map_clear_q));

  assign derandomizer_enable = bist_end
    || ((phase == 2'd2) && (trigger || accept_q || read_q || sending_q))
    || derand_write
    || derand_read;

  // access checks
  always_comb begin
    record_has_hit = 1'b0;
    for (int i = 0; i < 10; i++) begin
      record_has_hit = record_has_hit || (record_centroids[8*i +: 8] < 8'd254);
    end
  end

  ring_write_needs_hit : assert property (@(posedge clk)
    ring_write |-> record_has_hit);

  ring_read_needs_trigger : assert property (@(posedge clk)
    ring_read |-> $past(trigger && phase == 2'd2, 2));

  derand_write_needs_trigger : assert property (@(posedge clk)
    derand_write |-> $past(trigger && phase == 2'd2, 4));

  derand_read_needs_entry : assert property (@(posedge clk)
    derand_read |-> (reserve_pointer_q != read_pointer_q));

  // macros
  assign derand_bist_men = bist_men && (bist_addr[8:6] == 3'd0);

  // Each row of macros takes the clock through one gate of its own near the root, so the branches out to the
  // macros stop in every clock without an access, a capture or a BIST run.
  clock_gate u_ring_memory_gate (
    .clk_in      (clk),
    .enable      (ring_men || ring_capture || bist_select),
    .test_enable (test_mode),
    .clk_out     (ring_memory_clk)
  );

  clock_gate u_derand_memory_gate (
    .clk_in      (clk),
    .enable      (derand_men || derand_capture || bist_select),
    .test_enable (test_mode),
    .clk_out     (derand_memory_clk)
  );

  sram_ring_bank u_ring_bank0 (
    .clk         (ring_memory_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .men         (ring_men),
    .wen         (ring_write),
    .ren         (ring_read),
    .addr        (ring_addr),
    .din         (record[31:0]),
    .capture     (ring_capture),
    .bist_select (bist_select),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[31:0]),
    .dout        (ring_data[31:0])
  );

  sram_ring_bank u_ring_bank1 (
    .clk         (ring_memory_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .men         (ring_men),
    .wen         (ring_write),
    .ren         (ring_read),
    .addr        (ring_addr),
    .din         (record[63:32]),
    .capture     (ring_capture),
    .bist_select (bist_select),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[31:0]),
    .dout        (ring_data[63:32])
  );

  sram_ring_bank u_ring_bank2 (
    .clk         (ring_memory_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .men         (ring_men),
    .wen         (ring_write),
    .ren         (ring_read),
    .addr        (ring_addr),
    .din         (record[95:64]),
    .capture     (ring_capture),
    .bist_select (bist_select),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[31:0]),
    .dout        (ring_data[95:64])
  );

  sram_ring_bank u_ring_bank3 (
    .clk         (ring_memory_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .men         (ring_men),
    .wen         (ring_write),
    .ren         (ring_read),
    .addr        (ring_addr),
    .din         (record[127:96]),
    .capture     (ring_capture),
    .bist_select (bist_select),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din[31:0]),
    .dout        (ring_data[127:96])
  );

  assign ring_bist_dout = ring_data;

  sram_derand_bank u_derand_bank0 (
    .clk         (derand_memory_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .men         (derand_men),
    .wen         (derand_write),
    .ren         (derand_read),
    .addr        (derand_addr),
    .din         (derand_din[63:0]),
    .capture     (derand_capture),
    .bist_select (bist_select),
    .bist_men    (derand_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    (bist_din),
    .dout        (derand_data[63:0])
  );

  sram_derand_bank u_derand_bank1 (
    .clk         (derand_memory_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .men         (derand_men),
    .wen         (derand_write),
    .ren         (derand_read),
    .addr        (derand_addr),
    .din         (derand_din[127:64]),
    .capture     (derand_capture),
    .bist_select (bist_select),
    .bist_men    (derand_bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr[5:0]),
    .bist_din    (bist_din),
    .dout        (derand_data[127:64])
  );

  assign derand_bist_dout = derand_data;

endmodule
