{
  "top": "fit_tile",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/fit_tile/fit_multiplier.sv",
    "rtl/fit_tile/accumulator.sv",
    "rtl/fit_tile/fit_round.sv",
    "rtl/fit_tile/fit_exp_table.sv",
    "rtl/fit_tile/fit_frontend.sv",
    "rtl/fit_tile/fit_lanes.sv",
    "rtl/fit_tile/fit_solver.sv",
    "rtl/fit_tile/fit_control.sv",
    "rtl/fit_tile/fit_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fit_tile_tb",
    "files": [
      "tb/fit_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fit/workload.hex",
      "tests/cases/fit/review.hex",
      "tests/cases/fit/stress.hex",
      "tests/cases/fit/bound.hex",
      "tests/cases/fit/delays.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=bound",
      "+test=delays",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=reset +seed=3 +test_mode",
      "+test=reset +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fit.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fit_tile/config.mk",
    "sdc": [
      "constraints/fit_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
