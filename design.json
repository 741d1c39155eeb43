{
  "top": "localizer",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_step.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bits.sv",
    "rtl/fit_tile/accumulator.sv",
    "rtl/fit_tile/fit_control.sv",
    "rtl/fit_tile/fit_exp_table.sv",
    "rtl/fit_tile/fit_frontend.sv",
    "rtl/fit_tile/fit_lanes.sv",
    "rtl/fit_tile/fit_multiplier.sv",
    "rtl/fit_tile/fit_round.sv",
    "rtl/fit_tile/fit_solver.sv",
    "rtl/fit_tile/fit_tile.sv",
    "rtl/localizer/detector.sv",
    "rtl/localizer/detector_filter.sv",
    "rtl/localizer/detector_peak.sv",
    "rtl/localizer/dispatcher.sv",
    "rtl/localizer/extractor.sv",
    "rtl/localizer/extractor_queue.sv",
    "rtl/localizer/input_stage.sv",
    "rtl/localizer/line_sram.sv",
    "rtl/localizer/localizer.sv",
    "rtl/localizer/packer.sv",
    "rtl/localizer/region_reader.sv",
    "rtl/localizer/register_slice.sv",
    "rtl/localizer/result_fifo.sv",
    "rtl/localizer/result_output.sv",
    "rtl/localizer/row_buffer.sv",
    "rtl/localizer/spot_sram.sv",
    "rtl/localizer/stream_front.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "localizer_tb",
    "files": [
      "tb/localizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/frames"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+2",
      "+test=full_lines +verilator+rand+reset+2 +verilator+seed+3",
      "+test=config +verilator+rand+reset+2 +verilator+seed+4",
      "+test=framing +verilator+rand+reset+2 +verilator+seed+5",
      "+test=detector +verilator+rand+reset+2 +verilator+seed+6",
      "+test=short_lines +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+8",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=tiles +verilator+rand+reset+2 +verilator+seed+12",
      "+test=full_rate_errors +verilator+rand+reset+2 +verilator+seed+13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/localizer.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fit_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/localizer/config.mk",
    "sdc": [
      "constraints/localizer.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
