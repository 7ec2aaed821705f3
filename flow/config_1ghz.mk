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
