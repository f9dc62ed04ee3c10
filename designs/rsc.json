{
  "top": "rsc",
  "files": [
    "rtl/rsc_pkg.sv",
    "rtl/rsc.sv",
    "rtl/rsc_apb_bridge.sv",
    "rtl/rsc_cordic_stage.sv",
    "rtl/rsc_hold.sv",
    "rtl/rsc_interp.sv",
    "rtl/rsc_mapper.sv",
    "rtl/rsc_mapper_entry.sv",
    "rtl/rsc_mapper_span.sv",
    "rtl/rsc_output.sv",
    "rtl/rsc_peak.sv",
    "rtl/rsc_prefix_adder.sv",
    "rtl/rsc_read_slice.sv",
    "rtl/rsc_regs.sv",
    "rtl/rsc_revision.sv",
    "rtl/rsc_reset_sync.sv",
    "rtl/rsc_sequencer.sv",
    "rtl/rsc_spoke_writer.sv",
    "rtl/rsc_sync.sv",
    "rtl/rsc_walker.sv",
    "rtl/rsc_walker_fifo.sv",
    "rtl/rsc_walker_issue.sv",
    "rtl/rsc_walker_near_row.sv",
    "rtl/rsc_walker_rows.sv",
    "rtl/rsc_walker_setup.sv",
    "rtl/rsc_walker_sine.sv",
    "rtl/rsc_walker_step.sv",
    "rtl/rsc_window.sv",
    "rtl/kit/sky130hd/rsc_clock_gate.sv",
    "rtl/kit/sky130hd/rsc_hold_bank.sv",
    "rtl/kit/sky130hd/rsc_spoke_bank.sv"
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
      "tb/rsc_tb_pkg.sv",
      "tb/rsc_tb_apb.sv",
      "tb/rsc_tb_pixel_sink.sv",
      "tb/rsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=tests/cases",
      "+test=backpressure +seed=2 +cases=tests/cases",
      "+test=pass_burst,threshold_values +cases=tests/cases",
      "+test=azimuth +cases=tests/cases",
      "+test=late_spoke +cases=tests/cases",
      "+test=ramp_scales,threshold_scale +cases=tests/cases",
      "+test=near_zone,threshold_reset_apb +cases=tests/cases",
      "+test=rim,threshold_cycle +cases=tests/cases",
      "+test=scale_change,threshold_change +cases=tests/cases",
      "+test=reset_core,threshold_reset_core +seed=3 +cases=tests/cases",
      "+test=reset_apb +case=spoke_errors +seed=4 +cases=tests/cases",
      "+test=reset_both +case=reset_core +seed=5 +cases=tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rsc_model/scan_converter.py",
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