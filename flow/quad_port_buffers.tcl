# Doha-VPE quad cluster port buffers

# Give every control, reset and scan port a buffer of its own in the strip. The streaming ports
# stay bare wires from pin to PE: each PE buffers those pins itself, inside its own layout, and
# a cell here would add to the arrival that the PE's own budget allows
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set strip_top [expr {round($::env(STRIP_TOP) * [$block getDbUnitsPerMicron])}]

proc meets_pe_stream {net} {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match in_* $pin] || [string match out_* $pin]} {
      return 1
    }
  }
  return 0
}

set added 0
set bare 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  if {[meets_pe_stream $port_net]} {
    incr bare
    continue
  }
  # Put the buffer between the port's net and the logic, at the pin, inside the strip
  set name [string map {[ _ ] _} [$bterm getName]]
  set inner_net [odb::dbNet_create $block "${name}_port"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), $strip_top - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  incr added
}
global_connect
puts "quad_port_buffers: added $added port buffers; $bare streaming ports stay bare wires to their PE"
