{
  "top": "watton_sf",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_fall.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gate_fall.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_ring_bank.sv",
    "rtl/sram_derand_bank.sv",
    "rtl/clock_reset.sv",
    "rtl/link_receiver.sv",
    "rtl/fast_command.sv",
    "rtl/hit_map_builder.sv",
    "rtl/coincidence_array.sv",
    "rtl/stub_selector.sv",
    "rtl/latency_ring.sv",
    "rtl/memory_bist.sv",
    "rtl/config_ring.sv",
    "rtl/watton_core.sv",
    "rtl/watton_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "hit_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "watton_sf_tb",
    "files": ["tb/watton_model_pkg.sv", "tb/watton_sf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=partial_load",
      "+test=idle",
      "+test=bist",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resync",
      "+test=ring_config",
      "+test=derandomizer_full",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/watton_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_hit_to_stub_clocks", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
