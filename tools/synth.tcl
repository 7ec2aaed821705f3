# Doha-VPE synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first for the units, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Bar cells that scan or the flow cannot take
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, as written and in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the nets that the flow names, each driven on its own
if {$::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets -hierarchical $::env(SYNTH_KEEP_NETS)]
}

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v
