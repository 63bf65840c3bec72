{
  "top": "stim",
  "files": [
    "rtl/stim_pkg.sv",
    "rtl/row_buffer.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/row_ingress.sv",
    "rtl/encoder_interpolator.sv",
    "rtl/drop_sequencer.sv",
    "rtl/catch_scheduler.sv",
    "rtl/conflict_resolver.sv",
    "rtl/descriptor_bank.sv",
    "rtl/pulse_engine.sv",
    "rtl/pattern_output.sv",
    "rtl/readback_pipe.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/stim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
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
    "top": "stim_tb",
    "files": [
      "tb/stim_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boundaries",
      "+test=speeds",
      "+test=stalls",
      "+test=encoder",
      "+test=underrun",
      "+test=drops",
      "+test=tables",
      "+test=writes",
      "+test=resets",
      "+test=random",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stim_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stim_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
