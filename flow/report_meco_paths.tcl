# Doha-VPE slack of the metal-only change's new paths

# Read the slow corner for setup and the fast one for hold, each with sign-off parasitics;
# the libraries count time in ps
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Report the worst paths through the change's nets, which hold every new input and output
set nets [get_nets meco_*]
if {[llength $nets] == 0} {
  error "report_meco_paths: no net of the change"
}
foreach {delay corner label} {max slow setup min fast hold} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -through $nets -group_path_count 5 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "report_meco_paths: no $label path through the change's nets"
  }
  foreach path $paths {
    puts [format "%s %s %.1f ps %s to %s" $label $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -corner slow -through $nets -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -through $nets -format full_clock_expanded -digits 1
