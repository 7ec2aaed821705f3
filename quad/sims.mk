# Quad cluster reset and scan simulations

# Each check reads the cluster's final netlist with the PE's signed-off final netlist, and neither
# layout is rebuilt first: a missing netlist fails the check.
QUAD_SIMS ?= build/qsims
QUAD_NETLIST ?= $(QUAD_BUILD)/$(QUAD_TOP)_final.v
QUAD_PE_NETLIST ?= $(COMPACT_NETLIST)
QUAD_RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design_quad.json'))['files']))")
QUAD_SCAN_SPREAD ?= 2

# QUAD_SIM_WRONG=1 runs each check on a wrong input, and each must then fail: the RTL with a reset
# one cycle shorter than the specification's three, a cluster netlist with PE 0's reset flop fed
# a constant 1, and a cluster netlist in which one flop's successor on its chain takes that flop's
# own scan input
QUAD_SIM_WRONG ?=
QUAD_WRONG_RESET_FLOP := pe_rst_n[0]
QUAD_WRONG_SCAN_FLOP := cp_busy[0]
QUAD_SIM_RUN := $(QUAD_SIMS)/$(if $(QUAD_SIM_WRONG),wrong,run)

.PHONY: quad-xcheck quad-xcheck-rtl quad-xcheck-netlist quad-scan-sim

quad-xcheck: quad-xcheck-rtl quad-xcheck-netlist

# Four-state reset check on the cluster's and the PE's RTL
quad-xcheck-rtl: $(CELL_MODELS)
	@mkdir -p $(QUAD_SIM_RUN)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(QUAD_RTL_FILES) quad/tb/quad_reset_xcheck_tb.sv \
	  $(if $(QUAD_SIM_WRONG),+reset_cycles=2) > $(QUAD_SIM_RUN)/xcheck_rtl.f
	$(call RUN_SIM,$(QUAD_SIM_RUN)/xcheck_rtl.f,quad_reset_xcheck_tb,$(QUAD_SIM_RUN)/xcheck_rtl.log)

# Four-state reset check on the final netlists
quad-xcheck-netlist: $(CELL_MODELS) $(QUAD_NETLIST) $(QUAD_PE_NETLIST)
	@mkdir -p $(QUAD_SIM_RUN)
	$(if $(QUAD_SIM_WRONG),$(PYTHON) scripts/netlist_fault.py --netlist $(QUAD_NETLIST) --top $(QUAD_TOP) \
	  --tie '$(QUAD_WRONG_RESET_FLOP)' D "1'b1" --out $(QUAD_SIM_RUN)/xcheck_netlist.v,cp $(QUAD_NETLIST) $(QUAD_SIM_RUN)/xcheck_netlist.v)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(QUAD_PE_NETLIST) $(QUAD_SIM_RUN)/xcheck_netlist.v \
	  quad/tb/quad_reset_xcheck_tb.sv > $(QUAD_SIM_RUN)/xcheck_netlist.f
	$(call RUN_SIM,$(QUAD_SIM_RUN)/xcheck_netlist.f,quad_reset_xcheck_tb,$(QUAD_SIM_RUN)/xcheck_netlist.log)

# Scan shift through the 16 chains of the final netlists, then each chain's length and inversion
# against the flops that the cluster's and the PE's netlists put on it
quad-scan-sim: $(CELL_MODELS) $(QUAD_NETLIST) $(QUAD_PE_NETLIST)
	@mkdir -p $(QUAD_SIM_RUN)
	$(if $(QUAD_SIM_WRONG),$(PYTHON) scripts/netlist_fault.py --netlist $(QUAD_NETLIST) --top $(QUAD_TOP) \
	  --skip-scan-flop '$(QUAD_WRONG_SCAN_FLOP)' --out $(QUAD_SIM_RUN)/scan_netlist.v,cp $(QUAD_NETLIST) $(QUAD_SIM_RUN)/scan_netlist.v)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(QUAD_PE_NETLIST) $(QUAD_SIM_RUN)/scan_netlist.v \
	  quad/tb/quad_scan_shift_tb.sv > $(QUAD_SIM_RUN)/scan.f
	-$(call RUN_SIM,$(QUAD_SIM_RUN)/scan.f,quad_scan_shift_tb,$(QUAD_SIM_RUN)/scan.log)
	$(PYTHON) scripts/scan_chain_check.py --log $(QUAD_SIM_RUN)/scan.log --netlist $(QUAD_SIM_RUN)/scan_netlist.v \
	  --top $(QUAD_TOP) --partition $(COMPACT_TOP)=$(QUAD_PE_NETLIST) --spread $(QUAD_SCAN_SPREAD)
