# Doha-VPE quad cluster clock balance report

# Return a pin's rising clock arrival in ps at one corner, midway between early and late
proc clock_arrival_ps {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "quad_clock_report: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2.0}
}

# The PE's internal registers' mean clock arrival after its clock pin, by corner, from its own run
set insertion [dict create {*}$::env(PE_INSERTION_PS)]
set status PASS
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  if {![dict exists $insertion $corner]} { error "quad_clock_report: no PE insertion delay for $corner" }
  set pe_arrivals {}
  for {set k 0} {$k < 4} {incr k} {
    set at [clock_arrival_ps [get_pins u_pe$k/clk] $corner]
    lappend pe_arrivals $at
    set pe_at($k) $at
  }
  set skew [expr {[tcl::mathfunc::max {*}$pe_arrivals] - [tcl::mathfunc::min {*}$pe_arrivals]}]
  puts [format "quad_clock: %s PE clock pins %s ps, skew %.1f ps" $corner [join [lmap a $pe_arrivals {format %.1f $a}] " "] $skew]
  # Each flop against its own PE's registers: the PE above it, by x
  set origin [lindex [[[[ord::get_db_block] findInst u_pe0] getBBox] xMin] 0]
  set pitch [expr {[[[[ord::get_db_block] findInst u_pe1] getBBox] xMin] - $origin}]
  set worst 0.0
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set x [lindex [$inst getLocation] 0]
    set k [expr {max(0, min(3, int(floor(($x - $origin) / double($pitch)))))}]
    set target [expr {$pe_at($k) + [dict get $insertion $corner]}]
    set offset [expr {[clock_arrival_ps $pin $corner] - $target}]
    set sum [expr {$sum + $offset}]
    incr count
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  puts [format "quad_clock: %s cluster flops against their PE's registers: mean %+.1f ps, worst %+.1f ps over %d flops" \
    $corner [expr {$sum / $count}] $worst $count]
}
