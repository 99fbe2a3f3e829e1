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
  "bench": {
    "top": "modulator_tb",
    "files": [
      "rtl/shaper_coefficients_pkg.sv",
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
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
      "rtl/lane.sv",
      "rtl/apb_bridge.sv",
      "rtl/bridge_core.sv",
      "rtl/register_file.sv",
      "rtl/alignment_controller.sv",
      "rtl/dac_registers.sv",
      "rtl/modulator.sv",
      "model/modulator_model_pkg.sv",
      "tb/modulator_tb_pkg.sv",
      "tb/modulator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_framing",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=widths +seed=2",
      "+test=longest +seed=3",
      "+test=alignment +seed=4",
      "+test=pause +seed=5",
      "+test=core_reset +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=reset_length +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=config +seed=10",
      "+test=backpressure +seed=11",
      "+test=saturation +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/modulator_model_pkg.sv",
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
