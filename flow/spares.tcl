# Doha-VPE spare cells

source $::env(DESIGN_HOME)/flow/pdn_post.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set prefix $::env(SPARE_PREFIX)
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set channel_limit [expr {round(20 * $dbu)}]
set strap_clearance [expr {round(1 * $dbu)}]

# Cluster contents, each kind with its count
set kinds {
  INVx1 2 INVx2 1 BUFx2 2 NAND2x1 1 NAND2x2 1 NOR2x1 1 NOR2x2 1 AND2x2 2 OR2x2 2
  AOI22x1 1 OAI22x1 1 XOR2x1 1 XOR2x2 1 SDFHx1 2
}
set masters {}
foreach {kind count} $kinds {
  set master [$db findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "spares: no master for $kind" }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters [list $kind $index $master]
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Macro boxes with their row halo, and the channels between facing macros
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  lappend blocked [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set halo_boxes $blocked
set channel_boxes {}
set channels 0
foreach west $macros {
  foreach east $macros {
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    set low [expr {max($wy0, $ey0)}]
    set high [expr {min($wy1, $ey1)}]
    if {$ex0 > $wx1 && $ex0 - $wx1 < $channel_limit && $high > $low} {
      lappend blocked [list $wx1 $low $ex0 $high]
      lappend channel_boxes [list $wx1 $low $ex0 $high]
      incr channels
    }
  }
}

# Bus rows: the lane band's middle half, between the bank row and the south macros
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } elseif {[$box yMin] == [$core yMin]} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}
set width [expr {[$core xMax] - [$core xMin]}]
set bus_x0 [expr {[$core xMin] + $width / 4}]
set bus_x1 [expr {[$core xMax] - $width / 4}]

# Keep clear of the M8 straps that carry via stacks across the bus rows
set stacked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getTopLayer] getName] ne "M8"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $bus_x0 || $x > $bus_x1 || $y < $band_bottom || $y > $band_top} continue
      dict set stacked [list [$box yMin] [$box yMax]] 1
    }
  }
}
set dropping $blocked
set strap_boxes {}
foreach strap [dict keys $stacked] {
  lassign $strap y0 y1
  lappend blocked [list $bus_x0 [expr {$y0 - $strap_clearance}] $bus_x1 [expr {$y1 + $strap_clearance}]]
  lappend strap_boxes [list $bus_x0 [expr {$y0 - $strap_clearance}] $bus_x1 [expr {$y1 + $strap_clearance}]]
}
puts "spares: $channels macro channels, [dict size $stacked] stacked M8 straps across the bus rows"

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Rows by their lower edge, and the placed cells in each (taps and end caps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Return whether a row segment is free of cells and blockages and lies on one row
proc segment_free {bottom x0 x1} {
  upvar rows rows taken taken blocked blocked
  if {![dict exists $rows $bottom]} { return "" }
  foreach row [dict get $rows $bottom] {
    lassign $row rx0 rx1 orient site top
    if {$x0 < $rx0 || $x1 > $rx1} continue
    if {[dict exists $taken $bottom]} {
      foreach span [dict get $taken $bottom] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return "" }
      }
    }
    foreach box $blocked {
      if {[overlaps [list $x0 $bottom $x1 $top] $box]} { return "" }
    }
    return [list $rx0 $orient $site $top]
  }
  return ""
}

# Split the cluster over two rows of about equal length
set lower {}
set upper {}
set lower_width 0
set upper_width 0
foreach entry $masters {
  set cell_width [[lindex $entry 2] getWidth]
  if {$lower_width <= $upper_width} {
    lappend lower $entry
    incr lower_width $cell_width
  } else {
    lappend upper $entry
    incr upper_width $cell_width
  }
}
lappend upper [list TIELOx1 0 $tie_master]
incr upper_width [$tie_master getWidth]
set span [expr {max($lower_width, $upper_width)}]

# Find the free row pair nearest a grid point, stepping outwards by sites and rows
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set origin [$core xMin]
proc find_place {x y} {
  upvar row_bottoms row_bottoms rows rows taken taken blocked blocked span span site site origin origin
  set candidates {}
  for {set index 0} {$index < [llength $row_bottoms] - 1} {incr index} {
    set bottom [lindex $row_bottoms $index]
    set next [lindex $row_bottoms [expr {$index + 1}]]
    lappend candidates [list [expr {abs($next - $y)}] $bottom $next]
  }
  set candidates [lsort -integer -index 0 $candidates]
  foreach candidate [lrange $candidates 0 40] {
    lassign $candidate gap bottom next
    for {set step 0} {$step < 200} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$x - $span / 2 + $sign * $step * $site}]
        set x0 [expr {$origin + ($x0 - $origin) / $site * $site}]
        set x1 [expr {$x0 + $span}]
        set first [segment_free $bottom $x0 $x1]
        set second [segment_free $next $x0 $x1]
        if {$first ne "" && $second ne ""} {
          return [list $x0 $bottom $next [lindex $first 1] [lindex $second 1]]
        }
      }
    }
  }
  return ""
}

# Lay out the grid, every other row shifted by half a column
set clusters {}
set dropped 0
set row_index 0
set offset_x [expr {$pitch_x / 4}]
set offset_y [expr {$pitch_y / 2}]
if {[info exists ::env(SPARE_GRID_OFFSET)]} {
  lassign $::env(SPARE_GRID_OFFSET) offset_x offset_y
  set offset_x [expr {round($offset_x * $dbu)}]
  set offset_y [expr {round($offset_y * $dbu)}]
}
for {set y [expr {[$core yMin] + $offset_y}]} {$y < [$core yMax]} {incr y $pitch_y} {
  set shift [expr {($row_index % 2) * $pitch_x / 2}]
  for {set x [expr {[$core xMin] + $offset_x + $shift}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set skip 0
    foreach box $dropping {
      if {[inside $x $y $box]} { set skip 1; break }
    }
    if {$skip} { incr dropped; continue }
    lappend clusters [list $x $y]
  }
  incr row_index
}

# Lay one cluster's cells on the row pair found for it
proc lay_cluster {} {
  uplevel 1 {
    set cluster [format "%s%02d" $prefix $number]
    set tie [odb::dbInst_create $block $tie_master "${cluster}_tielo"]
    set tie_net [odb::dbNet_create $block "${cluster}_tie"]
    [$tie findITerm L] connect $tie_net
    foreach {members row orient} [list $lower $bottom $lower_orient $upper $next $upper_orient] {
      set left $x0
      foreach entry $members {
        lassign $entry kind index master
        if {$kind eq "TIELOx1"} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create $block $master "${cluster}_[string tolower $kind]_$index"]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
          }
          dict incr counts $kind
        }
        $inst setOrient $orient
        $inst setLocation $left $row
        $inst setPlacementStatus FIRM
        if {$kind ne "SDFHx1"} { $inst setDoNotTouch 1 }
        dict lappend taken $row [list $left [expr {$left + [$master getWidth]}]]
        incr left [$master getWidth]
      }
    }
    $tie_net setDoNotTouch 1
    dict incr counts TIELOx1
    puts [format "spares: %s at (%.3f, %.3f)" $cluster [expr {double($x0) / $dbu}] [expr {double($bottom) / $dbu}]]
    incr number
  }
}

# Place each cluster, fixed, and tie every input to its tie cell
set number 0
set placed 0
set counts {}
set channel_clusters 0
foreach point $clusters {
  lassign $point x y
  set place [find_place $x $y]
  if {$place eq ""} {
    puts "spares: no room near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    continue
  }
  lassign $place x0 bottom next lower_orient upper_orient
  lay_cluster
}

# Lay a small cluster about every SPARE_CHANNEL_PITCH um along each macro pin channel, placed
# before the cells, since the grid leaves the channels out and their address and write data
# flops would otherwise lie far from any spare
if {[info exists ::env(SPARE_CHANNEL_PITCH)]} {
  set channel_pitch [expr {$::env(SPARE_CHANNEL_PITCH) * $dbu}]
  set lower {}
  set upper {}
  set lower_width 0
  set upper_width 0
  foreach kind {INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI22x1 XOR2x1 SDFHx1} {
    set master [$db findMaster ${kind}_ASAP7_75t_R]
    if {$lower_width <= $upper_width} {
      lappend lower [list $kind 0 $master]
      incr lower_width [$master getWidth]
    } else {
      lappend upper [list $kind 0 $master]
      incr upper_width [$master getWidth]
    }
  }
  lappend upper [list TIELOx1 0 $tie_master]
  incr upper_width [$tie_master getWidth]
  set span [expr {max($lower_width, $upper_width)}]
  set blocked [concat $halo_boxes $strap_boxes]
  foreach channel $channel_boxes {
    lassign $channel cx0 cy0 cx1 cy1
    set slots [expr {max(1, int(ceil(double($cy1 - $cy0) / $channel_pitch)))}]
    set slot_height [expr {($cy1 - $cy0) / double($slots)}]
    for {set slot 0} {$slot < $slots} {incr slot} {
      set x [expr {($cx0 + $cx1) / 2}]
      set y [expr {round($cy0 + ($slot + 0.5) * $slot_height)}]
      set place [find_place $x $y]
      if {$place eq "" || [lindex $place 0] < $cx0 || [lindex $place 0] + $span > $cx1} {
        error "spares: no room in the channel near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
      }
      lassign $place x0 bottom next lower_orient upper_orient
      lay_cluster
      incr channel_clusters
    }
  }
  puts "spares: $channel_clusters small clusters in [llength $channel_boxes] macro channels"
}

# Add small clusters where the row area is still farther than SPARE_FILL_DISTANCE um from every
# cluster, farthest point first, since the grid thins out beside the macros and at the core's ends
if {[info exists ::env(SPARE_FILL_DISTANCE)]} {
  set limit [expr {$::env(SPARE_FILL_DISTANCE) * $dbu}]
  set sample [expr {2 * $dbu}]
  set row_height [expr {[lindex [lindex [dict get $rows [lindex $row_bottoms 0]] 0] 4] - [lindex $row_bottoms 0]}]
  set points {}
  for {set y [expr {[$core yMin] + $sample / 2}]} {$y < [$core yMax]} {incr y $sample} {
    for {set x [expr {[$core xMin] + $sample / 2}]} {$x < [$core xMax]} {incr x $sample} {
      set skip 0
      foreach box $halo_boxes {
        if {[inside $x $y $box]} { set skip 1; break }
      }
      if {!$skip} { lappend points [list $x $y] }
    }
  }
  set centres {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}*_tielo" [$inst getName]]} {
      set cluster [string range [$inst getName] 0 end-6]
      dict set centres $cluster {}
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "${prefix}*" $name]} continue
    regexp "^(${prefix}\\d+)_" $name -> cluster
    set box [$inst getBBox]
    dict lappend centres $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set centre_points {}
  dict for {cluster boxes} $centres {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    lappend centre_points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set fill_clusters 0
  while {1} {
    set worst -1
    set worst_point {}
    foreach point $points {
      lassign $point x y
      set nearest ""
      foreach centre $centre_points {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point $point
      }
    }
    if {$worst <= $limit} break
    lassign $worst_point x y
    set place [find_place $x $y]
    if {$place eq ""} {
      error "spares: no room near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) for a cluster"
    }
    lassign $place x0 bottom next lower_orient upper_orient
    lay_cluster
    lappend centre_points [list [expr {$x0 + $span / 2}] $next]
    incr fill_clusters
    if {$fill_clusters > 40} {
      error "spares: coverage of [expr {$limit / $dbu}] um not reached with $fill_clusters small clusters"
    }
  }
  puts "spares: $fill_clusters small clusters where the row area was farther than [expr {$limit / $dbu}] um from a cluster"
}

# Connect supplies, then report the count by kind
global_connect
set total 0
dict for {kind count} $counts {
  puts "spares: $count $kind"
  incr total $count
}
puts "spares: $number clusters, $total cells, $dropped grid points dropped in macros and channels"
set range {50 75}
if {[info exists ::env(SPARE_CLUSTERS)]} { set range $::env(SPARE_CLUSTERS) }
lassign $range fewest most
if {$number < $fewest || $number > $most} {
  error "spares: $number clusters, outside $fewest to $most"
}
