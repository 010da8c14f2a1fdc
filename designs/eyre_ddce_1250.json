{
  "top": "eyre_ddce",
  "files": [
    "rtl/ddce_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/symbol_buffer_ram.sv",
    "rtl/estimate_bank_ram.sv",
    "rtl/convolutional_encoder.sv",
    "rtl/reference_interleaver.sv",
    "rtl/reference_regenerator.sv",
    "rtl/capture_unit.sv",
    "rtl/field_sequencer.sv",
    "rtl/pass_scheduler.sv",
    "rtl/chain_port.sv",
    "rtl/lane_crossbar.sv",
    "rtl/update_lane.sv",
    "rtl/residual_accumulators.sv",
    "rtl/estimate_read_port.sv",
    "rtl/axi_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/eyre_ddce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eyre_ddce_tb",
    "files": [
      "tb/ddce_tb_pkg.sv",
      "tb/eyre_ddce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=narrow",
      "+test=noise",
      "+test=framing",
      "+test=drops",
      "+test=weights",
      "+test=read",
      "+test=sparse",
      "+test=axi",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddce_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
