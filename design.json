{
  "top": "demapper",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/frame_lock.sv",
    "rtl/deskew.sv",
    "rtl/overhead_gmp.sv",
    "rtl/compactor.sv",
    "rtl/gearbox.sv",
    "rtl/transcoder.sv",
    "rtl/lane_distributor.sv",
    "rtl/ring_node.sv",
    "rtl/demapper.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "line_clk", "period_ns": 0.931, "target_ns": 0.931},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "line_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "demapper_tb",
    "files": ["model/demapper_model_pkg.sv", "tb/demapper_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lock_worst",
      "+test=skew_max",
      "+test=lock_loss",
      "+test=justification",
      "+test=phase_field",
      "+test=bad_header",
      "+test=line_reset",
      "+test=ring_reset",
      "+test=ring_access",
      "+test=peak"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demapper_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_blocks_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
