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
