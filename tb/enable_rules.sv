// The enables are checked only with test_mode at 0, from the second clock after a reset that test mode has not
// run since, because in test mode every gate is held open and the registers need not hold a crossing.
module enable_rules_scope (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic active
);

  logic       test_seen_q;
  logic [1:0] settle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_seen_q <= test_mode;
      settle_q <= '0;
    end else begin
      test_seen_q <= test_seen_q || test_mode;
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign active = rst_n && !test_mode && !test_seen_q && settle_q[1];

endmodule

module link_receiver_rules (
  input logic        clk,
  input logic        link_clk,
  input logic        rst_n,
  input logic        link_rst_n,
  input logic        test_mode,
  input logic        core_running,
  input logic [1:0]  phase,
  input logic        gate_enable,
  input logic        commit_data_q,
  input logic [1:0]  commit_cmd_q,
  input logic        word_empty_q,
  input logic [1:0]  word_cmd_q,
  input logic [9:0]  committed_slot_empty,
  input logic [39:0] hit_data,
  input logic        stage_enable,
  input logic [4:0]  stage_slot_enable,
  input logic [4:0]  stage_slot_empty_q,
  input logic [79:0] write_data,
  input logic        write_valid,
  input logic [7:0]  write_select
);

  logic active;
  logic link_active;
  logic [9:0] write_slot_hit;

  enable_rules_scope u_scope (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .active(active));
  enable_rules_scope u_link_scope (.clk(link_clk), .rst_n(link_rst_n), .test_mode(test_mode), .active(link_active));

  // root gate of S1
  link_read_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable |-> !core_running
                    || (phase == 2'd0 && (commit_data_q || commit_cmd_q != 2'b00 || !word_empty_q || word_cmd_q != 2'b00)))
    else $error("enable rule: u_gate_link_read opens only at phase 0 for a committed or held word with hits or a command");

  // S1 slots
  for (genvar slot = 0; slot < 10; slot++) begin : g_word_slot_rule
    word_slot_load : assert property (@(posedge clk) disable iff (!active)
      gate_enable && g_word_slot[slot].u_word_slot_gate.enable |-> phase == 2'd0 && commit_data_q && !committed_slot_empty[slot])
      else $error("enable rule: S1 loads the upper bits of slot %0d only for a slot with a hit", slot);
  end

  // staging register, flags of a half with a hit and of the half after it
  stage_gate : assert property (@(negedge link_clk) disable iff (!link_active)
    stage_enable |-> hit_data[7:1] != 7'h7f || hit_data[15:9] != 7'h7f || hit_data[23:17] != 7'h7f
                     || hit_data[31:25] != 7'h7f || hit_data[39:33] != 7'h7f || stage_slot_empty_q != '1)
    else $error("enable rule: the staging gate opens only for a half with a hit or to clear the flags of one");

  // staging register, upper bits of each slot of the first half
  for (genvar slot = 0; slot < 5; slot++) begin : g_stage_slot_rule
    staging_load : assert property (@(negedge link_clk) disable iff (!link_active)
      stage_enable && stage_slot_enable[slot] |-> hit_data[8 * slot + 1 +: 7] != 7'h7f)
      else $error("enable rule: the staging register loads the upper bits of slot %0d only when the slot holds a hit", slot);
  end

  // fifo entries
  for (genvar slot = 0; slot < 10; slot++) begin : g_write_slot
    assign write_slot_hit[slot] = write_data[8 * slot + 1 +: 7] != 7'h7f;
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry_rule
    entry_data_load : assert property (@(posedge link_clk) disable iff (!link_active)
      g_entry[entry].u_data_gate.enable |-> write_select[entry] && write_valid && write_slot_hit != '0)
      else $error("enable rule: FIFO entry %0d clocks its data only for a valid non-empty word", entry);

    for (genvar slot = 0; slot < 10; slot++) begin : g_slot_rule
      entry_slot_load : assert property (@(posedge link_clk) disable iff (!link_active)
        g_entry[entry].u_data_gate.enable && g_entry[entry].g_slot[slot].u_slot_gate.enable |-> write_slot_hit[slot])
        else $error("enable rule: FIFO entry %0d clocks the upper bits of slot %0d only for a slot with a hit", entry, slot);
    end
  end

endmodule

module fast_command_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic       running,
  input logic [1:0] phase_q,
  input logic       gate_enable
);

  logic active;

  enable_rules_scope u_scope (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .active(active));

  trigger_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable |-> phase_q == 2'd1 || !running)
    else $error("enable rule: u_gate_trigger opens only at phase 1");

endmodule

module hit_map_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic [1:0]   phase,
  input logic         word_empty,
  input logic         gate_enable_s2,
  input logic         gate_enable_s3,
  input logic [253:0] seed_map_q,
  input logic [253:0] corr_map_q
);

  logic active;
  logic stage2_q;
  logic stage3_q;

  enable_rules_scope u_scope (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .active(active));

  // non-empty crossings in S2 and S3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
    end else begin
      if (phase == 2'd1) stage2_q <= !word_empty;
      if (phase == 2'd2) stage3_q <= stage2_q;
    end
  end

  hit_map_s2_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable_s2 |-> phase == 2'd1 && (!word_empty || stage2_q))
    else $error("enable rule: u_gate_hit_map_s2 opens only at phase 1 for S1 or S2 holding a non-empty crossing");

  hit_map_s3_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable_s3 |-> phase == 2'd2 && (stage2_q || stage3_q))
    else $error("enable rule: u_gate_hit_map_s3 opens only at phase 2 for S2 or S3 holding a non-empty crossing");

  maps_at_phase_2 : assert property (@(posedge clk) disable iff (!active)
    $changed(seed_map_q) || $changed(corr_map_q) |-> $past(phase == 2'd2))
    else $error("enable rule: the S3 maps load only at phase 2");

endmodule

module coincidence_rules #(
  parameter int DISTANCE_WIDTH = 3
) (
  input logic                                clk,
  input logic                                rst_n,
  input logic                                test_mode,
  input logic [1:0]                          phase,
  input logic                                map_valid,
  input logic [253:0]                        seed_map,
  input logic                                gate_enable_s4,
  input logic                                gate_enable_s5,
  input logic [15:0]                         near_region_q,
  input logic [253:0]                        near_below_found_q,
  input logic [DISTANCE_WIDTH * 254 - 1:0]   near_below_q,
  input logic [DISTANCE_WIDTH * 254 - 1:0]   near_above_q,
  input logic [253:0]                        found_q,
  input logic [1015:0]                       bend_q
);

  logic active;
  logic stage4_q;
  logic stage5_q;
  logic [15:0] seed_region;
  logic [15:0] seed_region_q;

  enable_rules_scope u_scope (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .active(active));

  // non-empty crossings in S4 and S5, and the seed regions of the crossing in S4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_q <= 1'b0;
      stage5_q <= 1'b0;
      seed_region_q <= '0;
    end else begin
      if (phase == 2'd0) begin
        stage4_q <= map_valid;
        seed_region_q <= seed_region;
      end
      if (phase == 2'd1) stage5_q <= stage4_q;
    end
  end

  coincidence_s4_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable_s4 |-> phase == 2'd0 && (map_valid || stage4_q))
    else $error("enable rule: u_gate_coincidence_s4 opens only at phase 0 for S3 or S4 holding a non-empty crossing");

  coincidence_s5_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable_s5 |-> phase == 2'd1 && (stage4_q || stage5_q))
    else $error("enable rule: u_gate_coincidence_s5 opens only at phase 1 for S4 or S5 holding a non-empty crossing");

  for (genvar region = 0; region < 16; region++) begin : g_region
    localparam int LOW = 16 * region;
    localparam int WIDTH = (region == 15) ? 254 - LOW : 16;

    assign seed_region[region] = |seed_map[LOW +: WIDTH];

    near_region_load : assert property (@(posedge clk) disable iff (!active)
      $changed(near_region_q[region]) || $changed(near_below_found_q[LOW +: WIDTH])
      || $changed(near_below_q[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH])
      || $changed(near_above_q[DISTANCE_WIDTH * LOW +: DISTANCE_WIDTH * WIDTH])
      |-> $past(phase == 2'd0 && (seed_region[region] || seed_region_q[region])))
      else $error("enable rule: S4 region %0d loads only at phase 0 when the seed map has a bit in it now or had one in the crossing before", region);

    match_region_load : assert property (@(posedge clk) disable iff (!active)
      $changed(found_q[LOW +: WIDTH]) || $changed(bend_q[4 * LOW +: 4 * WIDTH])
      |-> $past(phase == 2'd1 && (seed_region_q[region] || found_q[LOW +: WIDTH] != '0)))
      else $error("enable rule: S5 region %0d loads only at phase 1 when its S4 region holds a seed or it still holds a found bit", region);
  end

endmodule

module stub_selector_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic [1:0]   phase,
  input logic         match_valid,
  input logic [253:0] found,
  input logic         gate_enable_s6,
  input logic         gate_enable_s7,
  input logic [507:0] rank_q,
  input logic [15:0]  rank_region_q,
  input logic [2:0]   found_count_q,
  input logic         rank_valid_q,
  input logic [2:0]   stub_hit_q,
  input logic [35:0]  stub_fields
);

  logic active;
  logic stage6_q;
  logic [15:0] found_region;
  logic [15:0] found_region_q;

  enable_rules_scope u_scope (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .active(active));

  // non-empty crossings in S6, and the regions with a found position of the crossing in S6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage6_q <= 1'b0;
      found_region_q <= '0;
    end else if (phase == 2'd2) begin
      stage6_q <= match_valid;
      found_region_q <= found_region;
    end
  end

  stub_selector_s6_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable_s6 |-> phase == 2'd2 && (match_valid || stage6_q))
    else $error("enable rule: u_gate_stub_selector_s6 opens only at phase 2 for S5 or S6 holding a non-empty crossing");

  stub_selector_s7_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable_s7 |-> phase == 2'd0 && (stage6_q || stub_hit_q != '0))
    else $error("enable rule: u_gate_stub_selector_s7 opens only at phase 0 for S6 holding a non-empty crossing or S7 holding a stub");

  rank_flags_at_phase_2 : assert property (@(posedge clk) disable iff (!active)
    $changed(found_count_q) || $changed(rank_valid_q) |-> $past(phase == 2'd2))
    else $error("enable rule: the S6 count and valid flag load only at phase 2");

  for (genvar region = 0; region < 16; region++) begin : g_region
    localparam int LOW = 16 * region;
    localparam int WIDTH = (region == 15) ? 254 - LOW : 16;

    assign found_region[region] = |found[LOW +: WIDTH];

    rank_region_load : assert property (@(posedge clk) disable iff (!active)
      $changed(rank_region_q[region]) || $changed(rank_q[2 * LOW +: 2 * WIDTH])
      |-> $past(phase == 2'd2 && (found_region[region] || found_region_q[region])))
      else $error("enable rule: S6 rank region %0d loads only at phase 2 when it has a found position now or had one in the crossing before", region);
  end

  for (genvar stub = 0; stub < 3; stub++) begin : g_stub
    stub_field_load : assert property (@(posedge clk) disable iff (!active)
      $changed(stub_hit_q[stub]) || $changed(stub_fields[35 - 12 * stub -: 12])
      |-> $past(phase == 2'd0 && (found_count_q[stub] || stub_hit_q[stub])))
      else $error("enable rule: S7 stub field %0d loads only at phase 0 for a found stub or one it still holds", stub);
  end

  stub_flags_at_phase_0 : assert property (@(posedge clk) disable iff (!active)
    $changed(stub_hit_q) |-> $past(phase == 2'd0))
    else $error("enable rule: the S7 stub flags load only at phase 0");

endmodule

module latency_ring_rules (
  input logic         clk,
  input logic         rst_n,
  input logic         test_mode,
  input logic [1:0]   phase,
  input logic [79:0]  word_data,
  input logic         word_empty,
  input logic         trigger,
  input logic         bist_select,
  input logic         bist_end,
  input logic         record_enable,
  input logic         derandomizer_enable,
  input logic         crossing_hit,
  input logic [9:0]   slot_hit,
  input logic [9:0][6:0] entry_high_q,
  input logic         entry_valid_q,
  input logic [9:0]   entry_hit_q,
  input logic [9:0][6:0] record_high_q,
  input logic         ring_write,
  input logic [35:0]  stub_word,
  input logic [8:0]   write_slot,
  input logic         accept,
  input logic [11:0]  write_lag_q,
  input logic         write_error_q,
  input logic         write_dropped_q,
  input logic         derand_read,
  input logic         sending_q,
  input logic         ring_memory_enable,
  input logic         derand_memory_enable
);

  logic active;
  logic [9:0] s1_slot_hit;
  logic entry_hits_q;
  logic [9:0] entry_slot_hits_q;
  logic record_hits_q;
  logic accepted_q;
  logic [9:0] unwritten_q;

  enable_rules_scope u_scope (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .active(active));

  for (genvar slot = 0; slot < 10; slot++) begin : g_s1_slot
    assign s1_slot_hit[slot] = !word_empty && word_data[8 * slot +: 8] < 8'd254;
  end

  // crossings with hits in the entry and record registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_hits_q <= 1'b0;
      entry_slot_hits_q <= '0;
      record_hits_q <= 1'b0;
    end else if (phase == 2'd2) begin
      entry_hits_q <= s1_slot_hit != '0;
      entry_slot_hits_q <= s1_slot_hit;
      record_hits_q <= entry_hits_q;
    end
  end

  // phase 2 clocks since the last ring write, up to the 512 that clear the occupancy map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwritten_q <= 10'd512;
    end else if (bist_end) begin
      unwritten_q <= 10'd512;
    end else if (phase == 2'd2) begin
      if (ring_write) unwritten_q <= '0;
      else if (unwritten_q != 10'd512) unwritten_q <= unwritten_q + 10'd1;
    end
  end

  // a trigger accepted one slot earlier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= 1'b0;
    end else if (phase == 2'd2) begin
      accepted_q <= accept;
    end
  end

  // root gates
  record_gate : assert property (@(posedge clk) disable iff (!active)
    record_enable |-> bist_end
                      || (phase == 2'd2 && (!word_empty || entry_hits_q || record_hits_q || unwritten_q != 10'd512)))
    else $error("enable rule: u_gate_record opens only at phase 2 for S1, entry and record crossings with hits, the occupancy clear and the clock after a BIST run");

  ring_write_stubs_held : assert property (@(posedge clk) disable iff (!active)
    ring_write |-> $stable(stub_word))
    else $error("enable rule: the ring write takes the stubs that S7 has held since phase 0");

  derandomizer_gate : assert property (@(posedge clk) disable iff (!active)
    derandomizer_enable |-> bist_end
                            || (phase == 2'd2 && (trigger || accepted_q || $past(derand_read) || sending_q))
                            || (phase == 2'd0 && $past(phase == 2'd2 && accept, 4))
                            || (phase == 2'd1 && derand_read))
    else $error("enable rule: u_gate_derandomizer opens only for a trigger, a write, a read, an event being sent and the clock after a BIST run");

  // occupancy groups
  for (genvar group = 0; group < 16; group++) begin : g_occupancy_rule
    occupancy_group_load : assert property (@(posedge clk) disable iff (!active)
      record_enable && g_occupancy_group[group].u_gate.enable
      |-> bist_end || (phase == 2'd2 && (ring_write || unwritten_q != 10'd512) && write_slot[8:5] == group))
      else $error("enable rule: occupancy group %0d is clocked only for a write or clear of its own slots", group);
  end

  // record entry and record stages
  for (genvar slot = 0; slot < 10; slot++) begin : g_record_slot
    entry_slot_enable : assert property (@(posedge clk) disable iff (!active)
      record_enable && phase == 2'd2 && crossing_hit && slot_hit[slot] |-> s1_slot_hit[slot])
      else $error("enable rule: the entry stage loads the upper bits of slot %0d only for a slot that holds a hit", slot);

    entry_slot_load : assert property (@(posedge clk) disable iff (!active)
      $changed(entry_high_q[slot]) |-> $past(phase == 2'd2 && s1_slot_hit[slot]))
      else $error("enable rule: the entry stage loads the upper bits of slot %0d only for a slot that holds a hit", slot);

    record_slot_enable : assert property (@(posedge clk) disable iff (!active)
      record_enable && phase == 2'd2 && entry_valid_q && entry_hit_q[slot] |-> entry_slot_hits_q[slot])
      else $error("enable rule: the record stage loads the upper bits of slot %0d only for a slot that holds a hit", slot);

    record_slot_load : assert property (@(posedge clk) disable iff (!active)
      $changed(record_high_q[slot]) |-> $past(phase == 2'd2 && entry_hits_q && entry_slot_hits_q[slot]))
      else $error("enable rule: the record stage loads the upper bits of slot %0d only for a slot that holds a hit", slot);
  end

  // derandomizer write stage
  write_stage_load : assert property (@(posedge clk) disable iff (!active)
    $changed(write_lag_q) || $changed(write_error_q) || $changed(write_dropped_q) |-> $past(phase == 2'd2 && accepted_q))
    else $error("enable rule: the derandomizer write stage takes the lagging ID, error and dropped flags only at phase 2 of the slot after the accept");

  // ring banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_ring_bank_rule
    logic men;
    logic wen;
    logic ren;
    logic macro_enable;
    logic capture_enable;

    if (bank == 0) begin : g_bank
      assign {men, wen, ren} = {u_ring_bank0.men, u_ring_bank0.wen, u_ring_bank0.ren};
      assign macro_enable = u_ring_bank0.u_clock_gate.enable;
      assign capture_enable = u_ring_bank0.u_capture_gate.enable;
    end else if (bank == 1) begin : g_bank
      assign {men, wen, ren} = {u_ring_bank1.men, u_ring_bank1.wen, u_ring_bank1.ren};
      assign macro_enable = u_ring_bank1.u_clock_gate.enable;
      assign capture_enable = u_ring_bank1.u_capture_gate.enable;
    end else if (bank == 2) begin : g_bank
      assign {men, wen, ren} = {u_ring_bank2.men, u_ring_bank2.wen, u_ring_bank2.ren};
      assign macro_enable = u_ring_bank2.u_clock_gate.enable;
      assign capture_enable = u_ring_bank2.u_capture_gate.enable;
    end else begin : g_bank
      assign {men, wen, ren} = {u_ring_bank3.men, u_ring_bank3.wen, u_ring_bank3.ren};
      assign macro_enable = u_ring_bank3.u_clock_gate.enable;
      assign capture_enable = u_ring_bank3.u_capture_gate.enable;
    end

    ring_macro_clock : assert property (@(posedge clk) disable iff (!active)
      ring_memory_enable && macro_enable
      |-> (phase == 2'd1 && men && ren) || (phase == 2'd2 && men && wen) || bist_select)
      else $error("enable rule: ring bank %0d clocks its macro only for a read at phase 1, a write at phase 2 or while the BIST select register is 1", bank);

    ring_capture_clock : assert property (@(posedge clk) disable iff (!active)
      ring_memory_enable && capture_enable |-> (phase == 2'd2 && $past(phase == 2'd1 && men && ren)) || bist_select)
      else $error("enable rule: ring bank %0d clocks its read capture only at phase 2 after a read or while the BIST select register is 1", bank);
  end

  // derandomizer banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_derand_bank_rule
    logic men;
    logic wen;
    logic ren;
    logic macro_enable;
    logic capture_enable;

    if (bank == 0) begin : g_bank
      assign {men, wen, ren} = {u_derand_bank0.men, u_derand_bank0.wen, u_derand_bank0.ren};
      assign macro_enable = u_derand_bank0.u_clock_gate.enable;
      assign capture_enable = u_derand_bank0.u_capture_gate.enable;
    end else begin : g_bank
      assign {men, wen, ren} = {u_derand_bank1.men, u_derand_bank1.wen, u_derand_bank1.ren};
      assign macro_enable = u_derand_bank1.u_clock_gate.enable;
      assign capture_enable = u_derand_bank1.u_capture_gate.enable;
    end

    derand_macro_clock : assert property (@(posedge clk) disable iff (!active)
      derand_memory_enable && macro_enable
      |-> (phase == 2'd0 && men && wen) || (phase == 2'd1 && men && ren) || bist_select)
      else $error("enable rule: derandomizer bank %0d clocks its macro only for a write at phase 0, a read at phase 1 or while the BIST select register is 1", bank);

    derand_capture_clock : assert property (@(posedge clk) disable iff (!active)
      derand_memory_enable && capture_enable |-> (phase == 2'd2 && $past(phase == 2'd1 && men && ren)) || bist_select)
      else $error("enable rule: derandomizer bank %0d loads its read capture only at phase 2 after a read or while the BIST select register is 1", bank);
  end

endmodule

module memory_bist_rules (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic [1:0] phase,
  input logic       bist_start,
  input logic       gate_enable,
  input logic       bist_select_q,
  input logic       bist_end_q
);

  logic active;
  logic armed_q;

  enable_rules_scope u_scope (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .active(active));

  // bist_start seen at 0 since rst_n or the last run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (bist_select_q) begin
      armed_q <= 1'b0;
    end else if (!bist_start) begin
      armed_q <= 1'b1;
    end
  end

  bist_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable && !bist_select_q && !bist_end_q && !(!bist_start && !armed_q) |-> phase == 2'd2 ##1 bist_select_q)
    else $error("enable rule: u_gate_bist opens outside a run only at the start of a run, in the clock after a run and to arm");

endmodule

module config_ring_rules (
  input logic clk,
  input logic config_rst_n,
  input logic test_mode,
  input logic config_running,
  input logic transfer_now_q,
  input logic gate_enable
);

  logic active;

  enable_rules_scope u_scope (.clk(clk), .rst_n(config_rst_n), .test_mode(test_mode), .active(active));

  config_gate : assert property (@(posedge clk) disable iff (!active)
    gate_enable |-> transfer_now_q || !config_running)
    else $error("enable rule: u_gate_config opens only in the clock of a configuration transfer");

endmodule

bind link_receiver link_receiver_rules u_enable_rules (
  .clk                  (clk),
  .link_clk             (link_clk),
  .rst_n                (rst_n),
  .link_rst_n           (link_rst_n),
  .test_mode            (test_mode),
  .core_running         (core_running),
  .phase                (phase),
  .gate_enable          (gate_enable),
  .commit_data_q        (commit_data_q),
  .commit_cmd_q         (commit_cmd_q),
  .word_empty_q         (word_empty_q),
  .word_cmd_q           (word_cmd_q),
  .committed_slot_empty (entry_slot_empty[commit_index_q]),
  .hit_data             (hit_data),
  .stage_enable         (u_stage_gate.enable),
  .stage_slot_empty_q   (stage_slot_empty_q),
  .stage_slot_enable    ({g_stage_slot[4].u_stage_slot_gate.enable, g_stage_slot[3].u_stage_slot_gate.enable,
                          g_stage_slot[2].u_stage_slot_gate.enable, g_stage_slot[1].u_stage_slot_gate.enable,
                          g_stage_slot[0].u_stage_slot_gate.enable}),
  .write_data           (write_data),
  .write_valid          (write_valid),
  .write_select         (write_select)
);

bind fast_command fast_command_rules u_enable_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_mode   (watton_core.test_mode),
  .running     (running),
  .phase_q     (phase_q),
  .gate_enable (gate_enable)
);

bind hit_map_builder hit_map_rules u_enable_rules (
  .clk         (watton_core.clk),
  .rst_n       (rst_n),
  .test_mode   (watton_core.test_mode),
  .phase       (phase),
  .word_empty  (word_empty),
  .gate_enable_s2 (gate_enable_s2),
  .gate_enable_s3 (gate_enable_s3),
  .seed_map_q  (seed_map_q),
  .corr_map_q  (corr_map_q)
);

bind coincidence_array coincidence_rules #(.DISTANCE_WIDTH(DISTANCE_WIDTH)) u_enable_rules (
  .clk                (watton_core.clk),
  .rst_n              (rst_n),
  .test_mode          (watton_core.test_mode),
  .phase              (phase),
  .map_valid          (map_valid),
  .seed_map           (seed_map),
  .gate_enable_s4     (gate_enable_s4),
  .gate_enable_s5     (gate_enable_s5),
  .near_region_q      (near_region_q),
  .near_below_found_q (near_below_found_q),
  .near_below_q       (near_below_q),
  .near_above_q       (near_above_q),
  .found_q            (found_q),
  .bend_q             (bend_q)
);

bind stub_selector stub_selector_rules u_enable_rules (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .phase         (phase),
  .match_valid   (match_valid),
  .found         (found),
  .gate_enable_s6 (gate_enable_s6),
  .gate_enable_s7 (gate_enable_s7),
  .rank_q        (rank_q),
  .rank_region_q (rank_region_q),
  .found_count_q (found_count_q),
  .rank_valid_q  (rank_valid_q),
  .stub_hit_q    (stub_hit_q),
  .stub_fields   ({stub_position_q[0], stub_bend_q[0], stub_position_q[1], stub_bend_q[1], stub_position_q[2],
                   stub_bend_q[2]})
);

bind latency_ring latency_ring_rules u_enable_rules (
  .clk                  (clk),
  .rst_n                (rst_n),
  .test_mode            (test_mode),
  .phase                (phase),
  .word_data            (word_data),
  .word_empty           (word_empty),
  .trigger              (trigger),
  .bist_select          (bist_select),
  .bist_end             (bist_end),
  .record_enable        (record_enable),
  .derandomizer_enable  (derandomizer_enable),
  .crossing_hit         (crossing_hit),
  .slot_hit             (slot_hit),
  .entry_high_q         (entry_high_q),
  .entry_valid_q        (entry_valid_q),
  .entry_hit_q          (entry_hit_q),
  .record_high_q        (record_high_q),
  .ring_write           (ring_write),
  .stub_word            (stub_word),
  .write_slot           (write_slot),
  .accept               (accept),
  .write_lag_q          (write_lag_q),
  .write_error_q        (write_error_q),
  .write_dropped_q      (write_dropped_q),
  .derand_read          (derand_read),
  .sending_q            (sending_q),
  .ring_memory_enable   (u_ring_memory_gate.enable),
  .derand_memory_enable (u_derand_memory_gate.enable)
);

bind memory_bist memory_bist_rules u_enable_rules (
  .clk           (watton_core.clk),
  .rst_n         (rst_n),
  .test_mode     (watton_core.test_mode),
  .phase         (phase),
  .bist_start    (bist_start),
  .gate_enable   (gate_enable),
  .bist_select_q (bist_select_q),
  .bist_end_q    (bist_end_q)
);

bind config_ring config_ring_rules u_enable_rules (
  .clk            (clk),
  .config_rst_n   (config_rst_n),
  .test_mode      (test_mode),
  .config_running (config_running),
  .transfer_now_q (transfer_now_q),
  .gate_enable    (gate_enable)
);
