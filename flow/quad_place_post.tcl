# Doha-VPE quad cluster steps after global placement

# Join the cluster's flops to the PEs' chains, then buffer the control, reset and scan ports
source $::env(DESIGN_HOME)/flow/quad_scan.tcl
source $::env(DESIGN_HOME)/flow/quad_port_buffers.tcl
