{
  "top": "conger_mpe",
  "files": [
    "rtl/conger_pkg.sv",
    "rtl/acquisition.sv",
    "rtl/ahb_registers.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner_stage.sv",
    "rtl/complex_multiplier.sv",
    "rtl/conger_mpe.sv",
    "rtl/cordic_angle.sv",
    "rtl/engine.sv",
    "rtl/engine_sequencer.sv",
    "rtl/error_accumulator.sv",
    "rtl/iteration_controller.sv",
    "rtl/matched_filter.sv",
    "rtl/oscillator.sv",
    "rtl/output_formatter.sv",
    "rtl/parameter_table.sv",
    "rtl/parameter_update.sv",
    "rtl/peak_filter.sv",
    "rtl/peak_list.sv",
    "rtl/pulse_coefficients.sv",
    "rtl/regeneration_filter.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/residual_output.sv",
    "rtl/saturation.sv",
    "rtl/seed_calculator.sv",
    "rtl/sine_table.sv",
    "rtl/soft_demapper.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/synchronizer.sv",
    "rtl/unique_word_correlator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conger_mpe_tb",
    "files": [
      "tb/conger_mpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=collision",
      "+test=users",
      "+test=acquisition",
      "+test=workload",
      "+test=fec_stall",
      "+test=residual_stall",
      "+test=framing",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=both_resets",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/conger_mpe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
