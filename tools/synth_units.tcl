# Doha-VPE cell area by unit

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the libraries and sources as the flow's synthesis does
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Keep every module apart, for the count and area of each; the netlist is not written
set_keep_hierarchy -all
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize
report_cell_usage > $out_dir/units.rpt
