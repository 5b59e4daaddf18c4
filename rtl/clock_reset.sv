module clock_reset (
  input  logic clk,
  input  logic hit_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic link_read_enable,
  input  logic trigger_enable,
  input  logic hit_map_s2_enable,
  input  logic hit_map_s3_enable,
  input  logic coincidence_s4_enable,
  input  logic coincidence_s5_enable,
  input  logic stub_selector_s6_enable,
  input  logic stub_selector_s7_enable,
  input  logic record_enable,
  input  logic derandomizer_enable,
  input  logic bist_enable,
  input  logic config_enable,
  output logic link_clk,
  output logic ring_side_clk,
  output logic clk_link_read,
  output logic clk_trigger,
  output logic clk_hit_map_s2,
  output logic clk_hit_map_s3,
  output logic clk_coincidence_s4,
  output logic clk_coincidence_s5,
  output logic clk_stub_selector_s6,
  output logic clk_stub_selector_s7,
  output logic clk_record,
  output logic clk_derandomizer,
  output logic clk_bist,
  output logic clk_config,
  output logic core_rst_n,
  output logic core_fall_rst_n,
  output logic link_rst_n,
  output logic ring_side_rst_n,
  output logic config_rst_n,
  output logic core_running,
  output logic config_running,
  output logic ring_running
);

  logic core_rst_sync_n;

  logic core_fall_rst_sync_n;
  logic link_rst_sync_n;
  logic ring_side_rst_sync_n;
  logic ring_side_release_q;
  logic config_rst_sync_n;

  // test-mode clock muxes
  clock_mux u_hit_clk_mux (
    .clk0    (hit_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  clock_mux u_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_side_clk)
  );

  // reset synchronizers
  sync_2ff u_core_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_rst_sync_n)
  );

  // The falling-edge output registers release on a falling edge, so their recovery has a whole period.
  sync_2ff_fall u_core_fall_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_fall_rst_sync_n)
  );

  sync_2ff u_link_rst_sync (
    .clk   (link_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (link_rst_sync_n)
  );

  sync_2ff u_ring_side_rst_sync (
    .clk   (ring_side_clk),
    .rst_n (ring_rst_n),
    .d     (1'b1),
    .q     (ring_side_rst_sync_n)
  );

  // A third stage keeps the ring idle on the first three ring_clk edges after release.
  always_ff @(posedge ring_side_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_side_release_q <= 1'b0;
    end else begin
      ring_side_release_q <= ring_side_rst_sync_n;
    end
  end

  // The configuration copy must never be cleared asynchronously under traffic, so ring_rst_n is
  // synchronized into clk for both edges and this synchronizer has no reset of its own.
  sync_2ff u_config_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (config_rst_sync_n)
  );

  // reset levels as data
  // Logic that must act while a reset is held reads these synchronized levels, never a reset net, so that no
  // reset reaches a data input except through a synchronizer.
  sync_2ff u_core_level_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  sync_2ff u_ring_level_sync (
    .clk   (ring_side_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  assign config_running = config_rst_sync_n;

  // scan bypass
  // Each bypass is one mux cell, so that synthesis cannot fold the raw reset into the released one and
  // case analysis on test_mode cuts it off in the functional modes.
  reset_mux u_core_rst_mux (
    .rst0_n    (core_rst_sync_n),
    .rst1_n    (rst_n),
    .select    (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_mux u_core_fall_rst_mux (
    .rst0_n    (core_fall_rst_sync_n),
    .rst1_n    (rst_n),
    .select    (test_mode),
    .rst_out_n (core_fall_rst_n)
  );

  reset_mux u_link_rst_mux (
    .rst0_n    (link_rst_sync_n),
    .rst1_n    (rst_n),
    .select    (test_mode),
    .rst_out_n (link_rst_n)
  );

  reset_mux u_ring_side_rst_mux (
    .rst0_n    (ring_side_release_q),
    .rst1_n    (ring_rst_n),
    .select    (test_mode),
    .rst_out_n (ring_side_rst_n)
  );

  reset_mux u_config_rst_mux (
    .rst0_n    (config_rst_sync_n),
    .rst1_n    (ring_rst_n),
    .select    (test_mode),
    .rst_out_n (config_rst_n)
  );

  // root clock gates
  clock_gate u_gate_link_read (
    .clk_in      (clk),
    .enable      (link_read_enable),
    .test_enable (test_mode),
    .clk_out     (clk_link_read)
  );

  clock_gate u_gate_trigger (
    .clk_in      (clk),
    .enable      (trigger_enable),
    .test_enable (test_mode),
    .clk_out     (clk_trigger)
  );

  clock_gate u_gate_hit_map_s2 (
    .clk_in      (clk),
    .enable      (hit_map_s2_enable),
    .test_enable (test_mode),
    .clk_out     (clk_hit_map_s2)
  );

  clock_gate u_gate_hit_map_s3 (
    .clk_in      (clk),
    .enable      (hit_map_s3_enable),
    .test_enable (test_mode),
    .clk_out     (clk_hit_map_s3)
  );

  clock_gate u_gate_coincidence_s4 (
    .clk_in      (clk),
    .enable      (coincidence_s4_enable),
    .test_enable (test_mode),
    .clk_out     (clk_coincidence_s4)
  );

  clock_gate u_gate_coincidence_s5 (
    .clk_in      (clk),
    .enable      (coincidence_s5_enable),
    .test_enable (test_mode),
    .clk_out     (clk_coincidence_s5)
  );

  clock_gate u_gate_stub_selector_s6 (
    .clk_in      (clk),
    .enable      (stub_selector_s6_enable),
    .test_enable (test_mode),
    .clk_out     (clk_stub_selector_s6)
  );

  clock_gate u_gate_stub_selector_s7 (
    .clk_in      (clk),
    .enable      (stub_selector_s7_enable),
    .test_enable (test_mode),
    .clk_out     (clk_stub_selector_s7)
  );

  clock_gate u_gate_record (
    .clk_in      (clk),
    .enable      (record_enable),
    .test_enable (test_mode),
    .clk_out     (clk_record)
  );

  clock_gate u_gate_derandomizer (
    .clk_in      (clk),
    .enable      (derandomizer_enable),
    .test_enable (test_mode),
    .clk_out     (clk_derandomizer)
  );

  clock_gate u_gate_bist (
    .clk_in      (clk),
    .enable      (bist_enable),
    .test_enable (test_mode),
    .clk_out     (clk_bist)
  );

  clock_gate u_gate_config (
    .clk_in      (clk),
    .enable      (config_enable),
    .test_enable (test_mode),
    .clk_out     (clk_config)
  );

endmodule
