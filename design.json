{
  "top": "ipf",
  "files": [
    "rtl/ipf_clock_gate.v",
    "rtl/ipf_sram_line.v",
    "rtl/ipf_sram_tag.v",
    "rtl/ipf_sram_stack.v",
    "rtl/ipf_return_stack.v",
    "rtl/ipf_scanner.v",
    "rtl/ipf_fill_input.v",
    "rtl/ipf_resolver.v",
    "rtl/ipf_wave_table.v",
    "rtl/ipf_fetch_arbiter.v",
    "rtl/ipf_stream_buffer.v",
    "rtl/ipf_read_crossbar.v",
    "rtl/ipf_line_output.v",
    "rtl/ipf_registers.v",
    "rtl/ipf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipf_tb",
    "files": [
      "tb/ipf_model.sv",
      "tb/ipf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=merge",
      "+test=redirect",
      "+test=ort",
      "+test=scan",
      "+test=regs",
      "+test=invalidate",
      "+test=stall",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ipf_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ipf_func.sdc"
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
