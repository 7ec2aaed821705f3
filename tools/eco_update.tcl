# Doha-VPE netlist update of the routed layout

# Have the routed design take on the new netlist: cells and wires that still serve stay
update_netlist $::env(ECO_NETLIST)
