# Doha-VPE quad cluster functional mode

# Hold scan shift off, since functional mode never shifts
set_case_analysis 0 [get_ports scan_en]

# Clock, ports and derates as in the flow
source [file join [file dirname [info script]] doha_vpe_quad_flow.sdc]
