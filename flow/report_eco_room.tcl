# Doha-VPE room kept for the late change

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

# Time the write-back paths against the period, without the flow's tighter bound on them
unset_path_exceptions -to [get_cells {u_vec.wb_data*}]

set period 1250.0
set limit 0.60
set failures 0

# Time the write-back stage: the paths into and out of the WB registers
set wb_regs [get_cells -quiet {u_vec.wb_data*}]
if {[llength $wb_regs] == 0} {
  puts "FAIL eco_room: no write-back registers u_vec.wb_data*"
  exit 1
}
foreach {name path_args} [list into [list -to [get_pins -of_objects $wb_regs -filter "direction == input"]] \
                               out_of [list -from $wb_regs]] {
  set paths [find_timing_paths -path_delay max {*}$path_args -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL eco_room: no timing path $name the write-back registers"
    incr failures
    continue
  }
  set slack [expr {[sta::time_sta_ui [[lindex $paths 0] slack]]}]
  set used [expr {($period - $slack) / $period}]
  puts [format "write-back %s: worst slack %.1f ps, %.1f%% of the period" $name $slack [expr {100 * $used}]]
  puts [format "FIGURE wb_%s_pct %.1f" $name [expr {100 * $used}]]
  # Hold only the paths into the registers to the limit, since the late change adds its logic there
  if {$name eq "into" && $used > $limit} {
    puts "FAIL eco_room: the write-back paths into the registers use over 60% of the period"
    incr failures
  }
}

# Measure cell density in each bank channel: the gap between two facing bank macros
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set dbu [$block getDbUnitsPerMicron]
set worst 0.0
for {set index 0} {$index + 1 < [llength $banks]} {incr index} {
  lassign [lindex $banks $index] west_x0 west_x1 west_y0 west_y1
  lassign [lindex $banks [expr {$index + 1}]] east_x0 east_x1 east_y0 east_y1
  if {$east_x0 - $west_x1 < 5 * $dbu} continue
  set x0 $west_x1
  set x1 $east_x0
  set y0 [expr {max($west_y0, $east_y0)}]
  set y1 [expr {min($west_y1, $east_y1)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + double($width) * $height}]
    }
  }
  set density [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
  puts [format "bank channel %.2f to %.2f um: cell density %.1f%%" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {100 * $density}]]
  set worst [expr {max($worst, $density)}]
}
puts [format "FIGURE channel_density_pct %.1f" [expr {100 * $worst}]]
if {$worst == 0.0} {
  puts "FAIL eco_room: no bank channel found"
  incr failures
} elseif {$worst > $limit} {
  puts "FAIL eco_room: a bank channel is over 60% full"
  incr failures
}

if {$failures == 0} {
  puts "PASS eco_room: write-back paths and bank channels keep the room for the late change"
}
exit [expr {$failures > 0}]
