# Doha-VPE quad cluster sign-off configuration
include = "signoff/doha_vpe_quad.limits.toml"
design = "design_quad.json"
patience = 6

[vars]
flow = "build/quad/flow"
power_run = "test=workload"
power_from = "full_start_ns"
power_to = "full_end_ns"

[files]
synth = "$flow/synth/doha_vpe_quad.v"
def = "$flow/doha_vpe_quad_final.def"
gds = "$flow/orfs/results/asap7/doha_vpe_quad/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["quad/constraints/doha_vpe_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["quad/constraints/doha_vpe_quad_shift.sdc"]

# The compact PE, hardened at its own level: its integration abstract, its merged GDS and its
# timing views, with the run of its own level beside them
[[macro]]
name = "doha_vpe_compact"
lef = "views/compact/doha_vpe_compact.lef"
gds = "build/views/compact/doha_vpe_compact.gds"
lib = { slow = "views/compact/doha_vpe_compact_ss.lib", typical = "views/compact/doha_vpe_compact_tt.lib", fast = "views/compact/doha_vpe_compact_ff.lib" }
report = "build/signoff/doha_vpe_compact/report.json"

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
reason = "the cluster's flops are swapped for scan flops after the floorplan and joined to the PEs' chains in the strip after global placement"

# The PE's modules, hardened and signed off in the compact PE's own run. The mutants see the PE as a
# box, so only its top module is kept there; coverage counts the modules that have lines or branches.
[[coverage.exclude]]
module = "vpe_clock_gates"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_core_regfile"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_core_alu"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_core_decode"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_core"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_imem"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_dmem"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_lane"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_vec_select"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_bank"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_vec"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_inbound"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_outbound"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_cfg"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "vpe_cpif"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[coverage.exclude]]
module = "doha_vpe_compact"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[[mutants.keep]]
module = "doha_vpe_compact"
reason = "signed off at its own level: the compact PE's bench, coverage and mutants, which the levels check ties to the same RTL"

[power]
mode = "func"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Package feed points on the M9 straps: each PE's released set, moved with it (origin 2.16 + 240k um,
# 10.8 um), which at the 240 um pitch is one regular map of 40 um for each net
sources.VDD = [
  ["M9", 10.32, 14.8], ["M9", 50.32, 14.8], ["M9", 90.32, 14.8], ["M9", 130.32, 14.8], ["M9", 170.32, 14.8], ["M9", 210.32, 14.8],
  ["M9", 250.32, 14.8], ["M9", 290.32, 14.8], ["M9", 330.32, 14.8], ["M9", 370.32, 14.8], ["M9", 410.32, 14.8], ["M9", 450.32, 14.8],
  ["M9", 490.32, 14.8], ["M9", 530.32, 14.8], ["M9", 570.32, 14.8], ["M9", 610.32, 14.8], ["M9", 650.32, 14.8], ["M9", 690.32, 14.8],
  ["M9", 730.32, 14.8], ["M9", 770.32, 14.8], ["M9", 810.32, 14.8], ["M9", 850.32, 14.8], ["M9", 890.32, 14.8], ["M9", 930.32, 14.8],
  ["M9", 10.32, 54.8], ["M9", 50.32, 54.8], ["M9", 90.32, 54.8], ["M9", 130.32, 54.8], ["M9", 170.32, 54.8], ["M9", 210.32, 54.8],
  ["M9", 250.32, 54.8], ["M9", 290.32, 54.8], ["M9", 330.32, 54.8], ["M9", 370.32, 54.8], ["M9", 410.32, 54.8], ["M9", 450.32, 54.8],
  ["M9", 490.32, 54.8], ["M9", 530.32, 54.8], ["M9", 570.32, 54.8], ["M9", 610.32, 54.8], ["M9", 650.32, 54.8], ["M9", 690.32, 54.8],
  ["M9", 730.32, 54.8], ["M9", 770.32, 54.8], ["M9", 810.32, 54.8], ["M9", 850.32, 54.8], ["M9", 890.32, 54.8], ["M9", 930.32, 54.8],
  ["M9", 10.32, 94.8], ["M9", 50.32, 94.8], ["M9", 90.32, 94.8], ["M9", 130.32, 94.8], ["M9", 170.32, 94.8], ["M9", 210.32, 94.8],
  ["M9", 250.32, 94.8], ["M9", 290.32, 94.8], ["M9", 330.32, 94.8], ["M9", 370.32, 94.8], ["M9", 410.32, 94.8], ["M9", 450.32, 94.8],
  ["M9", 490.32, 94.8], ["M9", 530.32, 94.8], ["M9", 570.32, 94.8], ["M9", 610.32, 94.8], ["M9", 650.32, 94.8], ["M9", 690.32, 94.8],
  ["M9", 730.32, 94.8], ["M9", 770.32, 94.8], ["M9", 810.32, 94.8], ["M9", 850.32, 94.8], ["M9", 890.32, 94.8], ["M9", 930.32, 94.8],
  ["M9", 10.32, 134.8], ["M9", 50.32, 134.8], ["M9", 90.32, 134.8], ["M9", 130.32, 134.8], ["M9", 170.32, 134.8], ["M9", 210.32, 134.8],
  ["M9", 250.32, 134.8], ["M9", 290.32, 134.8], ["M9", 330.32, 134.8], ["M9", 370.32, 134.8], ["M9", 410.32, 134.8], ["M9", 450.32, 134.8],
  ["M9", 490.32, 134.8], ["M9", 530.32, 134.8], ["M9", 570.32, 134.8], ["M9", 610.32, 134.8], ["M9", 650.32, 134.8], ["M9", 690.32, 134.8],
  ["M9", 730.32, 134.8], ["M9", 770.32, 134.8], ["M9", 810.32, 134.8], ["M9", 850.32, 134.8], ["M9", 890.32, 134.8], ["M9", 930.32, 134.8],
  ["M9", 10.32, 174.8], ["M9", 50.32, 174.8], ["M9", 90.32, 174.8], ["M9", 130.32, 174.8], ["M9", 170.32, 174.8], ["M9", 210.32, 174.8],
  ["M9", 250.32, 174.8], ["M9", 290.32, 174.8], ["M9", 330.32, 174.8], ["M9", 370.32, 174.8], ["M9", 410.32, 174.8], ["M9", 450.32, 174.8],
  ["M9", 490.32, 174.8], ["M9", 530.32, 174.8], ["M9", 570.32, 174.8], ["M9", 610.32, 174.8], ["M9", 650.32, 174.8], ["M9", 690.32, 174.8],
  ["M9", 730.32, 174.8], ["M9", 770.32, 174.8], ["M9", 810.32, 174.8], ["M9", 850.32, 174.8], ["M9", 890.32, 174.8], ["M9", 930.32, 174.8],
]
sources.VSS = [
  ["M9", 30.32, 34.8], ["M9", 70.32, 34.8], ["M9", 110.32, 34.8], ["M9", 150.32, 34.8], ["M9", 190.32, 34.8], ["M9", 270.32, 34.8],
  ["M9", 310.32, 34.8], ["M9", 350.32, 34.8], ["M9", 390.32, 34.8], ["M9", 430.32, 34.8], ["M9", 510.32, 34.8], ["M9", 550.32, 34.8],
  ["M9", 590.32, 34.8], ["M9", 630.32, 34.8], ["M9", 670.32, 34.8], ["M9", 750.32, 34.8], ["M9", 790.32, 34.8], ["M9", 830.32, 34.8],
  ["M9", 870.32, 34.8], ["M9", 910.32, 34.8],
  ["M9", 30.32, 74.8], ["M9", 70.32, 74.8], ["M9", 110.32, 74.8], ["M9", 150.32, 74.8], ["M9", 190.32, 74.8], ["M9", 270.32, 74.8],
  ["M9", 310.32, 74.8], ["M9", 350.32, 74.8], ["M9", 390.32, 74.8], ["M9", 430.32, 74.8], ["M9", 510.32, 74.8], ["M9", 550.32, 74.8],
  ["M9", 590.32, 74.8], ["M9", 630.32, 74.8], ["M9", 670.32, 74.8], ["M9", 750.32, 74.8], ["M9", 790.32, 74.8], ["M9", 830.32, 74.8],
  ["M9", 870.32, 74.8], ["M9", 910.32, 74.8],
  ["M9", 30.32, 114.8], ["M9", 70.32, 114.8], ["M9", 110.32, 114.8], ["M9", 150.32, 114.8], ["M9", 190.32, 114.8], ["M9", 270.32, 114.8],
  ["M9", 310.32, 114.8], ["M9", 350.32, 114.8], ["M9", 390.32, 114.8], ["M9", 430.32, 114.8], ["M9", 510.32, 114.8], ["M9", 550.32, 114.8],
  ["M9", 590.32, 114.8], ["M9", 630.32, 114.8], ["M9", 670.32, 114.8], ["M9", 750.32, 114.8], ["M9", 790.32, 114.8], ["M9", 830.32, 114.8],
  ["M9", 870.32, 114.8], ["M9", 910.32, 114.8],
  ["M9", 30.32, 154.8], ["M9", 70.32, 154.8], ["M9", 110.32, 154.8], ["M9", 150.32, 154.8], ["M9", 190.32, 154.8], ["M9", 270.32, 154.8],
  ["M9", 310.32, 154.8], ["M9", 350.32, 154.8], ["M9", 390.32, 154.8], ["M9", 430.32, 154.8], ["M9", 510.32, 154.8], ["M9", 550.32, 154.8],
  ["M9", 590.32, 154.8], ["M9", 630.32, 154.8], ["M9", 670.32, 154.8], ["M9", 750.32, 154.8], ["M9", 790.32, 154.8], ["M9", 830.32, 154.8],
  ["M9", 870.32, 154.8], ["M9", 910.32, 154.8],
]

# Committed hand-off abstract and timing models of the cluster, against those that make quad-views writes
[[rebuilt]]
committed = "views/quad/doha_vpe_quad.lef"
built = "build/views/quad/doha_vpe_quad.lef"

[[rebuilt]]
committed = "views/quad/doha_vpe_quad_*.lib"
built = "build/views/quad/doha_vpe_quad_*.lib"
