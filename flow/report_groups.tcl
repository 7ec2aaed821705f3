# Doha-VPE setup slack by path group

# Read the slow corner alone, since setup binds there
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R}VT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
source $platform/setRC.tcl

# Time a routed layout by its extracted parasitics and built tree, a placed one by estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# Repair setup in this session only, as the flow does once the tree stands, so that the groups
# are judged on sized cells; nothing is written back
if {$::env(REPAIR)} {
  repair_timing -setup -setup_margin 0 -repair_tns 100
  estimate_parasitics -placement
}

# Name each group by its endpoints
set groups {
  acc_loop      {u_vec.gen_lane*.u_lane.acc_q*/D}
  scalar_core   {u_core.*/D u_imem.*/D u_imem.u_sram*.u_macro/ce_in u_imem.u_sram*.u_macro/we_in u_imem.u_sram*.u_macro/addr_in*}
  vx_into_t     {u_vec.gen_lane*.u_lane.t_q*/D}
  outbound      {u_outbound.*/D}
  vm1_csa       {u_vec.gen_lane*.u_lane.sum_q*/D u_vec.gen_lane*.u_lane.carry_q*/D}
  bank_gates    {u_vec.u_bank*.u_sram*.u_macro/* u_clock_gates.enable_*/D u_vec.opnd_on*/D}
  write_back    {u_vec.wb_data*/D}
  inbound       {u_inbound.*/D}
}
# Report each group's worst slack and how many of its endpoints lie under 50 ps, then the rest
set below [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 50]
set grouped [dict create]
foreach {name patterns} $groups {
  set pins [get_pins -quiet -filter "direction == input" $patterns]
  if {[llength $pins] == 0} {
    error "report_groups: $name matches no endpoint"
  }
  foreach pin $pins {
    dict set grouped [get_full_name $pin] $name
  }
  set worst [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  set count 0
  foreach path $below {
    if {[dict exists $grouped [get_full_name [get_property $path endpoint]]] &&
        [dict get $grouped [get_full_name [get_property $path endpoint]]] eq $name} {
      incr count
    }
  }
  puts [format "group %-12s worst %8.1f ps  under 50 ps %5d  of %5d  at %s" $name [get_property $worst slack] \
    $count [llength $pins] [get_full_name [get_property $worst endpoint]]]
}

# Report the endpoints outside every group
set other_count 0
set other_worst ""
foreach path $below {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $grouped $endpoint]} {
    incr other_count
    if {$other_worst eq "" || [get_property $path slack] < [lindex $other_worst 0]} {
      set other_worst [list [get_property $path slack] $endpoint]
    }
  }
}
if {$other_count > 0} {
  puts [format "group %-12s worst %8.1f ps  under 50 ps %5d  at %s" other {*}[lindex $other_worst 0] $other_count [lindex $other_worst 1]]
} else {
  puts [format "group %-12s no endpoint under 50 ps" other]
}

# Report the handshake inputs, whose port budgets leave the least time inside
foreach port {out_ready in_valid} {
  set path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 1]
  puts [format "port  %-12s worst %8.1f ps  at %s" $port [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
