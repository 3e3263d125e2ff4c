{
  "top": "tdc_readout",
  "files": [
    "build/power/src/rtl/tdc_pkg.sv",
    "build/power/src/rtl/clock_gate.sv",
    "build/power/src/rtl/sram_512x32.sv",
    "build/power/src/rtl/slice_registers.sv",
    "build/power/src/rtl/slice_macropixel.sv",
    "build/power/src/rtl/slice_mapper.sv",
    "build/power/src/rtl/slice_buffer.sv",
    "build/power/src/rtl/slice_queue.sv",
    "build/power/src/rtl/macropixel_slice.sv",
    "build/power/src/rtl/bank_engine.sv",
    "build/power/src/rtl/reset_pipeline.sv",
    "build/power/src/rtl/command_buffer.sv",
    "build/power/src/rtl/command_decoder.sv",
    "build/power/src/rtl/control_registers.sv",
    "build/power/src/rtl/control_pipeline.sv",
    "build/power/src/rtl/response_pipeline.sv",
    "build/power/src/rtl/response_queue.sv",
    "build/power/src/rtl/drain_sequencer.sv",
    "build/power/src/rtl/bank_request_bus.sv",
    "build/power/src/rtl/bank_return_bus.sv",
    "build/power/src/rtl/stream_buffer.sv",
    "build/power/src/rtl/stream_output.sv",
    "build/power/src/rtl/tdc_readout.sv"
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
      "build/metal/src/tb/tdc_readout_tb.sv",
      "eco/power/checks/power_checks_pkg.sv",
      "eco/power/checks/top_checks.sv",
      "eco/power/checks/sram_checks.sv",
      "eco/power/checks/bank_checks.sv",
      "eco/power/checks/queue_checks.sv",
      "eco/power/checks/pipeline_checks.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=guard +cases=build/metal/src/tests/cases",
      "+test=forwarding +cases=build/metal/src/tests/cases",
      "+test=overrun",
      "+test=stream",
      "+test=enables +cases=build/metal/src/tests/cases",
      "+test=overflow +cases=build/metal/src/tests/cases",
      "+test=commands +cases=build/metal/src/tests/cases",
      "+test=saturation",
      "+test=neighbour +cases=build/metal/src/tests/cases",
      "+test=workload +neighbour=31"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/tdc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "macropixel_slice"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/power/config.mk",
    "sdc": [
      "constraints/tdc_readout.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lost_updates",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
