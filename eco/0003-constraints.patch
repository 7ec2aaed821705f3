Drop the 750 ps bound on the write-back paths, whose room the rounding logic now uses.
The functional mode sources the flow constraints beside it, so that the patched copy reads its own.

diff --git a/constraints/doha_vpe_flow.sdc b/constraints/doha_vpe_flow.sdc
index 5ae6f4e..42835d3 100644
--- a/constraints/doha_vpe_flow.sdc
+++ b/constraints/doha_vpe_flow.sdc
@@ -44,6 +44,6 @@ set_output_delay {*}$outside -max 440 [get_ports {cp_event cp_event_code[*] cp_b
 set_output_delay {*}$outside -min 0 [get_ports {cp_event cp_event_code[*] cp_busy cp_error scan_out[*]}]
 
 # Write-back stage
-# Keep 40% of the period free on the paths into the write-back registers, since the planned
-# rounding and saturation of the write-back value will be added on them by an ECO
-set_max_delay 750 -to [get_cells {u_vec.wb_data*}]
+# Time the paths into the write-back registers against the full period, with no bound of their
+# own. The rounding and saturation of the write-back value now fill the room that a 750 ps bound
+# kept on them before the late change.
diff --git a/constraints/doha_vpe_func.sdc b/constraints/doha_vpe_func.sdc
index 01f11e3..9cbf36b 100644
--- a/constraints/doha_vpe_func.sdc
+++ b/constraints/doha_vpe_func.sdc
@@ -4,4 +4,4 @@
 set_case_analysis 0 [get_ports scan_en]
 
 # Clock, ports and derates as in the flow
-source constraints/doha_vpe_flow.sdc
+source [file join [file dirname [info script]] doha_vpe_flow.sdc]
