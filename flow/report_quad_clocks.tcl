# Quad cluster clock arrivals

# Read one corner's views, the final database, the functional constraints and the parasitics
foreach lib $::env(QUAD_LIBS) {
  read_liberty $lib
}
read_db $::env(QUAD_DB)
read_sdc $::env(QUAD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(QUAD_SPEF)
set block [ord::get_db_block]
puts "quad_clocks: corner $::env(QUAD_CORNER)"
puts "quad_clocks: parasitics $::env(QUAD_SPEF_SOURCE) $::env(QUAD_SPEF)"

# Refuse any unit but ps, since every figure below is printed in ps
if {[sta::unit_scale time] != 1e-12} {
  puts "quad_clocks: error: the timer's time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}

# Count the drivers that the parasitics leave out
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "quad_clocks: error: no count of unannotated drivers in the timer's report"
  exit 1
}
puts "quad_clocks: unannotated $unannotated partial $partial"

# Find the four PEs
set pes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "doha_vpe_compact"} {
    lappend pes [$inst getName]
  }
}
set pes [lsort $pes]
if {$pes ne {u_pe0 u_pe1 u_pe2 u_pe3}} {
  puts "quad_clocks: error: the PE instances are {$pes}, not u_pe0 to u_pe3"
  exit 1
}

# Delay one PE's clock pin on request, to see the judge fail
if {[info exists ::env(QUAD_CLOCK_LATE)] && $::env(QUAD_CLOCK_LATE) ne ""} {
  lassign $::env(QUAD_CLOCK_LATE) late_pe late_ps
  set pin [get_pins $late_pe/clk]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $pin $late_ps
  puts "quad_clocks: the wire to $late_pe/clk is set to $late_ps ps before derating, on request"
}

# Follow a clock pin's net up through buffers to the net of a PE clock pin
proc branch_pe {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach term [$net getITerms] {
      if {[[[$term getInst] getMaster] isBlock] && [[$term getMTerm] getName] eq "clk"} {
        return [[$term getInst] getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inputs {}
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return none
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

# Name the PE whose span in x is nearest to an instance's centre
proc pe_above {inst pes} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set best ""
  foreach pe $pes {
    set span [[[ord::get_db_block] findInst $pe] getBBox]
    set distance [expr {max(0, [$span xMin] - $x, $x - [$span xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $pe
      set best_distance $distance
    }
  }
  return $best
}

# Report each rising clock arrival, early and late
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    puts "quad_clocks: error: no rising clock arrival at [get_full_name $pin]"
    exit 1
  }
  format "%.3f %.3f" $early $late
}

foreach pe $pes {
  puts "pin $pe [arrivals [get_pins $pe/clk]]"
}
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "doha_vpe_compact"} continue
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "quad_clocks: error: the database has no instance $name"
    exit 1
  }
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  puts "flop $name [branch_pe $term] [pe_above $inst $pes] [arrivals $pin]"
  incr count
}
puts "quad_clocks: $count cluster flops"
puts "quad_clocks: done"
