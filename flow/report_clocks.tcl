# Doha-VPE clock tree report: insertion delay, skew and clock-gate enable slack

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Report the insertion delay and skew of the tree
report_clock_skew -digits 1
report_clock_latency -digits 1

# Time each root clock gate's enable against its early clock
set failures 0
set gates [get_cells -quiet {u_clock_gates.u_icg_*.u_cell}]
if {[llength $gates] != 11} {
  puts "FAIL clock_report: [llength $gates] root clock gates found, 11 expected"
  incr failures
}
set worst ""
foreach gate $gates {
  set pin [get_pins [get_full_name $gate]/ENA]
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL clock_report: no timed path to [get_full_name $pin]"
    incr failures
    continue
  }
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts [format "clock gate %s: enable slack %.1f ps" [get_full_name $gate] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$worst ne ""} {
  puts [format "FIGURE gate_enable_slack_ps %.1f" $worst]
  if {$worst < 0} {
    puts "FAIL clock_report: a clock-gate enable misses its early clock"
    incr failures
  }
}
if {$failures == 0} {
  puts "PASS clock_report: every root clock gate enable meets its clock"
}
exit [expr {$failures > 0}]
