# Doha-VPE scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set clock_net [[$block findBTerm clk] getNet]

# Return the centre of a box in database units
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Find the scan flops but the spares, and mark those on the free clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  set ungated [expr {[[$inst findITerm CLK] getNet] eq $clock_net}]
  lappend flops [list $inst {*}[centre [$inst getBBox]] $ungated]
}
set total [llength $flops]
if {$total < 2 * $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# Find each chain's ports
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in($chain) [$block findBTerm "scan_in\[$chain\]"]
  set scan_out($chain) [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in($chain) eq "NULL" || $scan_out($chain) eq "NULL"} {
    error "scan_stitch: chain $chain has no scan_in or scan_out port"
  }
}

# Start and end each chain on the free-clock flop nearest its pin
set taken [dict create]
proc nearest_ungated {bterm} {
  upvar flops flops taken taken
  set pin [centre [$bterm getBBox]]
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop inst x y ungated
    if {!$ungated || [dict exists $taken [$inst getName]]} continue
    set gap [distance $pin [list $x $y]]
    if {$best eq "" || $gap < $best_distance} {
      set best $flop
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "scan_stitch: no free-clock flop left for [$bterm getName]"
  }
  dict set taken [[lindex $best 0] getName] 1
  return $best
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head($chain) [nearest_ungated $scan_in($chain)]
  set tail($chain) [nearest_ungated $scan_out($chain)]
}

# Cut the other flops into one vertical stripe a chain, west to east, of equal counts
set rest [lsort -integer -index 1 [lmap flop $flops {
  if {[dict exists $taken [[lindex $flop 0] getName]]} continue
  set flop
}]]
set count [llength $rest]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set stripe [lrange $rest $start [expr {$start + $size - 1}]]
  incr start $size

  # Walk north on the stripe's west half and back south on its east half
  set half [expr {[llength $stripe] / 2}]
  set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order($chain) [concat [list $head($chain)] $north $south [list $tail($chain)]]
}

# Give the port's load, through any port buffer, the given net, and drop the tie cell it leaves
proc redrive_output {bterm net} {
  set block [ord::get_db_block]
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set old_net [$load getNet]
    $load disconnect
    $load connect $net
  } else {
    set old_net $port_net
    $bterm disconnect
    $bterm connect $net
  }
  if {$old_net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $ties {
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $old_net
  }
}

# Return the net that an input port drives, past any port buffer
proc input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Stitch scan_in to the first SI, each QN to the next SI, and the last QN to scan_out
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [input_net $scan_in($chain)]
  foreach flop $order($chain) {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]__qn"]
      $output connect $previous
    }
  }
  redrive_output $scan_out($chain) $previous
  puts "scan_stitch: chain $chain has [llength $order($chain)] flops, from [[lindex $head($chain) 0] getName] to [[lindex $tail($chain) 0] getName]"
}
puts "scan_stitch: $total flops in $chains chains"
