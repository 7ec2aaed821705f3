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
