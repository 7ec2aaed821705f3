# Doha-VPE 1 GHz grade flow settings

include $(DESIGN_HOME)/flow/config.mk

# Widen the M8 and M9 straps at their pitch to the widest that the technology allows (2 um),
# since the drop grows with the clock
export PDN_M8_WIDTH = 2.0
export PDN_M9_WIDTH = 2.0

# Keep the via stacks of every other M8 row over the bank macros' upper halves, where VSS
# dropped most with none there
export PDN_MACRO_STACKS = alternate

# Lay spare clusters on a staggered grid after the power grid, fixed before global placement
export POST_PDN_TCL = $(DESIGN_HOME)/flow/spares.tcl
export SPARE_PITCH_X = 27
export SPARE_PITCH_Y = 13.5

# The spares stand fixed in the lane band, where the vertical routes between the two halves
# ran one track over on three gcell edges; have the placer swell cells until the routes need
# 85% of the tracks rather than 90%
export GLOBAL_PLACEMENT_ARGS = -keep_resize_below_overflow 0 -routability_target_rc_metric 0.85

# Route the repaired netlist once more in a session of its own before detailed routing. In the
# repair's session the same route left two or three M7 edges over at via stacks in the bus rows,
# where a fresh session of the same command left none
export GLOBAL_ROUTE_FINAL = fresh
