# Doha-VPE 8-lane derivative: the block's sign-off limits at LANES = 8, with cells at twice the
# derivative's estimate of 32,000 and the correlation budget scaled with the lane count (16 outputs in 540 cycles)
kind = "block"
kit = "asap7"
cells = 64000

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
max = 540

[[goal]]
figure = "bench_load_acc_cycles"
max = 7

[[goal]]
figure = "bench_shuffle_add_cycles"
max = 1
