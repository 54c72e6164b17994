{
  "top": "ruian_scb",
  "files": [
    "rtl/ruian_scb.v",
    "rtl/scb_ingress.v",
    "rtl/scb_arbiter.v",
    "rtl/scb_rmw.v",
    "rtl/scb_egress.v",
    "rtl/scb_sram.v",
    "rtl/scb_clock_gate.v",
    "rtl/scb_slot_manager.v",
    "rtl/scb_regs.v",
    "rtl/scb_regs_fabric.v",
    "rtl/scb_regs_sample.v",
    "rtl/scb_sync.v",
    "rtl/scb_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sample", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_fabric", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_sample_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ruian_scb_tb",
    "files": ["model/scb_model.sv", "tb/ruian_scb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=noslot",
      "+test=feedback",
      "+test=sample_reset",
      "+test=fabric_reset",
      "+test=registers,snapshot_alignment,reset_configuration",
      "+test=retire",
      "+test=forwarding",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scb_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
