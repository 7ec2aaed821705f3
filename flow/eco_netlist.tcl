# Doha-VPE scan netlist of the late change

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# Swap the flops to scan flops, as the floorplan stage does
source $::env(DESIGN_HOME)/flow/scan_swap.tcl

# Return the net on an output pin, with a new one if it has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

# Put every register back on its chain of the routed layout, in the same order
set file [open $::env(ECO_CHAINS)]
set placed 0
set removed {}
while {[gets $file line] >= 0} {
  set chain [lindex $line 0]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach name [lrange $line 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
      continue
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    incr placed
  }

  # Drive scan_out from the chain's last flop in place of the tie cell
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tie_net
  }
}
close $file
puts "eco_netlist: $placed registers back on their chains"
foreach name $removed {
  puts "eco_netlist: register $name is gone from the chains"
}

# List the scan flops that no chain holds yet
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    puts "eco_netlist: new scan flop [$inst getName]"
  }
}

write_verilog $::env(SCAN_NETLIST)
