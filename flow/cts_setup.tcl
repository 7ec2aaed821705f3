# Doha-VPE clock tree setup

# Price clock wires on M5, where the tree's trunks run, not at the platform's signal figure
set_wire_rc -clock -layer M5
