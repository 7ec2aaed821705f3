# Doha-VPE quad cluster: four compact PEs as hardened partitions, at the PE's clock, modes, port budgets
# and targets. cells is twice the cluster level's own estimate of about 500 cells after layout (its
# registers, clock tree, port, fan-out and hold buffers); each PE counts at its own level. The die holds
# four PEs at a pitch of 240 um and a strip of rows below them: at most 170,000 um2, against 145,712 um2
# of four PE dies.
kind = "block"
kit = "asap7"
cells = 1000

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
figure = "die_area_um2"
max = 170000
