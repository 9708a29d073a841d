# tracking correlator top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 12.219
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "obs_ready"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "obs_*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "epoch_strobe"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_block_cycles"
max = 16896

# outline at RTL freeze: four partitions at 52% utilization, the spine at its
# own density and channels of at most 12 um, about 59,500 um2 at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 62000
