# Doha-VPE global route setup

# Keep a quarter of each lower layer's tracks for pin access and vias, but only a tenth on M6
# and M7. They hold no cell pins, and the grid's only shapes on them are the two-row via
# stacks, which the router already counts as blockages.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
