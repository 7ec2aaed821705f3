# Doha-VPE timing repair after the clock tree

# Order the scan chains along the clock leaves before hold repair
source $::env(DESIGN_HOME)/flow/scan_reorder.tcl

# Time the ports from the mean register clock arrival now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
