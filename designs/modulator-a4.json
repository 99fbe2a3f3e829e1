{
  "top": "modulator",
  "files": [
    "build/a4/source/rtl/shaper_coefficients_pkg.sv",
    "build/a4/source/rtl/clock_gate.sv",
    "build/a4/source/rtl/sram_128x64.sv",
    "build/a4/source/rtl/synchronizer.sv",
    "build/a4/source/rtl/reset_synchronizer.sv",
    "build/a4/source/rtl/lane_saturate.sv",
    "build/a4/source/rtl/lane_multiplier.sv",
    "build/a4/source/rtl/lane_shaper_phase.sv",
    "build/a4/source/rtl/lane_shaper.sv",
    "build/a4/source/rtl/lane_preemphasis.sv",
    "build/a4/source/rtl/lane_mapper.sv",
    "build/a4/source/rtl/lane_datapath.sv",
    "build/a4/source/rtl/lane_config.sv",
    "build/a4/source/rtl/lane_symbol_reader.sv",
    "build/a4/source/rtl/lane_skew_fifo.sv",
    "build/a4/source/rtl/lane.sv",
    "build/a4/source/rtl/framing_config.sv",
    "build/a4/source/rtl/framing_geometry.sv",
    "build/a4/source/rtl/framing_ingress.sv",
    "build/a4/source/rtl/framing_buffer.sv",
    "build/a4/source/rtl/framing_reader.sv",
    "build/a4/source/rtl/framing_gearbox.sv",
    "build/a4/source/rtl/framing_builder.sv",
    "build/a4/source/rtl/framing_stream.sv",
    "build/a4/source/rtl/framing_crossbar.sv",
    "build/a4/source/rtl/framing.sv",
    "build/a4/source/rtl/apb_bridge.sv",
    "build/a4/source/rtl/bridge_core.sv",
    "build/a4/source/rtl/register_file.sv",
    "build/a4/source/rtl/alignment_controller.sv",
    "build/a4/source/rtl/dac_registers.sv",
    "build/a4/source/rtl/modulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "modulator_tb",
    "files": [
      "build/a4/source/model/modulator_model_pkg.sv",
      "build/a4/source/tb/modulator_tb_pkg.sv",
      "build/a4/source/tb/modulator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=widths +seed=2",
      "+test=longest +seed=3",
      "+test=alignment +seed=4",
      "+test=pause +seed=5",
      "+test=core_reset +seed=6",
      "+test=core_reset_answer +seed=7 +period_ns=0.8333",
      "+test=apb_reset +seed=8",
      "+test=reset_length +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=config +seed=10",
      "+test=backpressure +seed=11",
      "+test=saturation +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/a4/source/model/modulator_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "lane",
    "framing"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/modulator/setup.tcl",
    "sdc": [
      "constraints/modulator/func.sdc"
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
