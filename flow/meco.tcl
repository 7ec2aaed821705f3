# Doha-VPE metal-only change on the routed grade

set results $::env(MECO_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# Load both corners, slow for setup and fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(MECO_BASE_DB)
set block [ord::get_db_block]

# Time from the built tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(MECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Write every cell of the start with its master, place and status
set file [open $results/meco_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
close $file

# Pin moves of the plan; every net that gains or loses a pin is routed again
set changed [dict create]
proc meco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}
proc meco_connect {inst_name pin net_name} {
  global changed
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "meco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "meco: $inst_name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "meco: no net $net_name" }
  set old [$iterm getNet]

  # Lift dont_touch off the spare and its tie net for the move, and put it back after
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set changed $net_name 1
}

# Route the changed nets on top of the routes that the layout holds
source $::env(DESIGN_HOME)/flow/route_markers.tcl
source $::env(DESIGN_HOME)/flow/global_route_setup.tcl
global_route -start_incremental
source $::env(MECO_PLAN)
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "meco: [dict size $changed] nets changed"
set file [open $results/meco_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file

clear_route_markers $block
global_route -end_incremental -congestion_report_file $results/meco_congestion.rpt -verbose
set overflow [route_overflow $block]
puts "meco: global route overflow on $overflow gcell edges"
if {$overflow > 0} {
  write_db $results/meco_grt-failed.odb
  error "meco: the incremental global route marked $overflow gcell edges as overflowing; detailed routing needs a route without overflow"
}
detailed_route -output_drc $results/meco_route_drc.rpt -verbose 0

# Check that no cell was added, removed, moved, resized or swapped
set start [dict create]
set file [open $results/meco_start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $file
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts "meco: FAIL $name was added"
    incr faults
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $start $name]} {
    puts "meco: FAIL $name changed from [dict get $start $name] to $now"
    incr faults
  }
  dict unset start $name
}
foreach name [dict keys $start] {
  puts "meco: FAIL $name was removed"
  incr faults
}
if {$faults > 0} {
  error "meco: $faults cells changed; a metal-only change keeps every cell"
}
puts "meco: every cell of the start kept its master, place, orientation and status"

# Report slack on extracted wires, setup at the slow corner and hold at the fast one
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -through [get_nets meco_*] -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -through [get_nets meco_*] -group_path_count 5 -format full_clock_expanded -digits 1
detailed_route -check_only -output_drc $results/meco_drc.rpt
set report [open $results/meco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "meco: DRC violations $violations"

# Hand the routed layout to the flow's finish steps
write_db $results/5_3_fillcell.odb
