# Doha-VPE quad cluster scan stitching

# Each chain runs scan_in[c], PE 0 to PE 3, then the cluster's flops of that chain, scan_out[c].
# The PEs' scan inputs stay as the RTL wires them, and only the scan outputs are rewired. Each
# chain takes as many of the cluster's flops as SCAN_TAIL_FLOPS gives it, so that the chains
# come out nearly equal, filled from the east, where the tails start at PE 3's scan outputs.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set pes 4

proc centre_x {box} {
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Find each link's net and its sink: PE k's scan_in pin, or the scan_out port after the last PE
for {set k 0} {$k <= $pes} {incr k} {
  for {set c 0} {$c < $chains} {incr c} {
    if {$k < $pes} {
      set inst [$block findInst "u_pe$k"]
      if {$inst eq "NULL"} { error "quad_scan: no instance u_pe$k" }
      set sink [$inst findITerm "scan_in\[$c\]"]
      set net [$sink getNet]
      set x [centre_x [$inst getBBox]]
      set pin_x [centre_x [$sink getBBox]]
    } else {
      set sink [$block findBTerm "scan_out\[$c\]"]
      set net [$sink getNet]
      set pin_x [centre_x [$sink getBBox]]
    }
    if {$net eq "NULL"} { error "quad_scan: link $k of chain $c has no net" }
    set link($k,$c) [list $sink $net $pin_x]
  }
}

# Group the cluster's scan flops by the PE above them
set dbu [$block getDbUnitsPerMicron]
set origin [[[$block findInst u_pe0] getBBox] xMin]
set pitch [expr {[[[$block findInst u_pe1] getBBox] xMin] - $origin}]
for {set k 0} {$k < $pes} {incr k} { set group($k) {} }
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set x [centre_x [$inst getBBox]]
  set k [expr {max(0, min($pes - 1, int(floor(($x - $origin) / double($pitch)))))}]
  lappend group($k) [list $inst $x]
  incr total
}
if {$total == 0} { error "quad_scan: no scan flop in the cluster" }

# Take the flops from east to west, and the chains from the last to the first
set counts $::env(SCAN_TAIL_FLOPS)
if {[llength $counts] != $chains || [tcl::mathop::+ {*}$counts] != $total} {
  error "quad_scan: SCAN_TAIL_FLOPS gives [tcl::mathop::+ {*}$counts] flops over [llength $counts] chains, not $total over $chains"
}
set flops {}
for {set k [expr {$pes - 1}]} {$k >= 0} {incr k -1} {
  lappend flops {*}[lsort -real -decreasing -index 1 $group($k)]
}
set inserted 0
for {set c 0} {$c < $chains} {incr c} { set tail($c) {} }
set next 0
for {set c [expr {$chains - 1}]} {$c >= 0} {incr c -1} {
  for {set i 0} {$i < [lindex $counts $c]} {incr i} {
    lappend tail($c) [lindex $flops $next 0]
    incr next
  }
}
for {set c 0} {$c < $chains} {incr c} {
  lassign $link($pes,$c) sink net
  foreach inst $tail($c) {
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} { error "quad_scan: [$inst getName] drives no net" }
    [$inst findITerm SI] connect $net
    set net $output
    puts "quad_scan: chain $c: [$inst getName]"
    incr inserted
  }
  if {[llength $tail($c)] > 0} {
    # The link from PE 3 keeps no port's name, which a netlist would join to the port
    set link_net [$sink getNet]
    $sink disconnect
    $sink connect $net
    $link_net rename "scan_tail_$c"
  }
}
puts "quad_scan: $inserted of $total cluster flops on the chains' tails"
if {$inserted != $total} { error "quad_scan: [expr {$total - $inserted}] flops left off the chains" }
