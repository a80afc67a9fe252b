{
  "top": "conger_mpe3",
  "files": [
    "build/conger_mpe_1_3/tree/rtl/conger_pkg.sv",
    "build/conger_mpe_1_3/tree/rtl/acquisition.sv",
    "build/conger_mpe_1_3/tree/rtl/ahb_registers.sv",
    "build/conger_mpe_1_3/tree/rtl/capture.sv",
    "build/conger_mpe_1_3/tree/rtl/clock_gate.sv",
    "build/conger_mpe_1_3/tree/rtl/combiner_stage.sv",
    "build/conger_mpe_1_3/tree/rtl/complex_multiplier.sv",
    "build/conger_mpe_1_3/tree/rtl/conger_mpe.sv",
    "build/conger_mpe_1_3/tree/rtl/cordic_angle.sv",
    "build/conger_mpe_1_3/tree/rtl/engine.sv",
    "build/conger_mpe_1_3/tree/rtl/engine_sequencer.sv",
    "build/conger_mpe_1_3/tree/rtl/error_accumulator.sv",
    "build/conger_mpe_1_3/tree/rtl/iteration_controller.sv",
    "build/conger_mpe_1_3/tree/rtl/matched_filter.sv",
    "build/conger_mpe_1_3/tree/rtl/oscillator.sv",
    "build/conger_mpe_1_3/tree/rtl/output_formatter.sv",
    "build/conger_mpe_1_3/tree/rtl/parameter_table.sv",
    "build/conger_mpe_1_3/tree/rtl/parameter_update.sv",
    "build/conger_mpe_1_3/tree/rtl/peak_filter.sv",
    "build/conger_mpe_1_3/tree/rtl/peak_list.sv",
    "build/conger_mpe_1_3/tree/rtl/pulse_coefficients.sv",
    "build/conger_mpe_1_3/tree/rtl/regeneration_filter.sv",
    "build/conger_mpe_1_3/tree/rtl/register_bridge.sv",
    "build/conger_mpe_1_3/tree/rtl/register_file.sv",
    "build/conger_mpe_1_3/tree/rtl/reset_synchronizer.sv",
    "build/conger_mpe_1_3/tree/rtl/residual_output.sv",
    "build/conger_mpe_1_3/tree/rtl/saturation.sv",
    "build/conger_mpe_1_3/tree/rtl/seed_calculator.sv",
    "build/conger_mpe_1_3/tree/rtl/sine_table.sv",
    "build/conger_mpe_1_3/tree/rtl/soft_demapper.sv",
    "build/conger_mpe_1_3/tree/rtl/sram_512x16.sv",
    "build/conger_mpe_1_3/tree/rtl/sram_512x64.sv",
    "build/conger_mpe_1_3/tree/rtl/synchronizer.sv",
    "build/conger_mpe_1_3/tree/rtl/unique_word_correlator.sv",
    "rtl/conger_mpe3.sv"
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
      "build/conger_mpe3/tree/tb/conger_mpe_tb.sv"
    ],
    "inc": [],
    "defines": [
      "CONGER_ENGINE_COUNT=3",
      "CONGER_TOP=conger_mpe3"
    ],
    "data": [
      "tests/cases/conger_mpe3"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic +cases=tests/cases/conger_mpe3",
      "+test=collision +cases=tests/cases/conger_mpe3",
      "+test=users +cases=tests/cases/conger_mpe3",
      "+test=acquisition +cases=tests/cases/conger_mpe3",
      "+test=workload +cases=tests/cases/conger_mpe3",
      "+test=fec_stall +cases=tests/cases/conger_mpe3",
      "+test=residual_stall +cases=tests/cases/conger_mpe3",
      "+test=framing +cases=tests/cases/conger_mpe3",
      "+test=core_reset +cases=tests/cases/conger_mpe3",
      "+test=bus_reset +cases=tests/cases/conger_mpe3",
      "+test=both_resets +cases=tests/cases/conger_mpe3",
      "+test=registers +cases=tests/cases/conger_mpe3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/conger_mpe_1_3/tree/model/__init__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/conger_mpe3.mk",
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
