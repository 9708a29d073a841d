{
  "top": "trk_part",
  "files": ["rtl/trk_pkg.sv", "rtl/lib/clk_gate.sv", "rtl/lib/sram_256x32.sv", "rtl/lib/sram_64x256.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [],
  "bench": {
    "top": "trk_part_tb",
    "files": ["tb/trk_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=epochs",
      "+test=cfg_active",
      "+test=rst_adc",
      "+test=rst_reg",
      "+test=reassign +verilator+rand+reset+2 +verilator+seed+13",
      "+test=meas_order",
      "+test=l5_mid",
      "+test=obs_stall",
      "+test=codes",
      "+test=drop_slip,reuse,epoch_spacing,empty_epochs,strobe_adc_reset",
      "+test=turn_edges,lane_edges,dump_overflow,overrun,code_edges,overrun_edges,two_swaps,late_swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/trk_part/settings.tcl", "sdc": ["constraints/trk_part.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": [
    "The Design on FPGA-based Correlator in GPS Receiver Using ISE",
    "VLSI Design of Digital Correlators for GPS Receivers"
  ]}
}
