# Doha-VPE placed design checks

set platform $::env(FLOW_HOME)/platforms/asap7
set corner_libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_*.lib*]
foreach lib $corner_libs {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# Read the views of any hardened block that the design places
if {[info exists ::env(CHECK_LIBS)]} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set faults 0

# Count endpoints that no constraint reaches
estimate_parasitics -placement
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}

# Leave out the spare flops, whose clock pins sit on their cluster's tie net until a change
# after masks uses them; any other unclocked register still counts
set prefix $::env(SPARE_PREFIX)
set kept {}
set spares 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [string match "${prefix}*" $name]} {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$net ne "NULL" && [string match "${prefix}*_tie" [$net getName]]} {
      incr spares
      continue
    }
  }
  lappend kept $line
}
set setup_report [join $kept "\n"]
if {$spares > 0 && ![regexp {\n\s+\S+/CLK} "\n$setup_report"]} {
  regsub {Warning: There are \d+ unclocked register/latch pins\.\n?} $setup_report "" setup_report
}
if {$spares > 0} {
  puts "check_placed: $spares spare flops with their clock on a tie net left out"
}
puts $setup_report
if {[string trim $setup_report] ne ""} {
  puts "check_placed: the constraints leave gaps"
  incr faults
}

# Hold every macro inside the core, fixed, on the grid, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check_placed: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_placed: macro [$inst getName] leaves the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_placed: macro [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
  lappend macros $inst
}
puts "check_placed: [llength $macros] macros"

# Hold every supply pin on its net, and each supply net to the grid's checks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "check_placed: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr faults
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "check_placed: $net_name grid: $message"
    incr faults
  }
}

# Check that the placement is legal
if {[catch {check_placement -verbose} message]} {
  puts "check_placed: placement: $message"
  incr faults
}

# Report timing at the slow corner, ideal clocks, placement parasitics
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -format full -fields {fanout capacitance}
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

if {$faults > 0} {
  puts "check_placed: $faults faults"
  exit 1
}
puts "check_placed: clean"
