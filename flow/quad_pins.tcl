# Doha-VPE quad cluster pin placement

# Place every port where the floorplan generator put it: level with the end PEs' pins on the
# west and east edges, and under each PE's own pins on the south edge
source $::env(FLOORPLAN_DIR)/pin_places.tcl
set block [ord::get_db_block]
foreach place $pin_places {
  lassign $place name layer x y
  if {[$block findBTerm $name] eq "NULL"} {
    error "quad_pins: $name is no port of the cluster"
  }
  # Size each pin as the PE's own: 84 nm deep, 24 nm wide, on M4 across the side edges and M5 across the south edge
  if {$layer eq "M4"} {
    set size {0.084 0.024}
  } else {
    set size {0.024 0.084}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Fail on any port left without a place
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[llength [$term getBPins]] == 0} {
    error "quad_pins: [$term getName] has no place"
  }
}
puts "quad_pins: placed [llength $pin_places] pins"
