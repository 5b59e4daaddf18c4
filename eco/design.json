{
  "top": "watton_sf",
  "files": [
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/sync_2ff_fall.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_gate_fall.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_or.sv",
    "build/eco/src/rtl/reset_mux.sv",
    "build/eco/src/rtl/sram_ring_bank.sv",
    "build/eco/src/rtl/sram_derand_bank.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/link_receiver.sv",
    "build/eco/src/rtl/fast_command.sv",
    "build/eco/src/rtl/hit_map_builder.sv",
    "build/eco/src/rtl/coincidence_array.sv",
    "build/eco/src/rtl/stub_selector.sv",
    "build/eco/src/rtl/latency_ring.sv",
    "build/eco/src/rtl/memory_bist.sv",
    "build/eco/src/rtl/config_ring.sv",
    "build/eco/src/rtl/watton_core.sv",
    "build/eco/src/rtl/watton_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hit_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "watton_sf_tb",
    "files": [
      "build/eco/src/tb/watton_model_pkg.sv",
      "build/eco/src/tb/watton_sf_tb.sv"
    ],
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
      "+test=random",
      "+test=status_clear",
      "+test=hold_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/watton_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_hit_to_stub_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
