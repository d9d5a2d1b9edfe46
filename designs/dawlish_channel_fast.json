{
  "top": "dawlish_channel",
  "files": ["build/fast/src/rtl/common/*.v", "build/fast/src/rtl/channel/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "fclk",     "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 8.0,   "target_ns": 8.0},
    {"port": "scan_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fclk_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dawlish_tb",
    "files": ["build/fast/src/rtl/top/*.v", "build/fast/src/model/*.sv", "build/fast/src/tb/cells/ICGx1_ASAP7_75t_R.v", "build/fast/src/tb/*.sv"],
    "inc": [],
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload", "+test=frequency", "+test=drift", "+test=core_reset",
      "+test=lane_reset", "+test=ring_reset", "+test=backpressure", "+test=bubbles",
      "+test=fast_lane", "+test=ring_access", "+test=loop_bound", "+test=overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast/src/model/dawlish_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "fast/fast.mk", "sdc": ["constraints/dawlish_channel_fast.flow.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
