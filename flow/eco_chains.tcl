# Doha-VPE scan chains of the routed layout

read_db $::env(DB)
set block [ord::get_db_block]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]]

# Return the scan flop or input port behind a net, past buffers and inverter pairs
proc scan_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      error "eco_chains: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop [$inst getName] $inversions]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco_chains: scan path through [$inst getName] ($master)"
    }
  }
}

# Link each scan flop to the flop or port that feeds its scan input
set next [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr flops
  lassign [scan_source [[$inst findITerm SI] getNet]] kind source inversions
  if {$inversions % 2} {
    error "eco_chains: the scan input of [$inst getName] is inverted"
  }
  if {[dict exists $next $source]} {
    error "eco_chains: $source feeds both [dict get $next $source] and [$inst getName]"
  }
  dict set next $source [$inst getName]
}

# Walk each chain from its scan_in port to the flop that drives its scan_out port
set file [open $::env(ECO_CHAINS) w]
set walked 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind tail inversions
  if {$kind ne "flop" || $inversions % 2} {
    error "eco_chains: scan_out\[$chain\] is not driven by a scan flop"
  }
  set order {}
  set source "scan_in\[$chain\]"
  while {$source ne $tail} {
    if {![dict exists $next $source]} {
      error "eco_chains: chain $chain breaks after $source"
    }
    set source [dict get $next $source]
    lappend order $source
  }
  puts $file [list $chain {*}$order]
  incr walked [llength $order]
  puts "eco_chains: chain $chain has [llength $order] flops"
}
close $file
if {$walked != $flops} {
  error "eco_chains: $walked of $flops scan flops lie on the chains"
}
puts "eco_chains: $flops scan flops in $chains chains"
