# Doha-VPE compact PE sign-off configuration
include = "signoff/doha_vpe_compact.limits.toml"
design = "design_compact.json"
patience = 3

[vars]
flow = "build/compact/flow"
power_run = "test=workload"
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "$flow/synth/doha_vpe_compact.v"
def = "$flow/doha_vpe_compact_final.def"
gds = "$flow/orfs/results/asap7/doha_vpe_compact/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/compact/src/constraints/doha_vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/compact/src/constraints/doha_vpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/compact/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/compact/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/compact/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# Root clock gates, watched through a bind into the gate cell, which the design's bench may not do
[[extra_bench]]
top = "doha_vpe_tb"
files = [
  "build/compact/src/tb/models/fakeram_256x128.sv", "build/compact/src/tb/models/fakeram7_256x32.sv",
  "build/compact/src/tb/models/fakeram7_128x64.sv", "build/compact/src/tb/doha_vpe_tb.sv", "build/compact/src/tb/doha_vpe_gate_watch.sv",
]
plusargs = ["+test=idle +gates=11", "+test=stallvr +gates=11"]

[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Package feed points on the M9 straps, 40 um apart for each net, VDD 20 um from VSS both ways.
# VDD takes five rows from 4 um to 164 um, one at each edge, and VSS the four rows between. With
# the rows swapped, VDD dropped 3.04% at the pattern macro on a trial layout (runs/compact.rst)
sources.VDD = [
  ["M9", 8.16, 4.0], ["M9", 48.16, 4.0], ["M9", 88.16, 4.0], ["M9", 128.16, 4.0], ["M9", 168.16, 4.0], ["M9", 208.16, 4.0],
  ["M9", 8.16, 44.0], ["M9", 48.16, 44.0], ["M9", 88.16, 44.0], ["M9", 128.16, 44.0], ["M9", 168.16, 44.0], ["M9", 208.16, 44.0],
  ["M9", 8.16, 84.0], ["M9", 48.16, 84.0], ["M9", 88.16, 84.0], ["M9", 128.16, 84.0], ["M9", 168.16, 84.0], ["M9", 208.16, 84.0],
  ["M9", 8.16, 124.0], ["M9", 48.16, 124.0], ["M9", 88.16, 124.0], ["M9", 128.16, 124.0], ["M9", 168.16, 124.0], ["M9", 208.16, 124.0],
  ["M9", 8.16, 164.0], ["M9", 48.16, 164.0], ["M9", 88.16, 164.0], ["M9", 128.16, 164.0], ["M9", 168.16, 164.0], ["M9", 208.16, 164.0],
]
sources.VSS = [
  ["M9", 28.16, 24.0], ["M9", 68.16, 24.0], ["M9", 108.16, 24.0], ["M9", 148.16, 24.0], ["M9", 188.16, 24.0],
  ["M9", 28.16, 64.0], ["M9", 68.16, 64.0], ["M9", 108.16, 64.0], ["M9", 148.16, 64.0], ["M9", 188.16, 64.0],
  ["M9", 28.16, 104.0], ["M9", 68.16, 104.0], ["M9", 108.16, 104.0], ["M9", 148.16, 104.0], ["M9", 188.16, 104.0],
  ["M9", 28.16, 144.0], ["M9", 68.16, 144.0], ["M9", 108.16, 144.0], ["M9", 148.16, 144.0], ["M9", 188.16, 144.0],
]

# Committed hand-off abstract and timing models of the compact PE, against those that make compact-views writes
[[rebuilt]]
committed = "views/compact/doha_vpe_compact.lef"
built = "build/views/compact/doha_vpe_compact.lef"

[[rebuilt]]
committed = "views/compact/doha_vpe_compact_*.lib"
built = "build/views/compact/doha_vpe_compact_*.lib"
