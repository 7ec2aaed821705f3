# Doha-VPE 1 GHz grade, metal-only change (WB_STATUS) sign-off configuration
include = "signoff/doha_vpe_1ghz_meco.limits.toml"
design = "design_meco.json"
patience = 3

[vars]
flow = "build/meco/flow"
grade = "build/grade/flow"
power_run = "test=workload"
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "$flow/synth/doha_vpe.v"
def = "$flow/doha_vpe_final.def"
gds = "$flow/doha_vpe_final.gds"

[[mode]]
name = "func"
sdc = ["build/meco/src/constraints/doha_vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/meco/src/constraints/doha_vpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/meco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/meco/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/meco/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# Root clock gates, watched through a bind into the gate cell, which the design's bench may not do
[[extra_bench]]
top = "doha_vpe_tb"
files = [
  "build/meco/src/tb/models/fakeram_256x128.sv", "build/meco/src/tb/models/fakeram7_256x32.sv",
  "build/meco/src/tb/models/fakeram7_128x64.sv", "build/meco/src/tb/doha_vpe_tb.sv", "build/meco/src/tb/doha_vpe_gate_watch.sv",
]
plusargs = ["+test=idle +gates=11", "+test=stallvr +gates=11"]

# The change in metal only: the grade's base layers, its ports, pins, pin order and outline held
[frozen]
start = "$grade/doha_vpe_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the change is made on the grade's signed-off base layers by reconnecting spare cells, so only wires and vias on the metal layers may change"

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

# Committed hand-off abstract and timing models of the metal-only database, against those that make meco-views writes
[[rebuilt]]
committed = "views/meco/doha_vpe.lef"
built = "build/views/meco/doha_vpe.lef"

[[rebuilt]]
committed = "views/meco/doha_vpe_*.lib"
built = "build/views/meco/doha_vpe_*.lib"
