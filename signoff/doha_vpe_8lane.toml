# Doha-VPE 8-lane derivative sign-off configuration
include = "signoff/doha_vpe_8lane.limits.toml"
design = "design_8lane.json"
patience = 3

[vars]
flow = "build/lane8/flow"
power_run = "test=workload"
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "$flow/synth/doha_vpe_8lane.v"
def = "$flow/doha_vpe_8lane_final.def"
gds = "$flow/orfs/results/asap7/doha_vpe_8lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/lane8/src/constraints/doha_vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/lane8/src/constraints/doha_vpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/lane8/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/lane8/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/lane8/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# Root clock gates, watched through a bind into the gate cell, which the design's bench may not do
[[extra_bench]]
top = "doha_vpe_tb"
files = [
  "build/lane8/src/tb/models/fakeram_256x128.sv", "build/lane8/src/tb/models/fakeram7_256x32.sv",
  "build/lane8/src/tb/models/fakeram7_128x64.sv", "build/lane8/src/tb/doha_vpe_tb.sv", "build/lane8/src/tb/doha_vpe_gate_watch.sv",
]
plusargs = ["+test=idle +gates=11", "+test=stallvr +gates=11"]

[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Package feed points on the M9 straps, 40 um apart for each net, VDD 20 um from VSS both ways, as
# on the 16-lane PE: VSS takes the four rows from 10 um up and VDD the three from 30 um
sources.VDD = [
  ["M9", 8.16, 30.0], ["M9", 48.16, 30.0], ["M9", 88.16, 30.0], ["M9", 128.16, 30.0], ["M9", 168.16, 30.0],
  ["M9", 8.16, 70.0], ["M9", 48.16, 70.0], ["M9", 88.16, 70.0], ["M9", 128.16, 70.0], ["M9", 168.16, 70.0],
  ["M9", 8.16, 110.0], ["M9", 48.16, 110.0], ["M9", 88.16, 110.0], ["M9", 128.16, 110.0], ["M9", 168.16, 110.0],
]
sources.VSS = [
  ["M9", 28.16, 10.0], ["M9", 68.16, 10.0], ["M9", 108.16, 10.0], ["M9", 148.16, 10.0], ["M9", 188.16, 10.0],
  ["M9", 28.16, 50.0], ["M9", 68.16, 50.0], ["M9", 108.16, 50.0], ["M9", 148.16, 50.0], ["M9", 188.16, 50.0],
  ["M9", 28.16, 90.0], ["M9", 68.16, 90.0], ["M9", 108.16, 90.0], ["M9", 148.16, 90.0], ["M9", 188.16, 90.0],
  ["M9", 28.16, 130.0], ["M9", 68.16, 130.0], ["M9", 108.16, 130.0], ["M9", 148.16, 130.0], ["M9", 188.16, 130.0],
]

# Committed hand-off abstract and timing models of the derivative, against those that make lane8-views writes
[[rebuilt]]
committed = "views/lane8/doha_vpe_8lane.lef"
built = "build/views/lane8/doha_vpe_8lane.lef"

[[rebuilt]]
committed = "views/lane8/doha_vpe_8lane_*.lib"
built = "build/views/lane8/doha_vpe_8lane_*.lib"
