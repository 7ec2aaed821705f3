# Doha-VPE quad cluster power grid over the PEs

# Run each M9 strap on up the die, over the gaps and over each PE's strap of its net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
set m9 [[ord::get_db_tech] findLayer M9]
# Find the PEs' M9 obstructions, beyond their outer straps; a strap that would come closer to one
# than a wide strap's spacing stops at the strip, since it would lie over the PE's margin
set spacing [expr {round(1.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] origin_x origin_y
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] ne $m9} continue
    lappend blocked [list [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]
  }
}
proc near_obstruction {x0 x1 blocked spacing} {
  foreach span $blocked {
    lassign $span b0 b1
    if {$x1 + $spacing > $b0 && $x0 - $spacing < $b1} { return 1 }
  }
  return 0
}
set extended 0
set stopped 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    set boxes {}
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      if {[$box yMax] < $die_top} {
        lappend boxes [list [$box xMin] [$box yMax] [$box xMax]]
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1
      if {[near_obstruction $x0 $x1 $blocked $spacing]} {
        incr stopped
        continue
      }
      odb::dbSBox_create $wire $m9 $x0 $y0 $x1 $die_top STRIPE
      incr extended
    }
  }
}
puts "pdn_quad: ran $extended M9 straps up to the die's top edge; $stopped beside a PE's edge stop at the strip"

# Check that over every PE each M9 supply pin of the PE lies under a strap of its own net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    set covered 0
    set pins 0
    foreach geometry [$term getGeometries] {
      lassign $geometry layer geometry
      if {$layer ne $m9} continue
      incr pins
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} continue
          if {[$box xMin] == [$geometry xMin] && [$box xMax] == [$geometry xMax] &&
              [$box yMin] <= [$geometry yMin] && [$box yMax] >= [$geometry yMax]} {
            incr covered
            break
          }
        }
      }
    }
    if {$pins == 0 || $covered != $pins} {
      error "pdn_quad: [$inst getName]/[$mterm getName]: $covered of $pins M9 pin shapes lie under a strap of [$net getName]"
    }
    puts "pdn_quad: [$inst getName]/[$mterm getName]: all $pins M9 pin shapes under straps of [$net getName]"
  }
}
