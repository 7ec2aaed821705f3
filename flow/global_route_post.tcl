# Doha-VPE global route check

source $::env(DESIGN_HOME)/flow/route_markers.tcl

# Route the repaired netlist once more from scratch, so that detailed routing starts from one
# whole route and not from the incremental patches of repair, then stop on any overflow
set block [ord::get_db_block]
if {[info exists ::env(GLOBAL_ROUTE_FINAL)] && $::env(GLOBAL_ROUTE_FINAL) eq "fresh"} {
  puts "global_route_post: the final global route runs in a session of its own"
  return
}
clear_route_markers $block
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 30 -verbose
set overflow [route_overflow $block]
if {![file exists $report]} {
  close [open $report w]
}
if {$overflow > 0} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "global_route_post: the final global route marked $overflow gcell edges as overflowing; detailed routing needs a route without overflow"
}
puts "global_route_post: the final global route has no overflow"
