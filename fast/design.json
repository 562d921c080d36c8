{
  "top": "kingklip_roi",
  "files": [
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/sram_2048x39.sv",
    "build/fast/src/rtl/sram_256x128.sv",
    "build/fast/src/rtl/sram_256x256.sv",
    "build/fast/src/rtl/sram_64x256.sv",
    "build/fast/src/rtl/cfg_regs.sv",
    "build/fast/src/rtl/scheduler.sv",
    "build/fast/src/rtl/motion_acc.sv",
    "build/fast/src/rtl/track_table.sv",
    "build/fast/src/rtl/box_prop.sv",
    "build/fast/src/rtl/feature_store.sv",
    "build/fast/src/rtl/roi_sampler.sv",
    "build/fast/src/rtl/roi_lane.sv",
    "build/fast/src/rtl/roi_out.sv",
    "build/fast/src/rtl/kingklip_roi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/fast/src/tb/kingklip_roi_tb.sv"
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
      "+test=eco_reload +seed=12",
      "+test=fast_map_to_pass +seed=13"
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
    "config": "flow/config_fast.mk",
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
