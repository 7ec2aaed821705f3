# Doha-VPE clock tree structure

read_db $::env(DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Walk the tree from the clock port through buffers, inverters and gates
proc walk {net depth path} {
  global tree_rows sink_count level_max dbu
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
      set out ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set out [$other getNet]
        }
      }
      if {$out eq ""} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {[$box xMin] / double($dbu)}]
      set y [expr {[$box yMin] / double($dbu)}]
      lappend tree_rows [list $depth [$inst getName] $master $x $y]
      walk $out [expr {$depth + 1}] [concat $path [list [$inst getName]]]
    } else {
      incr sink_count($depth)
      if {![info exists level_max] || $depth > $level_max} {
        set level_max $depth
      }
    }
  }
}

set tree_rows {}
walk [$block findNet clk] 1 {}

# Count tree cells by level and master
set masters {}
foreach row $tree_rows {
  lassign $row depth name master x y
  dict incr masters "$depth $master"
}
foreach key [lsort -dictionary [dict keys $masters]] {
  puts [format "level %-3s %-22s %5d" {*}$key [dict get $masters $key]]
}
foreach depth [lsort -integer [array names sink_count]] {
  puts [format "sinks at level %d: %d" $depth $sink_count($depth)]
}

# Place the root gates against the clock pin
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [lindex [$clock_pin getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
puts [format "clock pin at (%.1f, %.1f)" $pin_x $pin_y]
foreach row $tree_rows {
  lassign $row depth name master x y
  if {[string match ICG* $master]} {
    puts [format "root gate %-40s level %d at (%.1f, %.1f), %.1f um from the pin" $name $depth $x $y \
      [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  }
}

# Expand the clock paths to the sinks named in TRACE_PINS
report_clock_skew -digits 1
foreach pin [expr {[info exists ::env(TRACE_PINS)] ? $::env(TRACE_PINS) : {}}] {
  report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1 -fields {fanout cap slew}
}
