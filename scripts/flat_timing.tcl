# Quad cluster flat timing

# Take the session's mode, corner and inputs from the environment
set names {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_SDC FLAT_REPORT}
foreach name $names {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)]
foreach path $inputs {
  if {![file readable $path]} {
    puts "flat_timing: missing input $path"
    exit 1
  }
}

# Write a value in ps, or none where no path or no check reaches it
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  format %.3f $value
}

proc emit {args} {
  puts $::report [join $args \t]
}

# Take the later or the earlier of the rise and fall arrivals at a pin or port
proc arrival {object side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $object arrival_${side}_$edge]
    if {[ps $time] ne "none"} { lappend times $time }
  }
  if {![llength $times]} { return none }
  if {$side eq "max"} { return [tcl::mathfunc::max {*}$times] }
  return [tcl::mathfunc::min {*}$times]
}

proc inside {name prefix} {
  expr {[string first $prefix $name] == 0}
}

if {[catch {
  set started [clock milliseconds]
  set report [open $::env(FLAT_REPORT).part w]
  emit session $mode $corner

  # Link the cluster with every copy of the block from their final netlists
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_verilog $::env(FLAT_TOP_NETLIST)
  read_verilog $::env(FLAT_BLOCK_NETLIST)
  link_design $::env(FLAT_TOP)
  set blocks [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] { get_full_name $cell }]]
  if {![llength $blocks]} { error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)" }
  emit blocks {*}$blocks

  # Read the cluster's parasitics, then the block's for each copy
  read_spef $::env(FLAT_TOP_SPEF)
  foreach block $blocks { read_spef -path $block $::env(FLAT_BLOCK_SPEF) }

  # Sort the drivers without parasitics into those with and without loads, by the pin capacitance
  # that their flat net drives
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "no annotation count in: $text" }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "no partial annotation count in: $text" }
  set listed 0
  set unloaded {}
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "unannotated driver $name is no pin" }
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    set load 0.0
    if {$net ni {"" NULL}} { set load [get_property $net pin_capacitance] }
    set cell [get_cells -of_objects $pin]
    if {$load > 0} {
      lappend loaded $name
    } else {
      dict incr unloaded "[get_property $cell ref_name] [get_property $pin name]"
    }
  }
  if {$listed != $unannotated + $partial} { error "$listed drivers listed against $unannotated unannotated and $partial partial" }
  emit annotation $unannotated $partial [llength $loaded]
  foreach name $loaded { emit unannotated_loaded $name }
  dict for {kind drivers} $unloaded { emit unannotated_unloaded {*}$kind $drivers }

  # Read the mode's constraints behind the built tree
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # Derate the block's SRAM macros by 10% each way, as the block's own constraints do, since
  # they have a typical view only
  set memories [get_cells -hierarchical -quiet -filter "is_memory == 1" *]
  set masters [lsort -unique [lmap cell $memories { get_property $cell ref_name }]]
  foreach master $masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
  }
  emit memories [llength $memories] {*}$masters

  set clocks [all_clocks]
  if {[llength $clocks] != 1} { error "[llength $clocks] clocks, expected one" }
  emit period [ps [get_property $clocks period]]

  # Average each block's register clock arrivals, early and late, leaving out macros and clock
  # gates as the port budgets do
  foreach group [list {*}$blocks cluster] {
    set early_sum($group) 0.0
    set late_sum($group) 0.0
    set register_count($group) 0
  }
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clocks] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[ps $early] eq "none" || [ps $late] eq "none"} { error "no clock arrival at [get_full_name $pin]" }
    set group cluster
    foreach block $blocks { if {[inside [get_full_name $pin] $block/]} { set group $block } }
    set early_sum($group) [expr {$early_sum($group) + $early}]
    set late_sum($group) [expr {$late_sum($group) + $late}]
    incr register_count($group)
  }
  foreach group [list {*}$blocks cluster] {
    set count $register_count($group)
    if {!$count} { error "no registers in $group" }
    set means [list [ps [expr {$early_sum($group) / $count}]] [ps [expr {$late_sum($group) / $count}]]]
    if {$group eq "cluster"} {
      emit registers cluster $count {*}$means none none
    } else {
      set clock_pin [get_pins $group/clk]
      emit registers $group $count {*}$means \
        [ps [get_property $clock_pin arrival_min_rise]] [ps [get_property $clock_pin arrival_max_rise]]
    }
  }

  # Find the worst paths of the whole design
  emit worst all [ps [worst_slack -max]] [ps [worst_slack -min]]

  # Find the worst paths that start and end inside one copy of the block
  set registers [all_registers -cells]
  foreach block $blocks {
    set cells {}
    foreach cell $registers { if {[inside [get_full_name $cell] $block/]} { lappend cells $cell } }
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -from $cells -to $cells -path_delay $side -group_path_count 1]
      set worst none
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      lappend slacks [ps $worst]
    }
    emit worst $block {*}$slacks
  }

  # Record arrival and slack at every pin of every copy of the block and at every port
  foreach block $blocks {
    foreach pin [get_pins $block/*] {
      emit pin [get_full_name $pin] [get_property $pin direction] \
        [ps [arrival $pin max]] [ps [arrival $pin min]] \
        [ps [get_property $pin slack_max]] [ps [get_property $pin slack_min]]
    }
  }
  foreach port [get_ports *] {
    emit port [get_full_name $port] [get_property $port direction] \
      [ps [arrival $port max]] [ps [arrival $port min]] \
      [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]
  }

  emit seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
  emit end
  close $report
  file rename -force $::env(FLAT_REPORT).part $::env(FLAT_REPORT)
} error]} {
  puts "flat_timing: $error"
  exit 1
}
exit 0
