# Doha-VPE late change on the routed layout

set results $::env(ECO_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set steps {netlist place scan repair route timing}

# Load both corners, slow for setup and fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Return the database that a step saves
proc step_db {index} {
  global results steps
  return $results/5_eco_${index}_[lindex $steps [expr {$index - 1}]].odb
}

# Go on from the last step saved, or start from the routed layout
set done 0
for {set index [llength $steps]} {$index > 0} {incr index -1} {
  if {[file exists [step_db $index]]} {
    set done $index
    break
  }
}
if {$done == 0} {
  read_db $::env(ECO_BASE_DB)
} else {
  puts "eco: going on from [step_db $done]"
  read_db [step_db $done]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the ports from the built tree, as the flow does after the clock tree
proc read_constraints {} {
  global platform
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
}
read_constraints

# Save a step, and time it
proc save_step {index} {
  write_db [step_db $index]
  puts "eco: step $index saved after [expr {[clock seconds] - $::started}] s"
}
set started [clock seconds]

# Reroute a net from scratch: its pins changed or moved
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Close an incremental route and count the gcell edges that it marks as overflowing, as the
# flow's final global route does. Detailed routing starts only from a route without overflow.
source $::env(DESIGN_HOME)/flow/route_markers.tcl
proc end_incremental_route {label} {
  global block results
  clear_route_markers $block
  global_route -end_incremental -congestion_report_file $results/5_eco_${label}_congestion.rpt -verbose
  set overflow [route_overflow $block]
  puts "eco: $label global route overflow on $overflow gcell edges"
  if {$overflow > 0} {
    error "eco: the $label global route marked $overflow gcell edges as overflowing; detailed routing needs a route without overflow"
  }
}

# Route changed nets on top of the global routes that the layout holds
if {$done < 5} {
  global_route -start_incremental
}

if {$done < 1} {
  # Take out the fillers, and write the start's cells for the report at the end
  remove_fillers
  set start_cells [dict create]
  set file [open $results/eco_start_cells.txt w]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  close $file

  # Let the routed design take on the new netlist
  source $::env(ECO_UPDATE_TCL)
  read_constraints

  # Lock every cell of the start, so that only new cells move
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr added
    }
  }
  puts "eco: $added cells added by the new netlist"
  save_step 1
}

if {$done < 2} {
  # Spread the new cells around the locked ones by the placer's density and route models, since
  # the change's write-back logic lands on a few spots of an already full lane band, then
  # legalize them
  global_placement -incremental -routability_driven -density $::env(PLACE_DENSITY)
  detailed_placement
  check_placement
  save_step 2
}

if {$done < 3} {
  # Read the chains of the start layout
  set chain_of [dict create]
  set file [open $::env(ECO_CHAINS)]
  while {[gets $file line] >= 0} {
    set chain [lindex $line 0]
    set length($chain) 0
    foreach name [lrange $line 1 end] {
      if {[$block findInst $name] eq "NULL"} continue
      incr length($chain)
      if {$length($chain) > 1} {
        dict set chain_of $name $chain
      }
    }
  }
  close $file

  # Find the scan flops that no chain holds yet
  set loose {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend loose $inst
    }
  }

  # Give each new flop to the nearest chain among the shortest ones, so the chains stay balanced,
  # in front of that chain's nearest flop other than its head
  while {[llength $loose] > 0} {
    set shortest [tcl::mathfunc::min {*}[lmap chain [array names length] {set length($chain)}]]
    set best ""
    foreach inst $loose {
      lassign [$inst getLocation] x y
      foreach {name chain} $chain_of {
        if {$length($chain) != $shortest} continue
        lassign [[$block findInst $name] getLocation] flop_x flop_y
        set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $inst $name $chain]
        }
      }
    }
    lassign $best gap inst name chain
    set next [$block findInst $name]
    set scan_input [$next findITerm SI]
    set feed [$scan_input getNet]
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName]__qn"]
      $output connect $link
    }
    $scan_input disconnect
    [$inst findITerm SI] connect $feed
    $scan_input connect $link
    unroute $feed
    unroute $link
    dict set chain_of [$inst getName] $chain
    incr length($chain)
    set loose [lsearch -all -inline -not -exact $loose $inst]
    puts [format "eco: %s joins chain %d before %s, %.1f um away" [$inst getName] $chain $name [expr {double($gap) / $dbu}]]
  }
  foreach chain [lsort -integer [array names length]] {
    puts "eco: chain $chain has $length($chain) flops"
  }
  save_step 3
}

if {$done < 4} {
  # Repair limits and setup of the new logic on global routes; only new cells move
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  check_placement
  save_step 4
}

if {$done < 5} {
  # Route the changed nets globally and in detail
  end_incremental_route route
  detailed_route -output_drc $results/5_eco_route_drc.rpt
  save_step 5
}

if {$done < 6} {
  # Repair setup and hold on extracted wires, where the unchanged nets time as at sign-off,
  # then route what the repair changed
  global_route -start_incremental
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  repair_design

  # Aim 10 ps past the flow's setup margin, since the wires that the repair changes are routed after it is timed
  repair_timing -setup -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) + 10}]
  repair_timing -hold -hold_missed_only -hold_margin $::env(HOLD_SLACK_MARGIN)
  detailed_placement
  check_placement
  end_incremental_route timing
  detailed_route -output_drc $results/5_eco_route_drc.rpt
  save_step 6
}

# Read the start's cells, and free those that were free there
set start [dict create]
set file [open $results/eco_start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $file
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 3] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Report cells added, removed, resized and moved against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] start_master x y
  if {$start_master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    puts "eco: $name moved"
  }
  dict unset start $name
}
foreach name [lsort [dict keys $start]] {
  puts "eco: $name removed"
}
puts "eco: cells added $added, removed [dict size $start], resized $resized, moved $moved"

# Report slack on extracted wires, setup at the slow corner and hold at the fast one
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -digits 1
detailed_route -check_only -output_drc $results/5_eco_drc.rpt
set report [open $results/5_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
check_antennas
puts "eco: DRC violations $violations"

# Hand the routed layout to the flow's fill and finish steps
write_db $results/5_2_route.odb
write_sdc $results/5_1_grt.sdc
