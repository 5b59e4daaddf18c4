module watton_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_clk,
  input  logic [39:0] hit_data,
  input  logic        hit_cmd,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_load,
  input  logic        test_mode,
  output logic [17:0] stub_data,
  output logic        out_clk,
  output logic [1:0]  ro_data,
  output logic        ring_out
);

  // clocks and resets
  logic link_clk;
  logic ring_side_clk;
  logic core_rst_n;
  logic core_fall_rst_n;
  logic link_rst_n;
  logic ring_side_rst_n;
  logic config_rst_n;
  logic core_running;
  logic config_running;
  logic ring_running;

  logic clk_link_read;
  logic clk_trigger;
  logic clk_hit_map_s2;
  logic clk_hit_map_s3;
  logic clk_coincidence_s4;
  logic clk_coincidence_s5;
  logic clk_stub_selector_s6;
  logic clk_stub_selector_s7;
  logic clk_record;
  logic clk_derandomizer;
  logic clk_bist;
  logic clk_config;

  logic link_read_enable;
  logic trigger_enable;
  logic hit_map_s2_enable;
  logic hit_map_s3_enable;
  logic coincidence_s4_enable;
  logic coincidence_s5_enable;
  logic stub_selector_s6_enable;
  logic stub_selector_s7_enable;
  logic record_enable;
  logic derandomizer_enable;
  logic bist_enable;
  logic config_enable;

  // crossing schedule
  logic [1:0] phase;

  // stage S1
  logic [79:0] word_data;
  logic [1:0]  word_cmd;
  logic        word_empty;

  // stage S2
  logic        trigger;
  logic [11:0] crossing_id;
  logic [8:0]  ring_slot;
  logic [11:0] lag_id;

  // stage S3
  logic [253:0] seed_map;
  logic [253:0] corr_map;
  logic [3:0]   map_window;
  logic         map_valid;

  // stage S5
  logic [253:0]  found;
  logic [1015:0] bend;
  logic          match_valid;

  // stage S7
  logic [35:0] stub_word;

  // configuration copy
  logic [3:0]  window_half_width;
  logic [31:0] region_offset;
  logic        read_phase_override_enable;
  logic [1:0]  read_phase_override;
  logic        traffic_hold;
  logic        bist_start;

  // status
  logic        link_error;
  logic        link_running;
  logic [1:0]  measured_read_phase;
  logic [3:0]  restart_count;
  logic [15:0] dropped_count;
  logic        bist_busy;
  logic [5:0]  bist_done;
  logic [5:0]  bist_fail;

  // memory test ports
  logic        bist_select;
  logic        bist_end;
  logic        readout_idle;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [127:0] ring_bist_dout;
  logic [127:0] derand_bist_dout;

  clock_reset u_clock_reset (
    .clk                  (clk),
    .hit_clk              (hit_clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (test_mode),
    .link_read_enable     (link_read_enable),
    .trigger_enable       (trigger_enable),
    .hit_map_s2_enable    (hit_map_s2_enable),
    .hit_map_s3_enable    (hit_map_s3_enable),
    .coincidence_s4_enable (coincidence_s4_enable),
    .coincidence_s5_enable (coincidence_s5_enable),
    .stub_selector_s6_enable (stub_selector_s6_enable),
    .stub_selector_s7_enable (stub_selector_s7_enable),
    .record_enable        (record_enable),
    .derandomizer_enable  (derandomizer_enable),
    .bist_enable          (bist_enable),
    .config_enable        (config_enable),
    .link_clk             (link_clk),
    .ring_side_clk        (ring_side_clk),
    .clk_link_read        (clk_link_read),
    .clk_trigger          (clk_trigger),
    .clk_hit_map_s2       (clk_hit_map_s2),
    .clk_hit_map_s3       (clk_hit_map_s3),
    .clk_coincidence_s4   (clk_coincidence_s4),
    .clk_coincidence_s5   (clk_coincidence_s5),
    .clk_stub_selector_s6 (clk_stub_selector_s6),
    .clk_stub_selector_s7 (clk_stub_selector_s7),
    .clk_record           (clk_record),
    .clk_derandomizer     (clk_derandomizer),
    .clk_bist             (clk_bist),
    .clk_config           (clk_config),
    .core_rst_n           (core_rst_n),
    .core_fall_rst_n      (core_fall_rst_n),
    .link_rst_n           (link_rst_n),
    .ring_side_rst_n      (ring_side_rst_n),
    .config_rst_n         (config_rst_n),
    .core_running         (core_running),
    .config_running       (config_running),
    .ring_running         (ring_running)
  );

  link_receiver u_link_receiver (
    .link_clk                   (link_clk),
    .link_rst_n                 (link_rst_n),
    .test_mode                  (test_mode),
    .hit_data                   (hit_data),
    .hit_cmd                    (hit_cmd),
    .clk                        (clk),
    .clk_read                   (clk_link_read),
    .rst_n                      (core_rst_n),
    .core_running               (core_running),
    .phase                      (phase),
    .read_phase_override_enable (read_phase_override_enable),
    .read_phase_override        (read_phase_override),
    .gate_enable                (link_read_enable),
    .word_data                  (word_data),
    .word_cmd                   (word_cmd),
    .word_empty                 (word_empty),
    .link_error                 (link_error),
    .link_running               (link_running),
    .measured_read_phase        (measured_read_phase),
    .restart_count              (restart_count)
  );

  fast_command u_fast_command (
    .clk         (clk),
    .clk_gated   (clk_trigger),
    .rst_n       (core_rst_n),
    .running     (core_running),
    .word_cmd    (word_cmd),
    .gate_enable (trigger_enable),
    .phase       (phase),
    .trigger     (trigger),
    .crossing_id (crossing_id),
    .ring_slot   (ring_slot),
    .lag_id      (lag_id)
  );

  hit_map_builder u_hit_map (
    .clk_s2            (clk_hit_map_s2),
    .clk_s3            (clk_hit_map_s3),
    .rst_n             (core_rst_n),
    .phase             (phase),
    .word_data         (word_data),
    .word_empty        (word_empty),
    .region_offset     (region_offset),
    .window_half_width (window_half_width),
    .gate_enable_s2    (hit_map_s2_enable),
    .gate_enable_s3    (hit_map_s3_enable),
    .seed_map          (seed_map),
    .corr_map          (corr_map),
    .map_window        (map_window),
    .map_valid         (map_valid)
  );

  coincidence_array #(
    .WINDOW_REACH (5)
  ) u_coincidence (
    .clk_s4         (clk_coincidence_s4),
    .clk_s5         (clk_coincidence_s5),
    .rst_n       (core_rst_n),
    .phase       (phase),
    .seed_map    (seed_map),
    .corr_map    (corr_map),
    .map_window  (map_window),
    .map_valid   (map_valid),
    .gate_enable_s4 (coincidence_s4_enable),
    .gate_enable_s5 (coincidence_s5_enable),
    .found       (found),
    .bend        (bend),
    .match_valid (match_valid)
  );

  stub_selector u_stub_selector (
    .clk         (clk),
    .clk_s6      (clk_stub_selector_s6),
    .clk_s7      (clk_stub_selector_s7),
    .rst_n       (core_rst_n),
    .fall_rst_n  (core_fall_rst_n),
    .test_mode   (test_mode),
    .phase       (phase),
    .found       (found),
    .bend        (bend),
    .match_valid (match_valid),
    .gate_enable_s6 (stub_selector_s6_enable),
    .gate_enable_s7 (stub_selector_s7_enable),
    .stub_word   (stub_word),
    .stub_data   (stub_data),
    .out_clk     (out_clk)
  );

  latency_ring u_latency_ring (
    .clk                 (clk),
    .clk_record          (clk_record),
    .clk_derandomizer    (clk_derandomizer),
    .rst_n               (core_rst_n),
    .fall_rst_n          (core_fall_rst_n),
    .test_mode           (test_mode),
    .phase               (phase),
    .word_data           (word_data),
    .word_empty          (word_empty),
    .trigger             (trigger),
    .crossing_id         (crossing_id),
    .ring_slot           (ring_slot),
    .lag_id              (lag_id),
    .link_error          (link_error),
    .stub_word           (stub_word),
    .traffic_hold        (traffic_hold),
    .bist_select         (bist_select),
    .bist_end            (bist_end),
    .bist_men            (bist_men),
    .bist_wen            (bist_wen),
    .bist_ren            (bist_ren),
    .bist_addr           (bist_addr),
    .bist_din            (bist_din),
    .ring_bist_dout      (ring_bist_dout),
    .derand_bist_dout    (derand_bist_dout),
    .record_enable       (record_enable),
    .derandomizer_enable (derandomizer_enable),
    .readout_idle        (readout_idle),
    .dropped_count       (dropped_count),
    .ro_data             (ro_data)
  );

  memory_bist u_memory_bist (
    .clk              (clk_bist),
    .rst_n            (core_rst_n),
    .phase            (phase),
    .bist_start       (bist_start),
    .traffic_hold     (traffic_hold),
    .readout_idle     (readout_idle),
    .gate_enable      (bist_enable),
    .bist_select      (bist_select),
    .bist_end         (bist_end),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .ring_bist_dout   (ring_bist_dout),
    .derand_bist_dout (derand_bist_dout),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  config_ring u_config_ring (
    .ring_clk                   (ring_side_clk),
    .ring_rst_n                 (ring_side_rst_n),
    .ring_in                    (ring_in),
    .ring_load                  (ring_load),
    .test_mode                  (test_mode),
    .ring_out                   (ring_out),
    .clk                        (clk),
    .clk_gated                  (clk_config),
    .config_rst_n               (config_rst_n),
    .core_rst_n                 (core_rst_n),
    .core_running               (core_running),
    .config_running             (config_running),
    .ring_running               (ring_running),
    .phase                      (phase),
    .link_error                 (link_error),
    .link_running               (link_running),
    .measured_read_phase        (measured_read_phase),
    .restart_count              (restart_count),
    .dropped_count              (dropped_count),
    .bist_busy                  (bist_busy),
    .bist_done                  (bist_done),
    .bist_fail                  (bist_fail),
    .gate_enable                (config_enable),
    .window_half_width          (window_half_width),
    .region_offset              (region_offset),
    .read_phase_override_enable (read_phase_override_enable),
    .read_phase_override        (read_phase_override),
    .traffic_hold               (traffic_hold),
    .bist_start                 (bist_start)
  );

endmodule
