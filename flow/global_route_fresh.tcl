# Doha-VPE final global route in a session of its own

source $::env(DESIGN_HOME)/flow/route_markers.tcl
read_db $::env(DB)
source $::env(DESIGN_HOME)/flow/global_route_setup.tcl
set block [ord::get_db_block]

# Route the repaired netlist from scratch, then stop on any overflow
pin_access
clear_route_markers $block
set report $::env(REPORT)
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 30 -verbose
set overflow [route_overflow $block]
if {![file exists $report]} {
  close [open $report w]
}
if {$overflow > 0} {
  write_db [file rootname $::env(DB)]-failed.odb
  error "global_route_fresh: the final global route marked $overflow gcell edges as overflowing; detailed routing needs a route without overflow"
}
write_db $::env(DB)
puts "global_route_fresh: the final global route has no overflow"
