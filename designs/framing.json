{
  "top": "framing",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/framing_config.sv",
    "rtl/framing_geometry.sv",
    "rtl/framing_ingress.sv",
    "rtl/framing_buffer.sv",
    "rtl/framing_reader.sv",
    "rtl/framing_gearbox.sv",
    "rtl/framing_builder.sv",
    "rtl/framing_stream.sv",
    "rtl/framing_crossbar.sv",
    "rtl/framing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/framing/setup.tcl",
    "sdc": [
      "constraints/framing/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
