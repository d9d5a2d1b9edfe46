{
  "top": "dawlish_top",
  "files": ["build/dawlish_top_fast_eco/src/rtl/common/*.v", "build/dawlish_top_fast_eco/src/rtl/channel/*.v", "build/dawlish_top_fast_eco/src/rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "fclk0",    "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "fclk1",    "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "fclk2",    "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "fclk3",    "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 8.0,   "target_ns": 8.0},
    {"port": "scan_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n",  "active": "low", "sync": false},
    {"port": "fclk0_rst_n", "active": "low", "sync": false},
    {"port": "fclk1_rst_n", "active": "low", "sync": false},
    {"port": "fclk2_rst_n", "active": "low", "sync": false},
    {"port": "fclk3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dawlish_tb",
    "files": ["build/dawlish_top_fast_eco/src/model/*.sv", "build/dawlish_top_fast_eco/src/tb/cells/ICGx1_ASAP7_75t_R.v", "build/dawlish_top_fast_eco/src/tb/*.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload", "+test=frequency", "+test=drift", "+test=core_reset",
      "+test=lane_reset", "+test=ring_reset", "+test=backpressure", "+test=bubbles",
      "+test=fast_lane", "+test=ring_access", "+test=loop_bound", "+test=overlap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dawlish_top_fast_eco/src/model/dawlish_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "dawlish_channel"],
  "platform": "asap7",
  "flow": {"config": "fast/fast.mk", "sdc": ["constraints/dawlish_top_fast.flow.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
