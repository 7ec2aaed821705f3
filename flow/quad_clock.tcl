# Doha-VPE quad cluster clock tree

# An H-tree in the strip: a root buffer at the centre drives a branch buffer in the middle of each
# pair of PEs, and each of those a leaf buffer under each PE's clock pin. The PE clock pin is a
# sink whose registers are clocked the PE's insertion delay later, so each PE's leaf also feeds
# a chain of delay buffers, and the chain's end clocks the cluster's flops under that PE, which
# the tree builder then buffers alone (CTS_ARGS -clk_nets). The chain's length sets the balance.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pes 4
set delay_buffers $::env(CLOCK_DELAY_BUFFERS)
# Keep what the procedures below share global, since the flow sources this file inside a procedure
set ::quad_block $block
set ::quad_row_height [expr {round(0.27 * $dbu)}]
set ::quad_strip_bottom [[$block getCoreArea] yMin]

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} { error "quad_clock: no cell $name" }
  return $cell
}

# Make a buffer at a place in the strip, driving a new clock net
proc clock_buffer {name cell input x row} {
  set inst [odb::dbInst_create $::quad_block [master $cell] $name]
  set net [odb::dbNet_create $::quad_block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x - $width / 2)}] [expr {$::quad_strip_bottom + $row * $::quad_row_height}]
  $inst setPlacementStatus PLACED
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set clock_x [expr {([[[$block findBTerm clk] getBBox] xMin] + [[[$block findBTerm clk] getBBox] xMax]) / 2}]

# Find each PE's clock pin, and the cluster's flops under each PE
set origin [[[$block findInst u_pe0] getBBox] xMin]
set pitch [expr {[[[$block findInst u_pe1] getBBox] xMin] - $origin}]
for {set k 0} {$k < $pes} {incr k} {
  set pin($k) [[$block findInst "u_pe$k"] findITerm clk]
  set box [$pin($k) getBBox]
  set pin_x($k) [expr {([$box xMin] + [$box xMax]) / 2}]
  set flops($k) {}
}
foreach term [$clock_net getITerms] {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} continue
  set x [lindex [$inst getLocation] 0]
  set k [expr {max(0, min($pes - 1, int(floor(($x - $origin) / double($pitch)))))}]
  lappend flops($k) $term
}

# Take every sink off the port's net
foreach term [$clock_net getITerms] { $term disconnect }

# Root, branches and leaves, each centred on the pins below it
set root [clock_buffer clk_root BUFx16f_ASAP7_75t_L $clock_net $clock_x 12]
for {set pair 0} {$pair < 2} {incr pair} {
  set a [expr {2 * $pair}]
  set b [expr {2 * $pair + 1}]
  set branch($pair) [clock_buffer "clk_branch_$pair" BUFx12f_ASAP7_75t_L $root [expr {($pin_x($a) + $pin_x($b)) / 2}] 12]
}
for {set k 0} {$k < $pes} {incr k} {
  set leaf [clock_buffer "clk_leaf_$k" BUFx8_ASAP7_75t_L $branch([expr {$k / 2}]) $pin_x($k) 12]
  $pin($k) connect $leaf
  # Delay the cluster's flops by about the PE's insertion delay, in buffers of the PE tree's kind
  set net $leaf
  for {set i 0} {$i < $delay_buffers} {incr i} {
    set x [expr {$pin_x($k) + round((($i % 10) - 4.5) * 1.0 * $dbu)}]
    set net [clock_buffer "clk_delay_${k}_$i" BUFx2_ASAP7_75t_L $net $x [expr {14 + $i / 10}]]
  }
  # Name the chain's last net for the tree builder
  $net rename "clk_flops_$k"
  foreach term $flops($k) { $term connect $net }
  puts "quad_clock: u_pe$k clock pin at [expr {$pin_x($k) / double($dbu)}] um, [llength $flops($k)] flops behind $delay_buffers delay buffers"
}
# Route the trunk, branches and leaves at twice the width and spacing, which halves their
# resistance, so that the four PE clock pins keep the balance that the tree has on paper
create_ndr -name QUAD_TREE -width {M2:M7 *2} -spacing {M2:M7 *2}
assign_ndr -ndr QUAD_TREE -net [$root getName]
for {set pair 0} {$pair < 2} {incr pair} { assign_ndr -ndr QUAD_TREE -net [$branch($pair) getName] }
for {set k 0} {$k < $pes} {incr k} { assign_ndr -ndr QUAD_TREE -net "clk_leaf_${k}_out" }
global_connect
