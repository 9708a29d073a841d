{
  "top": "trk_top",
  "files": ["rtl/trk_pkg.sv", "rtl/lib/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_adc", "period_ns": 12.219, "target_ns": 12.219},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trk_tb",
    "files": ["tb/trk_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=epochs",
      "+test=cfg_active",
      "+test=rst_core,rst_core_short",
      "+test=rst_adc",
      "+test=rst_reg",
      "+test=reassign +verilator+rand+reset+2 +verilator+seed+13",
      "+test=meas_order",
      "+test=l5_mid",
      "+test=obs_stall",
      "+test=codes",
      "+test=drop_slip,reuse,epoch_spacing,empty_epochs,strobe_adc_reset,sums,sums_range"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["trk_part", "fakeram7_256x32", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/trk_top/settings.tcl", "sdc": ["constraints/trk_top.func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "The Design on FPGA-based Correlator in GPS Receiver Using ISE",
    "VLSI Design of Digital Correlators for GPS Receivers"
  ]}
}
