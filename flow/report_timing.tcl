# Doha-VPE timing report of a saved stage

set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(DB)
source $platform/setRC.tcl

# Time ports against the built tree where there is one
if {$::env(CLOCKED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Report setup, which binds at the slow corner, and hold, which binds at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance}
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_clock_skew
report_design_area
