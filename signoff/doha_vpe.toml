# Doha-VPE sign-off configuration
include = "signoff/doha_vpe.limits.toml"
design = "design.json"
patience = 3

[vars]
power_run = "test=workload"
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "build/synth/doha_vpe.v"
def = "build/final/doha_vpe.def"
gds = "build/final/doha_vpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/doha_vpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/doha_vpe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
