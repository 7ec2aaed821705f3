# Doha-VPE power grid trims

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc inside {box region} {
  lassign $region x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}

# Return whether a grid shape belongs to an M5 to M8 via stack: a via up to M6, M7 or M8, or a
# pad on M6 or M7, which carry nothing else of the grid
proc in_stack {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [expr {[[$via getTopLayer] getName] in {M6 M7 M8}}]
  }
  expr {[[$box getTechLayer] getName] in {M6 M7}}
}

# Find the upper half of each bank macro but its top 10 um, where its write data pins sit, and
# the lane band between the bank row and the south macros
set macro_tops {}
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macro_tops [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMax] [expr {[$box yMax] - 10 * $dbu}]]
    set band_top [expr {min($band_top, [$box yMin])}]
  } elseif {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}

# Return the M8 strap rows of each net whose centre lies inside a region, every other row of
# each net, VDD and VSS in turn
proc alternate_rows {block region} {
  lassign $region x0 y0 x1 y1
  set picked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set rows {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$y > $y0 && $y < $y1} { lappend rows [list [$box yMin] [$box yMax]] }
        }
      }
    }
    set index [expr {[$net getSigType] eq "POWER" ? 1 : 0}]
    foreach row [lsort -unique -integer -index 0 $rows] {
      if {$index % 2 == 0} {
        lappend picked [list $x0 [lindex $row 0] $x1 [lindex $row 1]]
      }
      incr index
    }
  }
  return $picked
}

# Find the M8 strap rows over the bus rows, the lane band's middle half where the lanes of the
# two halves exchange their T and A values, and pick every other row of each net
set width [expr {[$core xMax] - [$core xMin]}]
set bus_rows [list [expr {[$core xMin] + $width / 4}] $band_bottom [expr {[$core xMax] - $width / 4}] $band_top]
set bus_regions [alternate_rows $block $bus_rows]
set dropped [llength $bus_regions]

# Over the bank macros' upper halves, take every stack off, or with PDN_MACRO_STACKS set to
# alternate only those of every other M8 row of each net
set regions {}
foreach macro_top $macro_tops {
  if {[info exists ::env(PDN_MACRO_STACKS)] && $::env(PDN_MACRO_STACKS) eq "alternate"} {
    lappend regions {*}[alternate_rows $block $macro_top]
  } else {
    lappend regions $macro_top
  }
}
lappend regions {*}$bus_regions

# Take the M5 to M8 via stacks off the bank macros' upper halves and off those rows (review
# finding R9). Over a macro M6 is the only free east-west layer, and the write data and address
# nets cross the middle macros there; in the lane band the stacks under one M8 row took the
# same M6 tracks all along the bus rows. Each macro keeps its stacks over its lower half and
# its top 10 um, which feed the upper half from both ends, and the bus rows keep a stack row
# every 20 um for each net.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_stack $box]} continue
      foreach region $regions {
        if {[inside $box $region]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn_post: removed $removed via and pad shapes over the bank macros and under $dropped M8 rows"
