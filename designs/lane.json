{
  "top": "lane",
  "files": [
    "rtl/shaper_coefficients_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/lane_saturate.sv",
    "rtl/lane_multiplier.sv",
    "rtl/lane_shaper_phase.sv",
    "rtl/lane_shaper.sv",
    "rtl/lane_preemphasis.sv",
    "rtl/lane_mapper.sv",
    "rtl/lane_datapath.sv",
    "rtl/lane_config.sv",
    "rtl/lane_symbol_reader.sv",
    "rtl/lane_skew_fifo.sv",
    "rtl/lane.sv"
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
    "config": "flow/lane/setup.tcl",
    "sdc": [
      "constraints/lane/func.sdc"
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
