# Doha-VPE compact PE flow settings

include $(DESIGN_HOME)/flow/config.mk

# Name the compact PE
export DESIGN_NAME = doha_vpe_compact
export DESIGN_NICKNAME = doha_vpe_compact

# Take the grade's grid: M8 and M9 straps of 2 um, the widest that the technology allows, and via
# stacks on every other M8 row over the bank macros' upper halves
export PDN_M8_WIDTH = 2.0
export PDN_M9_WIDTH = 2.0
export PDN_MACRO_STACKS = alternate

# Lay spare clusters after the power grid, fixed before global placement: a staggered grid, a
# small cluster every 25 um along each macro pin channel, and small clusters wherever the row
# area is still farther than 19 um from a cluster
export POST_PDN_TCL = $(DESIGN_HOME)/flow/spares.tcl
export SPARE_PITCH_X = 40
export SPARE_PITCH_Y = 20
export SPARE_CHANNEL_PITCH = 25
export SPARE_FILL_DISTANCE = 19
export SPARE_GRID_OFFSET = 0 9
export SPARE_CLUSTERS = 30 90

# The cells take about a third of the area between the macros, against a fifth in the block
export PLACE_DENSITY = 0.48

# Have the placer swell cells until the routes need 85% of the tracks, as on the grade
export GLOBAL_PLACEMENT_ARGS = -keep_resize_below_overflow 0 -routability_target_rc_metric 0.85

# Route the repaired netlist once more in a session of its own before detailed routing
export GLOBAL_ROUTE_FINAL = fresh

