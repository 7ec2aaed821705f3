# Doha-VPE compact PE: the block's sign-off limits in a smaller slot, with cells at twice the compact
# PE's estimate of 48,000 and a die of at most 80% of the block's 45,581 um2
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_256x32 = 2.0
fakeram7_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_corr_cycles"
max = 270

[[goal]]
figure = "bench_load_acc_cycles"
max = 7

[[goal]]
figure = "bench_shuffle_add_cycles"
max = 1

[[goal]]
figure = "die_area_um2"
max = 36465
