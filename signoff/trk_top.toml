include = "signoff/trk_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/trk_top/synth.v"
def = "build/trk_top/final.def"
gds = "build/trk_top/final.gds"

[[macro]]
name = "trk_part"
lef = "build/trk_part/abstract/trk_part.lef"
gds = "build/trk_part/final.gds"
lib = { slow = "build/trk_part/abstract/trk_part_ss.lib", typical = "build/trk_part/abstract/trk_part_tt.lib", fast = "build/trk_part/abstract/trk_part_ff.lib" }
report = "build/signoff_part_final/report.json"

# one set of sram models for the bench and the netlists
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/trk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_top.shift.sdc"]

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
modes = ["func"]
reason = "asynchronous sample reset pin, sampled by the two-flop reset synchronizer of clk_adc"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "asynchronous register port reset pin, sampled by the two-flop reset synchronizer of clk_reg"

# reset states of one domain seen in another
[[crossing]]
scheme = "reset"
from = ["u_adc_rst_sync.stage2_q"]
modes = ["func"]
reason = "the sample domain's synchronized reset, into a two-flop synchronizer of clk that stops word capture"

[[crossing]]
scheme = "reset"
from = ["top_rst_n"]
modes = ["func"]
reason = "the core's registered reset, into a two-flop synchronizer of clk_reg that holds reg_ack low"

# samples into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_pack.toggle"]
reason = "the word toggle, into a two-flop synchronizer of clk"

[[crossing]]
scheme = "qualified"
from = ["u_adc_pack.word"]
reason = "the held word is stable for eight clk_adc cycles and is taken on an edge of the synchronized toggle"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
reason = "four-phase request level, into a two-flop synchronizer of clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.field_*"]
reason = "request fields are held while the request level is high and are taken once its synchronized copy is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.done"]
reason = "four-phase done level, into a two-flop synchronizer of clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.access_rdata"]
reason = "read data is held while the done level is high and is taken once its synchronized copy is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan, so the synthesized netlist has neither"

[power]
workload = "test=workload"
# micro-bumps on the M9 mesh, 43.2 um apart for each supply, VSS offset half a step from VDD
sources.VDD = [
  ["M9", 7.56, 21.6], ["M9", 50.76, 21.6], ["M9", 93.96, 21.6], ["M9", 137.16, 21.6], ["M9", 180.36, 21.6],
  ["M9", 223.56, 21.6], ["M9", 266.76, 21.6], ["M9", 7.56, 64.8], ["M9", 50.76, 64.8], ["M9", 93.96, 64.8],
  ["M9", 137.16, 64.8], ["M9", 180.36, 64.8], ["M9", 223.56, 64.8], ["M9", 266.76, 64.8], ["M9", 7.56, 108],
  ["M9", 50.76, 108], ["M9", 93.96, 108], ["M9", 137.16, 108], ["M9", 180.36, 108], ["M9", 223.56, 108],
  ["M9", 266.76, 108], ["M9", 7.56, 151.2], ["M9", 50.76, 151.2], ["M9", 93.96, 151.2], ["M9", 137.16, 151.2],
  ["M9", 180.36, 151.2], ["M9", 223.56, 151.2], ["M9", 266.76, 151.2], ["M9", 7.56, 194.4], ["M9", 50.76, 194.4],
  ["M9", 93.96, 194.4], ["M9", 137.16, 194.4], ["M9", 180.36, 194.4], ["M9", 223.56, 194.4], ["M9", 266.76, 194.4],
]
sources.VSS = [
  ["M9", 32.36, 43.2], ["M9", 75.56, 43.2], ["M9", 118.76, 43.2], ["M9", 161.96, 43.2], ["M9", 205.16, 43.2],
  ["M9", 248.36, 43.2], ["M9", 32.36, 86.4], ["M9", 75.56, 86.4], ["M9", 118.76, 86.4], ["M9", 161.96, 86.4],
  ["M9", 205.16, 86.4], ["M9", 248.36, 86.4], ["M9", 32.36, 129.6], ["M9", 75.56, 129.6], ["M9", 118.76, 129.6],
  ["M9", 161.96, 129.6], ["M9", 205.16, 129.6], ["M9", 248.36, 129.6], ["M9", 32.36, 172.8], ["M9", 75.56, 172.8],
  ["M9", 118.76, 172.8], ["M9", 161.96, 172.8], ["M9", 205.16, 172.8], ["M9", 248.36, 172.8],
]
