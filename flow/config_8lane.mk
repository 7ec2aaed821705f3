# Doha-VPE 8-lane derivative flow settings

include $(DESIGN_HOME)/flow/config.mk

# Name the derivative
export DESIGN_NAME = doha_vpe_8lane
export DESIGN_NICKNAME = doha_vpe_8lane

# Lay spare clusters after the power grid, fixed before global placement: a staggered grid that
# leaves no point more than 20 um from a grid point in Manhattan distance, started 2 um inside
# the core so that its edges are covered too, a small cluster every 25 um along each macro pin
# channel, and small clusters wherever the row area is still farther than 19 um
# from a cluster, so that every standard cell has a cluster within about 20 um
export POST_PDN_TCL = $(DESIGN_HOME)/flow/spares.tcl
export SPARE_PITCH_X = 40
export SPARE_PITCH_Y = 20
export SPARE_CHANNEL_PITCH = 25
export SPARE_FILL_DISTANCE = 19
export SPARE_GRID_OFFSET = 0 9
export SPARE_CLUSTERS = 25 70
