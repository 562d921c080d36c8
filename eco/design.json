{
  "top": "kingklip_roi",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_2048x39.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x256.sv",
    "build/eco/src/rtl/sram_64x256.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/motion_acc.sv",
    "build/eco/src/rtl/track_table.sv",
    "build/eco/src/rtl/box_prop.sv",
    "build/eco/src/rtl/feature_store.sv",
    "build/eco/src/rtl/roi_sampler.sv",
    "build/eco/src/rtl/roi_lane.sv",
    "build/eco/src/rtl/roi_out.sv",
    "build/eco/src/rtl/kingklip_roi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.356,
      "target_ns": 1.356
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kingklip_roi_tb",
    "files": [
      "build/eco/src/tb/kingklip_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=eco_requests +seed=2",
      "+test=eco_tracks +seed=3",
      "+test=eco_edges +seed=4",
      "+test=eco_framing +seed=5",
      "+test=eco_reset_roi +seed=6",
      "+test=errors +seed=7",
      "+test=eco_config +seed=8",
      "+test=eco_random_start +seed=9",
      "+test=eco_stress +seed=10",
      "+test=eco_stress +seed=11",
      "+test=eco_reload +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kingklip_roi.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_track_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
