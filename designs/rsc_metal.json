{
  "top": "rsc",
  "files": [
    "build/rsc_metal/source/rtl/rsc_pkg.sv",
    "build/rsc_metal/source/rtl/rsc.sv",
    "build/rsc_metal/source/rtl/rsc_apb_bridge.sv",
    "build/rsc_metal/source/rtl/rsc_cordic_stage.sv",
    "build/rsc_metal/source/rtl/rsc_hold.sv",
    "build/rsc_metal/source/rtl/rsc_interp.sv",
    "build/rsc_metal/source/rtl/rsc_mapper.sv",
    "build/rsc_metal/source/rtl/rsc_mapper_entry.sv",
    "build/rsc_metal/source/rtl/rsc_mapper_span.sv",
    "build/rsc_metal/source/rtl/rsc_output.sv",
    "build/rsc_metal/source/rtl/rsc_peak.sv",
    "build/rsc_metal/source/rtl/rsc_prefix_adder.sv",
    "build/rsc_metal/source/rtl/rsc_read_slice.sv",
    "build/rsc_metal/source/rtl/rsc_regs.sv",
    "build/rsc_metal/source/rtl/rsc_revision.sv",
    "build/rsc_metal/source/rtl/rsc_reset_sync.sv",
    "build/rsc_metal/source/rtl/rsc_sequencer.sv",
    "build/rsc_metal/source/rtl/rsc_spoke_writer.sv",
    "build/rsc_metal/source/rtl/rsc_sync.sv",
    "build/rsc_metal/source/rtl/rsc_walker.sv",
    "build/rsc_metal/source/rtl/rsc_walker_fifo.sv",
    "build/rsc_metal/source/rtl/rsc_walker_issue.sv",
    "build/rsc_metal/source/rtl/rsc_walker_near_row.sv",
    "build/rsc_metal/source/rtl/rsc_walker_rows.sv",
    "build/rsc_metal/source/rtl/rsc_walker_setup.sv",
    "build/rsc_metal/source/rtl/rsc_walker_sine.sv",
    "build/rsc_metal/source/rtl/rsc_walker_step.sv",
    "build/rsc_metal/source/rtl/rsc_window.sv",
    "build/rsc_metal/source/rtl/kit/sky130hd/rsc_clock_gate.sv",
    "build/rsc_metal/source/rtl/kit/sky130hd/rsc_hold_bank.sv",
    "build/rsc_metal/source/rtl/kit/sky130hd/rsc_spoke_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsc_tb",
    "files": [
      "build/rsc_metal/source/tb/rsc_tb_pkg.sv",
      "build/rsc_metal/source/tb/rsc_tb_apb.sv",
      "build/rsc_metal/source/tb/rsc_tb_pixel_sink.sv",
      "build/rsc_metal/source/tb/rsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rsc_metal/source/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/rsc_metal/source/tests/cases",
      "+test=backpressure,held_clear +seed=2 +cases=build/rsc_metal/source/tests/cases",
      "+test=pass_burst,threshold_values,counter_clear +cases=build/rsc_metal/source/tests/cases",
      "+test=late_spoke,azimuth +case=first_spokes +cases=build/rsc_metal/source/tests/cases",
      "+test=late_spoke,header_paced +cases=build/rsc_metal/source/tests/cases",
      "+test=ramp_scales,threshold_scale +cases=build/rsc_metal/source/tests/cases",
      "+test=near_zone,threshold_reset_apb +cases=build/rsc_metal/source/tests/cases",
      "+test=rim,threshold_cycle +cases=build/rsc_metal/source/tests/cases",
      "+test=scale_change,threshold_change +cases=build/rsc_metal/source/tests/cases",
      "+test=reset_core,threshold_reset_core +seed=3 +cases=build/rsc_metal/source/tests/cases",
      "+test=reset_apb,header_resets +case=spoke_errors +seed=4 +cases=build/rsc_metal/source/tests/cases",
      "+test=reset_both,header_held +case=reset_core +seed=5 +cases=build/rsc_metal/source/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rsc_metal/source/model/rsc_model/scan_converter.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
