# Doha-VPE global route check

# Route the repaired netlist once more from scratch, so that detailed routing starts from one
# whole route and not from the incremental patches of repair, then stop on any overflow
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $report
global_route -congestion_report_file $report -congestion_iterations 30 -verbose
set overflow 0
if {[file exists $report]} {
  set file [open $report]
  set overflow [regexp -all {violation type} [read $file]]
  close $file
} else {
  close [open $report w]
}
if {$overflow > 0} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error "global_route_post: $overflow gcell edges overflow; detailed routing needs a route without overflow"
}
puts "global_route_post: the final global route has no overflow"
