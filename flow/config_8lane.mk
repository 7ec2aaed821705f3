# Doha-VPE 8-lane derivative flow settings

include $(DESIGN_HOME)/flow/config.mk

# Name the derivative
export DESIGN_NAME = doha_vpe_8lane
export DESIGN_NICKNAME = doha_vpe_8lane

# Lay spare clusters after the power grid, fixed before global placement: a staggered grid
# whose points lie at most 18 um apart in Manhattan distance, and a small cluster every 25 um
# along each macro pin channel, so that every standard cell has a cluster within about 20 um
export POST_PDN_TCL = $(DESIGN_HOME)/flow/spares.tcl
export SPARE_PITCH_X = 36
export SPARE_PITCH_Y = 18
export SPARE_CHANNEL_PITCH = 25
export SPARE_CLUSTERS = 25 60
