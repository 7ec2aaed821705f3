# Doha-VPE late change sign-off configuration
include = "signoff/doha_vpe_eco.limits.toml"
design = "design_eco.json"
patience = 3

[vars]
flow = "build/flow"
power_run = "test=workload"
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "build/eco/synth/doha_vpe.v"
def = "build/eco/doha_vpe_final.def"
gds = "$flow/orfs/results/asap7/doha_vpe/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/doha_vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/doha_vpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement; the new flops of the change join the nearest chains in the ECO"

# Root clock gates, watched through a bind into the gate cell, which the design's bench may not do
[[extra_bench]]
top = "doha_vpe_tb"
files = [
  "build/eco/src/tb/models/fakeram_256x128.sv", "build/eco/src/tb/models/fakeram7_256x32.sv",
  "build/eco/src/tb/models/fakeram7_128x64.sv", "build/eco/src/tb/doha_vpe_tb.sv", "build/eco/src/tb/doha_vpe_gate_watch.sv",
]
plusargs = ["+test=idle +gates=11", "+test=stallvr +gates=11"]

# The change against the signed-off layout
[frozen]
start = "$flow/doha_vpe_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Targets of the change, set before its first layout from the size of the change in synthesis,
# 43451 cells against the block's 40977, so 2474 cells more (43603 against 40854 since the
# operand-clock request)
[[goal]]
figure = "cells_added"
# Twice the difference, for the tie cells and inverters of the netlist update and the repair buffers
max = 5000

[[goal]]
figure = "cells_moved"
# None, since every cell of the start is locked while the new ones are legalized
max = 0

[[goal]]
figure = "nets_rerouted"
# Four times the difference, for the nets whose pins change and the neighbours that the router moves
max = 10000

[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Package feed points on the M9 straps, 40 um apart for each net, VDD 20 um from VSS both ways.
# VSS takes the five rows from 10 um up and VDD the four from 30 um: the other way round, VSS
# dropped 3.1% at the pattern macro in the die's south-east corner
sources.VDD = [
  ["M9", 8.16, 30.0], ["M9", 48.16, 30.0], ["M9", 88.16, 30.0], ["M9", 128.16, 30.0], ["M9", 168.16, 30.0], ["M9", 208.16, 30.0],
  ["M9", 8.16, 70.0], ["M9", 48.16, 70.0], ["M9", 88.16, 70.0], ["M9", 128.16, 70.0], ["M9", 168.16, 70.0], ["M9", 208.16, 70.0],
  ["M9", 8.16, 110.0], ["M9", 48.16, 110.0], ["M9", 88.16, 110.0], ["M9", 128.16, 110.0], ["M9", 168.16, 110.0], ["M9", 208.16, 110.0],
  ["M9", 8.16, 150.0], ["M9", 48.16, 150.0], ["M9", 88.16, 150.0], ["M9", 128.16, 150.0], ["M9", 168.16, 150.0], ["M9", 208.16, 150.0],
]
sources.VSS = [
  ["M9", 28.16, 10.0], ["M9", 68.16, 10.0], ["M9", 108.16, 10.0], ["M9", 148.16, 10.0], ["M9", 188.16, 10.0], ["M9", 228.16, 10.0],
  ["M9", 28.16, 50.0], ["M9", 68.16, 50.0], ["M9", 108.16, 50.0], ["M9", 148.16, 50.0], ["M9", 188.16, 50.0], ["M9", 228.16, 50.0],
  ["M9", 28.16, 90.0], ["M9", 68.16, 90.0], ["M9", 108.16, 90.0], ["M9", 148.16, 90.0], ["M9", 188.16, 90.0], ["M9", 228.16, 90.0],
  ["M9", 28.16, 130.0], ["M9", 68.16, 130.0], ["M9", 108.16, 130.0], ["M9", 148.16, 130.0], ["M9", 188.16, 130.0], ["M9", 228.16, 130.0],
  ["M9", 28.16, 170.0], ["M9", 68.16, 170.0], ["M9", 108.16, 170.0], ["M9", 148.16, 170.0], ["M9", 188.16, 170.0], ["M9", 228.16, 170.0],
]

# Committed hand-off abstract and timing models of the ECO database, against those that make eco-views writes
[[rebuilt]]
committed = "views/eco/doha_vpe.lef"
built = "build/views/eco/doha_vpe.lef"

[[rebuilt]]
committed = "views/eco/doha_vpe_*.lib"
built = "build/views/eco/doha_vpe_*.lib"
