# Doha-VPE hand-off views

# Load the final layout at one corner
read_db $::env(DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the timing model of this corner, and at the slow corner the abstract and the netlist
write_timing_model -library_name doha_vpe_$::env(CORNER) $::env(LIB_OUT)
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
