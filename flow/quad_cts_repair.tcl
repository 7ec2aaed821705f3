# Doha-VPE quad cluster timing repair after the clock tree

# Time the ports from the mean clock arrival at the cluster's flops now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Report the tree's balance at each corner: the PE clock pins, and the cluster's flops against each
# PE pin plus the PE's insertion delay
source $::env(DESIGN_HOME)/flow/quad_clock_report.tcl

# Keep the streaming ports and the links between the PEs as bare wires from pin to pin: the rows
# lie in the strip only, so a repair buffer there would drag these nets out of the straight run
set held 0
foreach inst [get_cells -filter "ref_name == doha_vpe_compact"] {
  foreach pin [get_pins -of_objects $inst -filter "name =~ in_* || name =~ out_*"] {
    set_dont_touch [get_nets -of_objects $pin]
    incr held
  }
}
# Keep the scan inputs from their port buffers to PE 0 bare too: their hold at PE 0 is met
# without delay cells, which would only eat into the PE's own budget for them in shift mode
foreach pin [get_pins u_pe0/scan_in*] {
  set_dont_touch [get_nets -of_objects $pin]
  incr held
}
puts "quad_cts_repair: $held streaming and scan input pins keep their nets untouched"

# Repair setup and hold at both corners, then legalize
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
