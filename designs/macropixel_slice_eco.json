{
  "top": "macropixel_slice",
  "files": [
    "build/eco/src/rtl/tdc_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/slice_registers.sv",
    "build/eco/src/rtl/slice_macropixel.sv",
    "build/eco/src/rtl/slice_mapper.sv",
    "build/eco/src/rtl/slice_buffer.sv",
    "build/eco/src/rtl/slice_queue.sv",
    "build/eco/src/rtl/macropixel_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tdc_readout_tb",
    "files": [
      "build/eco/src/rtl/sram_512x32.sv",
      "build/eco/src/rtl/bank_engine.sv",
      "build/eco/src/rtl/reset_pipeline.sv",
      "build/eco/src/rtl/command_buffer.sv",
      "build/eco/src/rtl/command_decoder.sv",
      "build/eco/src/rtl/control_registers.sv",
      "build/eco/src/rtl/control_pipeline.sv",
      "build/eco/src/rtl/response_pipeline.sv",
      "build/eco/src/rtl/response_queue.sv",
      "build/eco/src/rtl/drain_sequencer.sv",
      "build/eco/src/rtl/bank_request_bus.sv",
      "build/eco/src/rtl/bank_return_bus.sv",
      "build/eco/src/rtl/stream_buffer.sv",
      "build/eco/src/rtl/stream_output.sv",
      "build/eco/src/rtl/tdc_readout.sv",
      "build/eco/src/tb/tdc_readout_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=guard +cases=build/eco/src/tests/cases",
      "+test=forwarding +cases=build/eco/src/tests/cases",
      "+test=overrun",
      "+test=stream",
      "+test=enables +cases=build/eco/src/tests/cases",
      "+test=bins +cases=build/eco/src/tests/cases",
      "+test=commands +cases=build/eco/src/tests/cases",
      "+test=saturation",
      "+test=neighbour +cases=build/eco/src/tests/cases",
      "+test=workload +neighbour=31"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/tdc_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/macropixel_slice_eco.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
