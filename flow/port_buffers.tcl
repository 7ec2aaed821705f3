# Doha-VPE port buffers

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Return whether an instance is a plain buffer
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Put a new buffer between a port's net and the logic, at the pin, clamped into the core
proc add_port_buffer {bterm} {
  upvar block block buffer_master buffer_master core core
  set port_net [$bterm getNet]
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
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Give every signal port one buffer of its own, and keep repair off the net between them
set added 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set iterms [$port_net getITerms]
  set alone [expr {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]}]
  if {[llength $iterms] > 0 && !$alone} {
    add_port_buffer $bterm
    incr added
  }
  $port_net setDoNotTouch 1
}

# Tie the new buffers to the supplies
global_connect
puts "port_buffers: added $added port buffers"
