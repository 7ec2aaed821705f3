# Doha-VPE flow settings

# Name the design and kit
export DESIGN_NAME = doha_vpe
export DESIGN_NICKNAME = doha_vpe
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export SDC_FILE = $(DESIGN_HOME)/constraints/doha_vpe_flow.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Add the SRAM macros, with their typical view at every corner
SRAM_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Repair at two corners: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Take the outline and macro places from the floorplan generator
include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACES = $(FLOORPLAN_DIR)/macro_places.tcl
export FOOTPRINT_TCL = $(DESIGN_HOME)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/macros.tcl
export TAPCELL_TCL = $(DESIGN_HOME)/flow/taps.tcl
export PDN_TCL = $(DESIGN_HOME)/flow/pdn.tcl
export PDN_M8_WIDTH ?= 1.6
export PDN_M9_WIDTH ?= 1.6
export POST_PDN_TCL = $(DESIGN_HOME)/flow/pdn_post.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/scan_swap.tcl

# Keep rows 0.54 um off the macro sides, so the 15 um pin channels keep rows of 14 um for taps
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 1.08

# Spread the cells, which fill about a fifth of the area between the macros
export PLACE_DENSITY = 0.40

# Keep none of the placer's timing-driven repair. Its passes buffered under ideal clocks while
# the cells were still far from their final places, and left 3,767 buffers. Without them,
# resizing and the repair after the clock tree add about 650 fewer cells in all (review finding
# R8). That repair comes after placement, so the placer swells cells in crowded areas until the
# routes need 90% of the tracks rather than all of them, which leaves room for its buffers
export GLOBAL_PLACEMENT_ARGS = -keep_resize_below_overflow 0 -routability_target_rc_metric 0.9

# Stitch 16 scan chains by location after global placement, then buffer the ports
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/global_place_post.tcl
export SCAN_CHAINS = 16
export SPARE_PREFIX = spare_

# Bound the clock skew, then repair against port budgets counted from the built tree
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/cts_setup.tcl
# Build the tree of LVT buffers, which are a fifth faster than RVT, so that the insertion
# delay that the 5% derate scales is shorter; their leakage is a few microwatts in all
CTS_BUFFERS = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -max_skew 25 -buf_list {$(foreach buffer,$(CTS_BUFFERS),$(buffer)_ASAP7_75t_L)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/flow/cts_repair.tcl
export FLOW_SDC_FILE = $(DESIGN_HOME)/constraints/doha_vpe_flow.sdc

# Route signals on M1 to M7 and leave M8 and M9 to power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/global_route_post.tcl

# Prepare the final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/flow/final_setup.tcl

# Set repair margins in ps
# Sign-off's extraction reads hold about 6 ps tighter at the fast corner than the flow does,
# so the flow repairs hold to 16 ps
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
