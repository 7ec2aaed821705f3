# Doha-VPE 1 GHz grade sign-off configuration
include = "signoff/doha_vpe_1ghz.limits.toml"
design = "design_1ghz.json"
patience = 3

[vars]
flow = "build/grade/flow"
released = "build/flow"
power_run = "test=workload"
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "$flow/synth/doha_vpe.v"
def = "$flow/doha_vpe_final.def"
gds = "$flow/orfs/results/asap7/doha_vpe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/grade/src/constraints/doha_vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade/src/constraints/doha_vpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/grade/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/grade/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/grade/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# Root clock gates, watched through a bind into the gate cell, which the design's bench may not do
[[extra_bench]]
top = "doha_vpe_tb"
files = [
  "build/grade/src/tb/models/fakeram_256x128.sv", "build/grade/src/tb/models/fakeram7_256x32.sv",
  "build/grade/src/tb/models/fakeram7_128x64.sv", "build/grade/src/tb/doha_vpe_tb.sv", "build/grade/src/tb/doha_vpe_gate_watch.sv",
]
plusargs = ["+test=idle +gates=11", "+test=stallvr +gates=11"]

# The grade in the released slot: a new layout inside release 1.1's outline, with its ports and pins
[frozen]
start = "$released/doha_vpe_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes the released block's place in the chip, so only its outline, ports, pins and pin order are held; cells, macros and wires are laid out afresh for the 1.0 ns clock"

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

# Committed hand-off abstract and timing models of the grade, against those that make grade-views writes
[[rebuilt]]
committed = "views/grade/doha_vpe.lef"
built = "build/views/grade/doha_vpe.lef"

[[rebuilt]]
committed = "views/grade/doha_vpe_*.lib"
built = "build/views/grade/doha_vpe_*.lib"
