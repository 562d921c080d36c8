{
  "top": "kingklip_roi",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_64x256.sv",
    "rtl/cfg_regs.sv",
    "rtl/scheduler.sv",
    "rtl/motion_acc.sv",
    "rtl/track_table.sv",
    "rtl/box_prop.sv",
    "rtl/feature_store.sv",
    "rtl/roi_sampler.sv",
    "rtl/roi_lane.sv",
    "rtl/roi_out.sv",
    "rtl/kingklip_roi.sv"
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
      "tb/kingklip_roi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=requests +seed=2",
      "+test=tracks +seed=3",
      "+test=edges +seed=4",
      "+test=framing +seed=5",
      "+test=reset_roi +seed=6",
      "+test=errors +seed=7",
      "+test=config +seed=8",
      "+test=random_start +seed=9",
      "+test=stress +seed=10",
      "+test=stress +seed=11",
      "+test=reload +seed=12"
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
