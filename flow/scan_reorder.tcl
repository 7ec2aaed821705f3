# Doha-VPE scan chain order by clock leaf

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Return the scan flop whose SI sits on a net, past the buffers that placement repair
# put on it, or nothing at the chain's end
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Remove buffers left with no load once their scan input has moved
proc drop_dead_buffers {net} {
  while {$net ne "NULL"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} return
    if {![string match BUF* [[$driver getMaster] getName]]} return
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan_reorder_dropped
    set net $upstream
  }
}

# Return the net that an input port drives, past its port buffer
proc chain_start {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Order a list of flops as a path from a point, always to the nearest one left
proc nearest_path {flops from} {
  set path {}
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_gap -1
    set index 0
    foreach flop $left {
      set distance [gap $from [centre_of $flop]]
      if {$best_gap < 0 || $distance < $best_gap} {
        set best $index
        set best_gap $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend path $flop
    set from [centre_of $flop]
    set left [lreplace $left $best $best]
  }
  return $path
}

# Reorder each chain's inner flops so that neighbours share a leaf clock net. Flops that
# the stitch put next to each other by place alone sit on different leaves and branches,
# and the skew between them costs a hold buffer on most shift paths.
set ::scan_reorder_dropped 0
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [chain_start [$block findBTerm "scan_in\[$chain\]"]]
  set flops {}
  while {[set flop [next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan_reorder: chain $chain does not end"
    }
  }
  if {[llength $flops] < 3} {
    error "scan_reorder: chain $chain has [llength $flops] flops"
  }
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set inner [lrange $flops 1 end-1]

  # Group the inner flops by leaf clock net
  set groups [dict create]
  foreach flop $inner {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }

  # Visit the groups nearest first, each as a nearest-neighbour path
  set order {}
  set from [centre_of $head]
  while {[dict size $groups] > 0} {
    set best ""
    set best_gap -1
    dict for {leaf members} $groups {
      foreach flop $members {
        set distance [gap $from [centre_of $flop]]
        if {$best_gap < 0 || $distance < $best_gap} {
          set best $leaf
          set best_gap $distance
        }
      }
    }
    set path [nearest_path [dict get $groups $best] $from]
    lappend order {*}$path
    set from [centre_of [lindex $path end]]
    dict unset groups $best
  }
  set order [concat [list $head] $order [list $tail]]

  # Count leaf changes along the chain before and after
  foreach {list name} [list $flops before $order after] {
    set previous ""
    foreach flop $list {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} {
        incr crossings_$name
      }
      set previous $leaf
    }
  }

  # Reconnect each SI to the QN of the flop before it
  for {set index 1} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    set scan_input [$flop findITerm SI]
    set old_net [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    drop_dead_buffers $old_net
  }
}
puts "scan_reorder: leaf changes along the chains went from $crossings_before to $crossings_after"
puts "scan_reorder: removed $::scan_reorder_dropped buffers left without a load"
