# Doha-VPE build

TOP := doha_vpe
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/doha_vpe_flow.sdc

# Core outline in um, frozen at RTL freeze
FROZEN_CORE := 241.056 181.44

BUILD := build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
PLACED_DEF := $(BUILD)/$(TOP)_placed.def
FLOORPLAN_DEF := $(BUILD)/$(TOP)_floorplan.def
PLACED_NETLIST := $(BUILD)/$(TOP)_placed.v
EQ_NETLIST := $(PLACED_NETLIST)
EARLY_OUT := build/signoff/early

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

EQ_LIBS = $(SYNTH_LIBS)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
FLOW_SCRIPTS := flow/config.mk flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/scan_swap.tcl

.PHONY: all synth floorplan place cts route final gds ci-flow equivalence early check-floorplan clean FORCE \
	test bench ci xcheck xcheck-rtl xcheck-netlist scan-sim own-checks slvt idle-ratio eco-room clock-report signoff picture views
all: place

# Stamp a stage's inputs by content: the file changes only when the hash does
define stamp
	@mkdir -p $(dir $@)
	@for file in $(2); do sha256sum $$file || exit 1; done > $@.sums
	@echo '$(1)' >> $@.sums
	@sha256sum < $@.sums > $@.new && rm -f $@.sums
	@if cmp -s $@ $@.new; then rm -f $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call stamp,$(SYNTH_ENV),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) /opt/signoff/sdc.tcl)

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(RUN_SYNTH)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true
	touch $@

synth: $(STAMPS)/synth.done

# Floorplan the outline, pins, macros, taps, grid and scan flops
$(STAMPS)/floorplan.hash: FORCE | $(STAMPS)/synth.done
	$(call stamp,$(THREADS) $(FROZEN_CORE),$(SYNTH_DIR)/$(TOP).v $(FLOW_SDC) flow/floorplan.py $(FLOW_SCRIPTS) tools/tools.mk)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --frozen-core $(FROZEN_CORE) \
	  --out-dir $(FLOORPLAN_DIR)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_*
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	DB=$(RESULTS)/2_floorplan.odb DEF=$(FLOORPLAN_DEF) $(PNR_RUN) flow/export.tcl > $(BUILD)/export_floorplan.log 2>&1
	touch $@

floorplan: $(STAMPS)/floorplan.done

# Place through global placement, stitch the scan chains, legalize
$(STAMPS)/place.hash: FORCE | $(STAMPS)/floorplan.done
	$(call stamp,$(THREADS),$(RESULTS)/2_floorplan.odb flow/global_place_post.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/config.mk tools/tools.mk)

$(STAMPS)/place.done: $(STAMPS)/place.hash
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	DB=$(RESULTS)/3_place.odb DEF=$(PLACED_DEF) NETLIST=$(PLACED_NETLIST) \
	  $(PNR_RUN) flow/export.tcl > $(BUILD)/export_place.log 2>&1
	touch $@

place: $(STAMPS)/place.done

# Build the clock tree, route and finish the layout; CI stops at placement
$(STAMPS)/cts.hash: FORCE | $(STAMPS)/place.done
	$(call stamp,$(THREADS),$(RESULTS)/3_place.odb flow/cts_setup.tcl flow/cts_repair.tcl flow/config.mk tools/tools.mk)

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.hash: FORCE | $(STAMPS)/cts.done
	$(call stamp,$(THREADS),$(RESULTS)/4_cts.odb flow/config.mk tools/tools.mk)

$(STAMPS)/route.done: $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_*
	$(ORFS) do-route
	touch $@

$(STAMPS)/final.hash: FORCE | $(STAMPS)/route.done
	$(call stamp,$(THREADS),$(RESULTS)/5_route.odb flow/final_setup.tcl flow/config.mk tools/tools.mk)

$(STAMPS)/final.done: $(STAMPS)/final.hash
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	DB=$(RESULTS)/6_final.odb DEF=$(BUILD)/$(TOP)_final.def NETLIST=$(BUILD)/$(TOP)_final.v \
	  $(PNR_RUN) flow/export.tcl > $(BUILD)/export_final.log 2>&1
	touch $@

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final gds: $(STAMPS)/final.done

# Check the placed design
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --config flow/config.mk --outline $(FLOORPLAN_DIR)/floorplan.mk --macro-places $(FLOORPLAN_DIR)/macro_places.tcl

ci-flow: place
	DB=$(RESULTS)/3_place.odb SDC=$(FLOW_SDC) $(CHECK_PLACED)

equivalence: place
	$(RUN_EQUIVALENCE)

early: place
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(EARLY_OUT)

clean:
	rm -rf $(BUILD)

# Project tests and the function sign-off
test:
	$(PYTHON) -m pytest -q model tests

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Cell models of every flavour, for netlist simulation
OWN := build/own
CELL_MODELS := $(OWN)/cells.v
SIM_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/fakeram7_128x64.sv
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(OWN)
	$(PYTHON) scripts/cell_models.py --kit-models $(PLATFORM_DIR)/verilog/stdcell --out $@

# Four-state reset check, on the RTL and on a netlist (the placed one unless NETLIST names another)
NETLIST ?= $(PLACED_NETLIST)
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CELL_MODELS)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(RTL_FILES) tb/reset_xcheck_tb.sv > $(OWN)/xcheck_rtl.f
	$(call RUN_SIM,$(OWN)/xcheck_rtl.f,reset_xcheck_tb,$(OWN)/xcheck_rtl.log)

xcheck-netlist: $(CELL_MODELS) $(NETLIST)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(NETLIST) tb/reset_xcheck_tb.sv > $(OWN)/xcheck_netlist.f
	$(call RUN_SIM,$(OWN)/xcheck_netlist.f,reset_xcheck_tb,$(OWN)/xcheck_netlist.log)

# Scan shift through every chain of a netlist
scan-sim: $(CELL_MODELS) $(NETLIST)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(NETLIST) tb/scan_shift_tb.sv > $(OWN)/scan.f
	-$(call RUN_SIM,$(OWN)/scan.f,scan_shift_tb,$(OWN)/scan.log)
	$(PYTHON) scripts/scan_check.py --log $(OWN)/scan.log --netlist $(NETLIST)

$(PLACED_NETLIST): place
$(BUILD)/$(TOP)_final.v: final

# Continuous integration: tests, function sign-off, flow to global placement and its checks
ci:
	$(MAKE) test
	$(MAKE) bench
	$(MAKE) ci-flow check-floorplan equivalence early
	$(MAKE) xcheck scan-sim
	@echo "ci: every step passed"

# Hand-off views: GDS, netlist, SPEF, SDC by mode, LEF abstract and Liberty at each corner
VIEWS := build/views
FINAL_NETLIST := $(BUILD)/$(TOP)_final.v
FINAL_GDS := $(RESULTS)/6_final.gds
VIEW_RUN = DB=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEWS)/view.sdc SPEF=$(VIEWS)/$(TOP).spef \
	LEF_OUT=$(VIEWS)/$(TOP).lef $(PNR_RUN) flow/views.tcl
views: final
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(FINAL_GDS) $(VIEWS)/$(TOP).gds
	cp $(FINAL_NETLIST) $(VIEWS)/$(TOP).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(TOP).spef
	cp constraints/doha_vpe_func.sdc constraints/doha_vpe_shift.sdc constraints/doha_vpe_flow.sdc $(VIEWS)/
	{ grep -v "^source constraints" constraints/doha_vpe_func.sdc; grep -v set_driving_cell $(FLOW_SDC); } > $(VIEWS)/view.sdc
	CORNER=slow CORNER_LIBS="$(SYNTH_LIBS)" LIB_OUT=$(VIEWS)/$(TOP)_slow.lib $(VIEW_RUN) > $(VIEWS)/slow.log 2>&1
	CORNER=typical CORNER_LIBS="$(subst _SS_,_TT_,$(SYNTH_LIBS))" LIB_OUT=$(VIEWS)/$(TOP)_typical.lib $(VIEW_RUN) > $(VIEWS)/typical.log 2>&1
	CORNER=fast CORNER_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" LIB_OUT=$(VIEWS)/$(TOP)_fast.lib $(VIEW_RUN) > $(VIEWS)/fast.log 2>&1
	ls -l $(VIEWS)

# Layout picture of the final GDS
picture: final
	GDS=$(FINAL_GDS) IMAGE=$(CURDIR)/doc/images/layout.png PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/picture.py

# Own checks of the final layout
slvt: final
	$(PYTHON) scripts/slvt_share.py $(BUILD)/$(TOP)_final.def

eco-room: final
	mkdir -p $(OWN)
	DB=$(RESULTS)/6_final.odb SDC=constraints/doha_vpe_func.sdc SPEF=$(RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) flow/report_eco_room.tcl > $(OWN)/eco_room.log 2>&1; \
	  status=$$?; grep -E "^(write-back|bank channel|FIGURE|PASS|FAIL)" $(OWN)/eco_room.log; exit $$status

clock-report: final
	mkdir -p $(OWN)
	DB=$(RESULTS)/6_final.odb SDC=constraints/doha_vpe_func.sdc SPEF=$(RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) flow/report_clocks.tcl > $(OWN)/clocks.log 2>&1; \
	  status=$$?; grep -E "latency|skew|^clock gate|FIGURE|PASS|FAIL" $(OWN)/clocks.log; exit $$status

SIGNOFF_DIR := build/signoff
idle-ratio:
	signoff run signoff/$(TOP).toml --only power -D power_run=test=idle -D power_from=idle_start_ns \
	  -D power_to=idle_end_ns --out $(SIGNOFF_DIR)/idle
	$(PYTHON) scripts/idle_ratio.py --full $(SIGNOFF_DIR)/$(TOP)/report.json --idle $(SIGNOFF_DIR)/idle/report.json

own-checks: final
	status=0; \
	$(MAKE) xcheck NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) scan-sim NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) slvt || status=1; \
	$(MAKE) idle-ratio || status=1; \
	$(MAKE) eco-room || status=1; \
	$(MAKE) clock-report || status=1; \
	exit $$status

# Whole sign-off from committed files: layout to GDS, views, the command and the own checks
signoff: final views
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

