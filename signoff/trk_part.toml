include = "signoff/trk_part.limits.toml"
design = "designs/trk_part.json"

# the released layouts; the flow's own build is -D release=build
[vars]
release = "build/release"

[files]
synth = "$release/trk_part/synth.v"
def = "$release/trk_part/final.def"
gds = "$release/trk_part/final.gds"

# one set of sram models for the bench and the netlists
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the top's srams stand in the bench around this level
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/trk_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_part.shift.sdc"]

# spine port budgets, derived in the plan from the top's register to pin wiring
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, so the synthesized netlist has neither"

[power]
workload = "test=workload"
