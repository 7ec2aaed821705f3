# Doha-VPE macro placement

source $::env(MACRO_PLACES)
set block [ord::get_db_block]

# Find every macro by its master, and place it as the floorplan generator planned
set planned [dict create]
foreach entry $macro_places {
  lassign $entry name x y orient
  dict set planned $name [list $x $y $orient]
}
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![dict exists $planned $name]} {
    error "macros: [$inst getName] ([[$inst getMaster] getName]) has no planned place"
  }
  lassign [dict get $planned $name] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict unset planned $name
  incr placed
}
if {[dict size $planned] > 0} {
  error "macros: planned places match no macro: [dict keys $planned]"
}
puts "macros: placed $placed macros"

# Keep global placement out of the head of each pin channel between bank macros. Logic packed
# there sends the write data and address nets across the middle macros at the pins' height, on
# M6 alone, while the same layer over the macros' lower halves stays almost empty. The blockage
# is soft, so that the taps and end caps in the channel stay legal and repair may still use it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list $inst [[$inst getBBox] xMin]
}]]
set channels 0
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
  set west [[lindex $left 0] getBBox]
  set east [[lindex $right 0] getBBox]
  set width [expr {([$east xMin] - [$west xMax]) / double($dbu)}]
  if {$width < 10 || $width > 20} continue
  set top [$west yMax]
  set blockage [odb::dbBlockage_create $block [$west xMax] [expr {$top - 25 * $dbu}] [$east xMin] $top]
  $blockage setSoft
  incr channels
}
puts "macros: kept global placement out of the heads of $channels bank channels"
