# Doha-VPE steps after global placement

# Stitch the scan chains by location, then buffer every port alone
source $::env(DESIGN_HOME)/flow/scan_stitch.tcl
source $::env(DESIGN_HOME)/flow/port_buffers.tcl
