# Doha-VPE pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# Keep the die edges global, since the flow sources this file inside a procedure
set ::die_x0 [expr {[$die xMin] / double($dbu)}]
set ::die_y0 [expr {[$die yMin] / double($dbu)}]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set centre [expr {($::die_x0 + $::die_x1) / 2}]

# Return the names of the ports that match a pattern, in bus order
proc ports_of {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name]} {
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        lappend names [list $base $index $name]
      } else {
        lappend names [list $name -1 $name]
      }
    }
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $names]] { lindex $entry 2 }]
}

# Spread pins evenly along one span of an edge
proc spread {names layer edge from to} {
  set count [llength $names]
  if {$count == 0} { return }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list $::die_x0 $along] }
      east { set location [list $::die_x1 $along] }
      south { set location [list $along $::die_y0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Span the inbound and outbound ports beside the bank row's ends, or where the floorplan
# generator puts them (PORT_SPAN, lower and upper end in um)
set span_bottom [expr {$core_y1 - 96}]
set span_top [expr {$core_y1 - 2}]
if {[info exists ::env(PORT_SPAN)]} {
  lassign $::env(PORT_SPAN) span_bottom span_top
}

# Put the inbound port on the west edge, beside the inbound logic
set inbound [concat [ports_of in_valid] [ports_of in_last] [ports_of in_ready] [ports_of in_data*]]
spread $inbound M4 west $span_bottom $span_top

# Put the outbound port on the east edge, beside the outbound FIFO
set outbound [concat [ports_of out_valid] [ports_of out_last] [ports_of out_ready] [ports_of out_data*]]
spread $outbound M4 east $span_bottom $span_top

# Put the clock at the south centre
place_pin -pin_name clk -layer M5 -location [list $centre $::die_y0] -force_to_die_boundary

# Put control, reset and scan enable on either side of the clock
set control_west [concat [ports_of rst_n] [ports_of scan_en] [ports_of cp_start] [ports_of cp_halt] [ports_of cp_busy] [ports_of cp_error]]
set control_east [concat [ports_of cp_event] [ports_of cp_event_code*]]
spread $control_west M5 south [expr {$centre - 7}] [expr {$centre - 0.5}]
spread $control_east M5 south [expr {$centre + 0.5}] [expr {$centre + 7}]

# Put the scan ports in chain order, west to east, each chain's input beside its output
set scan_pins {}
foreach input [ports_of scan_in*] output [ports_of scan_out*] {
  lappend scan_pins $input $output
}
set half [expr {[llength $scan_pins] / 2}]
spread [lrange $scan_pins 0 [expr {$half - 1}]] M5 south [expr {$centre - 27}] [expr {$centre - 8}]
spread [lrange $scan_pins $half end] M5 south [expr {$centre + 8}] [expr {$centre + 27}]

# Fail on any port left without a place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    error "pins: [$term getName] has no place"
  }
}
