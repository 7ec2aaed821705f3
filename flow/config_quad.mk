# Doha-VPE quad cluster flow settings

# Name the design and kit
export DESIGN_NAME = doha_vpe_quad
export DESIGN_NICKNAME = doha_vpe_quad
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Take the compact PE as a hardened partition: its integration abstract, its timing views at the
# slow and fast corners and its merged layout
PE_VIEWS = $(DESIGN_HOME)/views/compact
export ADDITIONAL_LEFS = $(PE_VIEWS)/doha_vpe_compact.lef
export ADDITIONAL_LIBS = $(PE_VIEWS)/doha_vpe_compact_ss.lib
export ADDITIONAL_GDS = $(DESIGN_HOME)/build/views/compact/doha_vpe_compact.gds

# Repair at two corners: slow for setup, fast for hold, each with the PE's own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PE_VIEWS)/doha_vpe_compact_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PE_VIEWS)/doha_vpe_compact_ff.lib

# Take the outline, PE places and pin places from the floorplan generator: rows only in the strip
# below the PEs, and no halo, since the PEs sit above the rows' top edge
include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACES = $(FLOORPLAN_DIR)/macro_places.tcl
export FOOTPRINT_TCL = $(DESIGN_HOME)/flow/quad_pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_HOME)/flow/macros.tcl
export TAPCELL_TCL = $(DESIGN_HOME)/flow/quad_taps.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(DESIGN_HOME)/flow/pdn_quad.tcl
export POST_PDN_TCL = $(DESIGN_HOME)/flow/pdn_quad_post.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/scan_swap.tcl

# Keep the streaming ports as wires from pin to PE, with no cell between
export DONT_BUFFER_PORTS = 1

# The strip holds about 60 flops and their clock and repair buffers
export PLACE_DENSITY = 0.30

# Join the cluster's flops to the PEs' chains in the strip after global placement, then buffer the
# control, reset and scan ports
export POST_GLOBAL_PLACE_TCL = $(DESIGN_HOME)/flow/quad_place_post.tcl
export SCAN_CHAINS = 16

# Build the H-tree to the PE clock pins and the delayed branches of the cluster's flops before the
# tree builder, which then buffers only those branches; repair against port budgets counted from
# the built tree
export PRE_CTS_TCL = $(DESIGN_HOME)/flow/quad_clock.tcl
CTS_BUFFERS = BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8
export CTS_ARGS = -max_skew 10 -clk_nets {clk_flops_0 clk_flops_1 clk_flops_2 clk_flops_3} \
	-buf_list {$(foreach buffer,$(CTS_BUFFERS),$(buffer)_ASAP7_75t_L)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_HOME)/flow/quad_cts_repair.tcl

# Route signals on M2 to M7 and leave M8 and M9 to power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/global_route_setup.tcl

# Prepare the final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/flow/final_setup.tcl

# Set repair margins in ps, as in the PE
export HOLD_SLACK_MARGIN = 16
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Delay buffers in each PE's branch of the cluster's flops; with the tree builder's own buffer on
# that branch, this many bring the flops' clock to the PEs' internal registers' at SS
export CLOCK_DELAY_BUFFERS = 14
# The PE registers' mean clock arrival after its clock pin in its own sign-off run, SS and FF
export PE_INSERTION_PS = slow 284.2 fast 169.2

# Cluster flops on each scan chain's tail, chain 0 first: each PE holds 392 flops on chains 0 to 12
# and 391 on chains 13 to 15, so these 56 bring every chain to 1,569 to 1,571 flops
export SCAN_TAIL_FLOPS = 3 3 3 3 3 3 3 3 3 3 3 3 3 6 6 5
