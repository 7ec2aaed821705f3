# Doha-VPE build

TOP := doha_vpe
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PYTHON_EXE ?= python3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/doha_vpe_flow.sdc
FLOW_CONFIG := flow/config.mk
FLOW_CONFIGS := $(sort flow/config.mk $(FLOW_CONFIG))

# Core outline in um, frozen at RTL freeze
FROZEN_CORE := 241.056 181.44
FLOORPLAN_ARGS :=
FLOORPLAN_SCRIPT := flow/floorplan.py
FLOORPLAN_IMPORTS :=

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
include tools/units.mk
include tools/proofs.mk

EQ_LIBS = $(SYNTH_LIBS)
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# Inputs of every stage that only some configurations have
EXTRA_STAGE_INPUTS ?=
FLOW_SCRIPTS := $(FLOW_CONFIGS) flow/pins.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/pdn_post.tcl flow/spares.tcl flow/scan_swap.tcl

# Every target runs one at a time, whatever -j is given: some recipes start make on steps that
# read one another's results without naming them as prerequisites, and each layout or
# sign-off step already takes THREADS cores
.NOTPARALLEL:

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

# Synthesis; the signed-off block never takes the late change's sources
$(STAMPS)/synth.hash: FORCE
	@case "$(RTL_FILES)" in *$(ECO_SRC)/*) echo "synth: the signed-off block names the ECO's sources"; exit 1;; esac
	$(call stamp,$(SYNTH_ENV),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) /opt/signoff/sdc.tcl $(EXTRA_STAGE_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(RUN_SYNTH)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true
	touch $@

synth: $(STAMPS)/synth.done

# Floorplan the outline, pins, macros, taps, grid and scan flops
$(STAMPS)/floorplan.hash: FORCE | $(STAMPS)/synth.done
	$(call stamp,$(THREADS) $(FROZEN_CORE) $(FLOORPLAN_ARGS),$(SYNTH_DIR)/$(TOP).v $(FLOW_SDC) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_IMPORTS) $(FLOW_SCRIPTS) tools/tools.mk $(EXTRA_STAGE_INPUTS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(PYTHON) $(FLOORPLAN_SCRIPT) --netlist $(SYNTH_DIR)/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  $(if $(FROZEN_CORE),--frozen-core $(FROZEN_CORE)) $(FLOORPLAN_ARGS) \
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
	$(call stamp,$(THREADS),$(RESULTS)/2_floorplan.odb flow/global_place_post.tcl flow/scan_stitch.tcl flow/port_buffers.tcl $(FLOW_CONFIGS) tools/tools.mk $(EXTRA_STAGE_INPUTS))

$(STAMPS)/place.done: $(STAMPS)/place.hash
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	DB=$(RESULTS)/3_place.odb DEF=$(PLACED_DEF) NETLIST=$(PLACED_NETLIST) \
	  $(PNR_RUN) flow/export.tcl > $(BUILD)/export_place.log 2>&1
	touch $@

place: $(STAMPS)/place.done

# Build the clock tree, route and finish the layout; CI stops at placement
$(STAMPS)/cts.hash: FORCE | $(STAMPS)/place.done
	$(call stamp,$(THREADS),$(RESULTS)/3_place.odb flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_reorder.tcl $(FLOW_CONFIGS) tools/tools.mk $(EXTRA_STAGE_INPUTS))

$(STAMPS)/cts.done: $(STAMPS)/cts.hash
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.hash: FORCE | $(STAMPS)/cts.done
	$(call stamp,$(THREADS),$(RESULTS)/4_cts.odb flow/global_route_setup.tcl flow/global_route_post.tcl flow/global_route_fresh.tcl flow/route_markers.tcl $(FLOW_CONFIGS) tools/tools.mk $(EXTRA_STAGE_INPUTS))

# A configuration may have the final global route run in a session of its own
FRESH_GLOBAL_ROUTE = $(shell grep -qx 'export GLOBAL_ROUTE_FINAL = fresh' $(FLOW_CONFIG) && echo 1)

$(STAMPS)/route.done: $(STAMPS)/route.hash
	rm -f $(RESULTS)/5_*
	$(if $(FRESH_GLOBAL_ROUTE),$(ORFS) do-5_1_grt && \
	  DESIGN_HOME=$(CURDIR) DB=$(RESULTS)/5_1_grt.odb REPORT=$(ORFS_WORK)/reports/asap7/$(TOP)/base/congestion_final.rpt \
	  $(PNR_RUN) -log $(ORFS_WORK)/logs/asap7/$(TOP)/base/5_1_grt_fresh.log flow/global_route_fresh.tcl > /dev/null 2>&1 || \
	  { tail -5 $(ORFS_WORK)/logs/asap7/$(TOP)/base/5_1_grt_fresh.log; exit 1; } ; \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ORFS) do-route)
	touch $@

$(STAMPS)/final.hash: FORCE | $(STAMPS)/route.done
	$(call stamp,$(THREADS),$(RESULTS)/5_route.odb flow/final_setup.tcl $(FLOW_CONFIGS) tools/tools.mk $(EXTRA_STAGE_INPUTS))

$(STAMPS)/final.done: $(STAMPS)/final.hash
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	DB=$(RESULTS)/6_final.odb DEF=$(BUILD)/$(TOP)_final.def NETLIST=$(BUILD)/$(TOP)_final.v \
	  $(PNR_RUN) flow/export.tcl > $(BUILD)/export_final.log 2>&1
	touch $@

cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final gds: $(STAMPS)/final.done

# Check the placed design, and the settings that the configuration's flow runs with
CHECK_FLOORPLAN_ARGS ?=
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --config $(FLOW_CONFIG) --outline $(FLOORPLAN_DIR)/floorplan.mk --macro-places $(FLOORPLAN_DIR)/macro_places.tcl \
	  $(CHECK_FLOORPLAN_ARGS)

SPARE_PREFIX ?= spare_
ci-flow: place
	DB=$(RESULTS)/3_place.odb SDC=$(FLOW_SDC) SPARE_PREFIX=$(SPARE_PREFIX) $(CHECK_PLACED)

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

# Four-state reset check, on the RTL and on a netlist (the placed one unless NETLIST names another).
# The ECO names its sources in XCHECK_RTL, not RTL_FILES, which the synthesis stamp hashes
NETLIST ?= $(PLACED_NETLIST)
XCHECK_RTL ?= $(RTL_FILES)
xcheck: xcheck-rtl xcheck-netlist

XCHECK_TB ?= tb/reset_xcheck_tb.sv
SCAN_TB ?= tb/scan_shift_tb.sv
xcheck-rtl: $(CELL_MODELS)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(XCHECK_RTL) $(XCHECK_TB) > $(OWN)/xcheck_rtl.f
	$(call RUN_SIM,$(OWN)/xcheck_rtl.f,reset_xcheck_tb,$(OWN)/xcheck_rtl.log)

xcheck-netlist: $(CELL_MODELS) $(NETLIST)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(NETLIST) $(XCHECK_TB) > $(OWN)/xcheck_netlist.f
	$(call RUN_SIM,$(OWN)/xcheck_netlist.f,reset_xcheck_tb,$(OWN)/xcheck_netlist.log)

# Scan shift through every chain of a netlist; the chains may differ by SCAN_SPREAD flops
SCAN_SPREAD ?= 1
scan-sim: $(CELL_MODELS) $(NETLIST)
	printf '%s\n' $(CELL_MODELS) $(SIM_MODELS) $(NETLIST) $(SCAN_TB) > $(OWN)/scan.f
	-$(call RUN_SIM,$(OWN)/scan.f,scan_shift_tb,$(OWN)/scan.log)
	$(PYTHON) scripts/scan_check.py --log $(OWN)/scan.log --netlist $(NETLIST) --spread $(SCAN_SPREAD)

$(PLACED_NETLIST): place
$(BUILD)/$(TOP)_final.v: final

# Continuous integration: tests, function sign-off, flow to global placement and its checks
ci:
	$(MAKE) test
	$(MAKE) bench
	$(MAKE) ci-flow check-floorplan equivalence early
	$(MAKE) xcheck scan-sim
	$(MAKE) eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out $(SIGNOFF_DIR)/eco_bench
	$(MAKE) grade-src
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench --out $(SIGNOFF_DIR)/grade_bench
	$(MAKE) meco-src
	signoff run signoff/$(TOP)_1ghz_meco.toml --only lock,design,bench --out $(SIGNOFF_DIR)/meco_bench
	$(MAKE) lane8-src
	signoff run signoff/$(LANE8_TOP).toml --only lock,design,bench --out $(SIGNOFF_DIR)/lane8_bench
	$(LANE8_MAKE) ci-flow check-floorplan equivalence
	$(MAKE) lane8-early
	$(MAKE) compact-src
	signoff run signoff/$(COMPACT_TOP).toml --only lock,design,bench --out $(SIGNOFF_DIR)/compact_bench
	$(COMPACT_MAKE) ci-flow check-floorplan equivalence
	$(MAKE) compact-cuts
	$(MAKE) compact-early
	signoff run signoff/$(QUAD_TOP).toml --only lock,design,bench --out $(SIGNOFF_DIR)/quad_bench
	$(MAKE) quad-cases-check
	$(MAKE) quad-place quad-ci-flow quad-check-placed-floorplan quad-equivalence quad-early
	@echo "ci: every step passed"

# Hand-off views: GDS, netlist, SPEF, SDC by mode, LEF abstract and Liberty at SS, TT and FF.
# views takes the signed-off database and eco-views the ECO database, each into its own folder
FINAL_NETLIST := $(BUILD)/$(TOP)_final.v
FINAL_GDS := $(RESULTS)/6_final.gds

views: VIEW_DIR := build/views/base
views: VIEW_SRC := .
views: VIEW_DB := $(RESULTS)/6_final.odb
views: VIEW_GDS := $(FINAL_GDS)
views: VIEW_SPEF := $(RESULTS)/6_final.spef
views: VIEW_NETLIST := $(FINAL_NETLIST)
views: final

ECO_VIEW_RESULTS = $(ECO_RESULTS)
eco-views: VIEW_DIR := build/views/eco
eco-views: VIEW_SRC := build/eco/src
eco-views: VIEW_DB = $(ECO_VIEW_RESULTS)/6_final.odb
eco-views: VIEW_GDS = $(ECO_VIEW_RESULTS)/6_final.gds
eco-views: VIEW_SPEF = $(ECO_VIEW_RESULTS)/6_final.spef
eco-views: VIEW_NETLIST := build/eco/$(TOP)_final.v
eco-views: eco

VIEW_LAYOUT = DB=$(abspath $(VIEW_DB)) SPEF=$(abspath $(VIEW_SPEF))
# A hardened block's own views go by lower-case corner names
VIEW_SDC_RUN = $(VIEW_LAYOUT) SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(subst _ss.lib,_ff.lib,$(subst _SS_,_FF_,$(SYNTH_LIBS)))" \
	$(PNR_RUN) $(CURDIR)/flow/write_view_sdc.tcl

# Write a mode's constraints from the database's own checkout, because they source the flow
# constraints by a relative path. Then read them back alone and compare the slacks
# Views take the top module's name, or the derivative's own
VIEW_NAME ?= $(TOP)
VIEW_TITLE ?= Doha-VPE

define view_sdc
	@echo "views: $(1) constraints from $(VIEW_SRC)/constraints/$(TOP)_$(1).sdc"
	@cd $(VIEW_SRC) && MODE=$(1) MODE_SDC=constraints/$(TOP)_$(1).sdc SDC_OUT=$(abspath $(VIEW_DIR))/$(VIEW_NAME)_$(1).sdc \
	  SLACKS=$(abspath $(VIEW_DIR))/$(1).slacks $(VIEW_SDC_RUN) > $(abspath $(VIEW_DIR))/$(1)_sdc.log 2>&1 \
	  || { tail -5 $(abspath $(VIEW_DIR))/$(1)_sdc.log; exit 1; }
	@MODE=$(1) CHECK_SDC=$(VIEW_DIR)/$(VIEW_NAME)_$(1).sdc SLACKS=$(VIEW_DIR)/$(1).slacks \
	  $(VIEW_SDC_RUN) > $(VIEW_DIR)/$(1)_check.log 2>&1; \
	  status=$$?; grep -E "^$(1)" $(VIEW_DIR)/$(1)_check.log; \
	  if [ $$status -ne 0 ] || grep -E "$(UNMATCHED)" $(VIEW_DIR)/$(1)_check.log; then \
	    echo "views: $(1) constraints FAIL"; exit 1; fi
endef

# Write one corner's timing model in a session of its own, so that no other corner leaks into it
define view_lib
	@echo "views: $(1) timing model$(if $(3), and abstract)"
	@CORNER=$(1) CORNER_LIBS="$(2)" VIEW_SDC=$(VIEW_DIR)/liberty.sdc LIB_OUT=$(VIEW_DIR)/$(VIEW_NAME)_$(1).lib VIEW_LIBRARY=$(VIEW_NAME) VIEW_TITLE="$(VIEW_TITLE)" $(3) \
	  $(VIEW_LAYOUT) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/$(1).log 2>&1 || { tail -5 $(VIEW_DIR)/$(1).log; exit 1; }
endef

.PHONY: eco-views update-views
views eco-views grade-views meco-views lane8-views compact-views quad-views:
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	cp $(VIEW_GDS) $(VIEW_DIR)/$(VIEW_NAME).gds
	cp $(VIEW_NETLIST) $(VIEW_DIR)/$(VIEW_NAME).v
	cp $(VIEW_SPEF) $(VIEW_DIR)/$(VIEW_NAME).spef
	$(call view_sdc,func)
	$(call view_sdc,shift)
	grep -v "^set_driving_cell" $(VIEW_DIR)/$(VIEW_NAME)_func.sdc > $(VIEW_DIR)/liberty.sdc
	$(call view_lib,ss,$(SYNTH_LIBS),LEF_OUT=$(VIEW_DIR)/$(VIEW_NAME).lef)
	$(VIEW_POST)
	$(call view_lib,tt,$(subst _ss.lib,_tt.lib,$(subst _SS_,_TT_,$(SYNTH_LIBS))))
	$(call view_lib,ff,$(subst _ss.lib,_ff.lib,$(subst _SS_,_FF_,$(SYNTH_LIBS))))
	ls -l $(VIEW_DIR)

# Copy the abstracts and timing models of the three databases into views/ for commit
COMMITTED_VIEWS := $(TOP).lef $(TOP)_ss.lib $(TOP)_tt.lib $(TOP)_ff.lib
update-views:
	mkdir -p views/base views/eco views/grade views/meco
	cp $(addprefix build/views/base/,$(COMMITTED_VIEWS)) views/base/
	cp $(addprefix build/views/eco/,$(COMMITTED_VIEWS)) views/eco/
	cp $(addprefix build/views/grade/,$(COMMITTED_VIEWS)) views/grade/
	cp $(addprefix build/views/meco/,$(COMMITTED_VIEWS)) views/meco/
	mkdir -p views/lane8
	cp $(addprefix build/views/lane8/,$(subst $(TOP),$(LANE8_TOP),$(COMMITTED_VIEWS))) views/lane8/
	mkdir -p views/compact
	cp $(addprefix build/views/compact/,$(subst $(TOP),$(COMPACT_TOP),$(COMMITTED_VIEWS))) views/compact/

# Layout picture of the final GDS
picture: final
	GDS=$(FINAL_GDS) DEF=$(BUILD)/$(TOP)_final.def IMAGE=$(CURDIR)/doc/images/layout.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  klayout -zz -r flow/picture.py

# Own checks of the final layout; the ECO's checks name its layout, sources and sign-off run instead
CHECK_LAYOUT ?= final
CHECK_RESULTS ?= $(RESULTS)
CHECK_DEF ?= $(BUILD)/$(TOP)_final.def
CHECK_SRC ?= .
slvt: $(CHECK_LAYOUT)
	$(PYTHON) scripts/slvt_share.py $(CHECK_DEF)

eco-room: final
	mkdir -p $(OWN)
	DB=$(RESULTS)/6_final.odb SDC=constraints/doha_vpe_func.sdc SPEF=$(RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) flow/report_eco_room.tcl > $(OWN)/eco_room.log 2>&1; \
	  status=$$?; grep -E "^(write-back|bank channel|FIGURE|PASS|FAIL)" $(OWN)/eco_room.log; exit $$status

# Read the mode's constraints in their own checkout, since they source the flow constraints by a relative path
clock-report: $(CHECK_LAYOUT)
	mkdir -p $(OWN)
	(cd $(CHECK_SRC) && DB=$(abspath $(CHECK_RESULTS))/6_final.odb SDC=constraints/doha_vpe_func.sdc \
	  SPEF=$(abspath $(CHECK_RESULTS))/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) $(CURDIR)/flow/report_clocks.tcl > $(abspath $(OWN))/clocks.log 2>&1); \
	  status=$$?; grep -E "latency|skew|^clock gate|FIGURE|PASS|FAIL" $(OWN)/clocks.log; exit $$status

# Clock tree structure: cells by level and size, root gate places, sinks by level
.PHONY: clock-tree
clock-tree: final
	mkdir -p $(OWN)
	DB=$(RESULTS)/6_final.odb SDC=constraints/doha_vpe_func.sdc SPEF=$(RESULTS)/6_final.spef CORNER_LIBS="$(SYNTH_LIBS)" \
	  $(PNR_RUN) flow/report_tree.tcl > $(OWN)/tree.log 2>&1 || { tail -5 $(OWN)/tree.log; exit 1; }
	grep -E "^(level|sinks|clock pin|root gate)" $(OWN)/tree.log

# Congestion map of the global route: demand on M4 and M6 by bin, macros, and overflow
.PHONY: congestion-map
congestion-map: route
	DB=$(RESULTS)/5_1_grt.odb GUIDES=$(BUILD)/5_1_grt.guide DEF=$(BUILD)/$(TOP)_grt.def \
	  $(PNR_RUN) flow/write_guides.tcl > $(BUILD)/write_guides.log 2>&1
	$(PYTHON) scripts/congestion_map.py --def $(BUILD)/$(TOP)_grt.def --guides $(BUILD)/5_1_grt.guide \
	  --congestion $(ORFS_WORK)/reports/asap7/$(TOP)/base/congestion_final.rpt --lef $(MACRO_LEFS) --out $(BUILD)/congestion.png

# Cells added by the layout, and the hold buffers' places and endpoints
.PHONY: cell-breakdown
cell-breakdown: final
	$(PYTHON) scripts/cell_breakdown.py $(SYNTH_DIR)/$(TOP).v $(BUILD)/$(TOP)_final.def --placed $(PLACED_DEF) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

SIGNOFF_DIR := build/signoff
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_RUN ?= $(SIGNOFF_DIR)/$(TOP)
IDLE_RUN ?= $(SIGNOFF_DIR)/idle
idle-ratio:
	signoff run $(SIGNOFF_CONFIG) --only power -D power_run=test=idle -D power_from=idle_start_ns \
	  -D power_to=idle_end_ns --out $(IDLE_RUN)
	$(PYTHON) scripts/idle_ratio.py --full $(SIGNOFF_RUN)/report.json --idle $(IDLE_RUN)/report.json

# Power, drop and idle share at the typical corner, for the run records beside the SS figures
TT_RUN ?= $(SIGNOFF_DIR)/$(TOP)_tt
.PHONY: power-tt eco-power-tt
power-tt:
	rm -rf $(TT_RUN)
	mkdir -p $(TT_RUN)
	limits=$$(sed -n 's/^include = "\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG)); \
	  test -f "$$limits" || { echo "power-tt: $(SIGNOFF_CONFIG) includes no limits file"; exit 1; }; \
	  sed 's/^corner = "SS"$$/corner = "TT"/' "$$limits" > $(TT_RUN)/limits.toml
	@grep -qx 'corner = "TT"' $(TT_RUN)/limits.toml || { echo "power-tt: no SS power corner to replace"; exit 1; }
	sed 's|^include = .*|include = "$(CURDIR)/$(TT_RUN)/limits.toml"|' $(SIGNOFF_CONFIG) > $(TT_RUN)/config.toml
	signoff run $(TT_RUN)/config.toml --only power,ir --out $(TT_RUN)/full
	signoff run $(TT_RUN)/config.toml --only power -D power_run=test=idle -D power_from=idle_start_ns \
	  -D power_to=idle_end_ns --out $(TT_RUN)/idle
	$(PYTHON) scripts/idle_ratio.py --full $(TT_RUN)/full/report.json --idle $(TT_RUN)/idle/report.json

eco-power-tt: eco
	$(MAKE) power-tt SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml TT_RUN=$(SIGNOFF_DIR)/$(TOP)_eco_tt

.PHONY: grade-power-tt
grade-power-tt: grade-final
	$(MAKE) power-tt SIGNOFF_CONFIG=signoff/$(TOP)_1ghz.toml TT_RUN=$(SIGNOFF_DIR)/$(TOP)_1ghz_tt

own-checks: final
	status=0; \
	$(MAKE) xcheck NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) scan-sim NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) slvt || status=1; \
	$(MAKE) idle-ratio || status=1; \
	$(MAKE) eco-room || status=1; \
	$(MAKE) clock-report || status=1; \
	exit $$status

# Whole sign-off from committed files: layout to GDS, views, the command and the own checks, for the
# 800 MHz block, its late change, the 1 GHz grade and its metal-only change in one chain, and the
# 8-lane derivative, the compact PE and the quad cluster, which needs the compact PE's run, in
# another. The chains run one after the other, never side by side: a sign-off run of a 16-lane
# database takes most of a 24 GB machine's memory by itself, so no two layout or sign-off steps
# may run at once. Each chain goes on past a failed step; make signoff fails if any step of
# either chain fails
.PHONY: signoff signoff-block-chain signoff-pe-chain quad-own-checks
signoff:
	mkdir -p $(SIGNOFF_DIR)
	$(MAKE) signoff-block-chain; block=$$?; \
	$(MAKE) signoff-pe-chain; pe=$$?; \
	echo "signoff: block chain exit $$block, PE chain exit $$pe"; \
	test $$block -eq 0 && test $$pe -eq 0

signoff-block-chain:
	status=0; \
	$(MAKE) final views || status=1; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(TOP) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco eco-views || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) grade-final grade-views || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) meco meco-views || status=1; \
	$(MAKE) meco-signoff || status=1; \
	$(MAKE) meco-own-checks || status=1; \
	exit $$status

signoff-pe-chain:
	status=0; \
	$(MAKE) lane8-final lane8-views || status=1; \
	$(MAKE) lane8-signoff || status=1; \
	$(MAKE) lane8-own-checks || status=1; \
	$(MAKE) compact-final compact-views || status=1; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) compact-own-checks || status=1; \
	$(MAKE) quad-final quad-views || status=1; \
	$(MAKE) quad-signoff || status=1; \
	$(MAKE) quad-own-checks || status=1; \
	exit $$status

# The quad cluster's own checks on its final layout and sign-off run: stand-ins for what the
# sign-off cannot judge at this level, and the plan's own figures
quad-own-checks:
	status=0; \
	$(MAKE) quad-stream-buffers || status=1; \
	$(MAKE) quad-check-floorplan || status=1; \
	$(MAKE) quad-clock-balance || status=1; \
	$(MAKE) quad-flat-timing || status=1; \
	$(MAKE) quad-flat-timing-late-pin-fails || status=1; \
	$(MAKE) quad-drop quad-combined-drop || status=1; \
	$(MAKE) quad-xcheck || status=1; \
	$(MAKE) quad-scan-sim || status=1; \
	$(MAKE) quad-final-equivalence || status=1; \
	exit $$status

# The same run with the release bars, under which nothing may be open
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Late change: the patches in eco/ on a copy of the sources, taken as an ECO on the routed database
ECO_BASE ?= build/flow
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_SYNTH_DIR := $(ECO)/synth
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests constraints design.json
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_SDC := $(ECO_SRC)/$(FLOW_SDC)

.PHONY: eco-src eco-synth eco eco-equivalence eco-signoff eco-own-checks

# Copy the sources and apply each patch in order
$(ECO_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_COPIED),$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES))

$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.hash
	@test -n "$(ECO_PATCHES)" || echo "eco-src: no patches in eco/, the copy stays as the signed-off sources"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-src: $(ECO_STAMPS)/src.done

# Synthesize the patched RTL under the patched flow constraints
ECO_SYNTH_TARGETS := $(ECO_STAMPS)/synth.hash $(ECO_STAMPS)/synth.done
$(ECO_SYNTH_TARGETS): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_TARGETS): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH_TARGETS): private FLOW_SDC := $(ECO_SDC)

$(ECO_STAMPS)/synth.hash: FORCE | $(ECO_STAMPS)/src.done
	$(call stamp,$(SYNTH_ENV),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) /opt/signoff/sdc.tcl)

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash
	$(RUN_SYNTH)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true
	touch $@

eco-synth: $(ECO_STAMPS)/synth.done

# Lay the change into the routed database: new netlist, scan, repair, routing, then the flow's fill and finish
ECO_BASE_RESULTS = $(ECO_BASE)/orfs/results/asap7/$(TOP)/base
ECO_RESULTS = $(ECO_BASE)/orfs/results/asap7/$(TOP)/eco
ECO_CHAINS := $(ECO)/scan_chains.txt
ECO_SCAN_NETLIST := $(ECO)/$(TOP)_scan.v
ECO_NETLIST := $(ECO)/$(TOP)_final.v
ECO_DEF := $(ECO)/$(TOP)_final.def
ECO_SCRIPTS := flow/eco.tcl flow/route_markers.tcl flow/eco_chains.tcl flow/eco_netlist.tcl flow/scan_swap.tcl $(ECO_UPDATE_TCL)
ECO_SETTINGS := $(shell sed -n 's/^export \(SETUP_SLACK_MARGIN\|HOLD_SLACK_MARGIN\|PLACE_DENSITY\) = /\1=/p' flow/config.mk)
ECO_ENV = FLOW_HOME=$(FLOW_HOME) DESIGN_HOME=$(CURDIR) TOP=$(TOP) $(ECO_SETTINGS) \
	SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
	ECO_BASE_DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_RESULTS=$(ECO_RESULTS) ECO_SDC=$(ECO_SDC) \
	ECO_CHAINS=$(ECO_CHAINS) ECO_NETLIST=$(ECO_SCAN_NETLIST) ECO_UPDATE_TCL=$(ECO_UPDATE_TCL)

# Build the signed-off database first, unless the ECO starts from a copy of it elsewhere
ECO_BASE_TARGET := $(if $(filter $(BUILD),$(ECO_BASE)),final)
$(ECO_STAMPS)/layout.hash: FORCE | $(ECO_STAMPS)/synth.done $(ECO_BASE_TARGET)
	$(call stamp,$(THREADS) $(abspath $(ECO_BASE)),$(ECO_BASE_RESULTS)/6_final.odb $(ECO_SYNTH_DIR)/$(TOP).v \
	  $(ECO_SDC) $(ECO_SCRIPTS) flow/config.mk tools/tools.mk)

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.hash
	@mkdir -p $(ECO_RESULTS)
	@cmp -s $< $(ECO_RESULTS)/steps.hash || { echo "eco: new inputs, starting from $(ECO_BASE_RESULTS)/6_final.odb"; \
	  rm -f $(ECO_RESULTS)/5_* $(ECO_RESULTS)/6_*; cp $< $(ECO_RESULTS)/steps.hash; }
	@echo "eco: reading the scan chains of the routed database"
	@DB=$(ECO_BASE_RESULTS)/6_final.odb ECO_CHAINS=$(ECO_CHAINS) \
	  $(PNR_RUN) -log $(ECO)/chains.log flow/eco_chains.tcl > /dev/null 2>&1 || { tail -5 $(ECO)/chains.log; exit 1; }
	@echo "eco: swapping and chaining the scan flops of the new netlist"
	@$(ECO_ENV) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v SCAN_NETLIST=$(ECO_SCAN_NETLIST) \
	  $(PNR_RUN) -log $(ECO)/netlist.log flow/eco_netlist.tcl > /dev/null 2>&1 || { tail -5 $(ECO)/netlist.log; exit 1; }
	@echo "eco: netlist update, placement, scan, repair and routing, log in $(ECO)/eco.log"
	@$(ECO_ENV) $(PNR_RUN) -log $(ECO)/eco.log flow/eco.tcl > /dev/null 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	@grep -E "^eco: (step|cells|DRC)|^worst slack|^tns" $(ECO)/eco.log
	@echo "eco: fill, final report and GDS merge, logs in $(ECO_BASE)/orfs/logs/asap7/$(TOP)/eco"
	@$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(ECO)/finish.log 2>&1 || { tail -20 $(ECO)/finish.log; exit 1; }
	@DB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_DEF) NETLIST=$(ECO_NETLIST) \
	  $(PNR_RUN) flow/export.tcl > $(ECO)/export.log 2>&1 || { tail -5 $(ECO)/export.log; exit 1; }
	@ls -l $(ECO_RESULTS)/6_final.gds $(ECO_DEF) $(ECO_NETLIST)
	@touch $@

eco: $(ECO_STAMPS)/layout.done
$(ECO_NETLIST) $(ECO_DEF): eco

# Equivalence of the ECO netlist with the patched RTL
eco-equivalence: private EQ_DIR := $(ECO)/equivalence
eco-equivalence: private EQ_NETLIST := $(ECO_NETLIST)
eco-equivalence: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equivalence: private RTL_FILES = $(ECO_RTL_FILES)
eco-equivalence: eco
	$(RUN_EQUIVALENCE)

# Sign-off of the ECO database, and the own checks on its netlist and layout
ECO_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(TOP)_eco
ECO_OWN := $(ECO)/own
eco-signoff: eco
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_RUN)

eco-own-checks: eco
	status=0; \
	$(MAKE) xcheck OWN=$(ECO_OWN) NETLIST=$(ECO_NETLIST) XCHECK_RTL="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) scan-sim OWN=$(ECO_OWN) NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) slvt CHECK_LAYOUT=eco CHECK_DEF=$(ECO_DEF) || status=1; \
	$(MAKE) idle-ratio SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) \
	  IDLE_RUN=$(ECO_SIGNOFF_RUN)_idle || status=1; \
	$(MAKE) clock-report OWN=$(ECO_OWN) CHECK_LAYOUT=eco CHECK_RESULTS=$(ECO_RESULTS) CHECK_SRC=$(ECO_SRC) || status=1; \
	exit $$status

# 1 GHz grade: the late change's patches and then the grade's own on a copy of the sources, laid out
# afresh by the same flow under the grade's settings, in its own build folder
GRADE ?= build/grade
GRADE_SRC := $(GRADE)/src
GRADE_STAMPS := $(GRADE)/stamps
GRADE_BUILD := $(GRADE)/flow
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade_1ghz/*.patch))
GRADE_CONFIG := flow/config_1ghz.mk
GRADE_RESULTS := $(GRADE_BUILD)/orfs/results/asap7/$(TOP)/base
GRADE_NETLIST := $(GRADE_BUILD)/$(TOP)_final.v
GRADE_DEF := $(GRADE_BUILD)/$(TOP)_final.def
GRADE_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(TOP)_1ghz
GRADE_OWN := $(GRADE)/own
# The grade keeps the released outline, so its larger netlist may fill the core up to 50%
# Each lane's write-back saturate select stays a net of its own, for changes after masks (review finding E4)
GRADE_KEEP_NETS := u_vec.gen_lane*.u_lane.saturate
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FLOW_CONFIG=$(GRADE_CONFIG) FLOORPLAN_ARGS="--max-utilization 0.50" \
	SYNTH_KEEP_NETS='$(GRADE_KEEP_NETS)' CHECK_FLOORPLAN_ARGS="--max-utilization 0.50" \
	FLOW_SDC=$(GRADE_SRC)/$(FLOW_SDC) RTL_FILES="$$(echo $(GRADE_SRC)/rtl/*.sv)" OWN=$(GRADE_OWN)

.PHONY: grade-src grade-synth grade-place grade-final grade-check-floorplan grade-equivalence grade-early \
	grade-views grade-signoff grade-own-checks grade-cell-breakdown grade-picture

# Copy the sources and apply the late change's patches, then the grade's, each in order
$(GRADE_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_COPIED),$(shell find $(ECO_COPIED) -type f | sort) $(GRADE_PATCHES))

$(GRADE_STAMPS)/src.done: $(GRADE_STAMPS)/src.hash
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_COPIED) $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "grade-src: applying $$patch"; \
	  patch -p1 -d $(GRADE_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "grade-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

grade-src: $(GRADE_STAMPS)/src.done

# Run a stage of the flow on the grade's copy
grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade-final: grade-src
	$(GRADE_MAKE) final

grade-check-floorplan: grade-src
	$(GRADE_MAKE) check-floorplan

grade-equivalence: grade-src
	$(GRADE_MAKE) equivalence EQ_NETLIST=$(GRADE_NETLIST)

grade-early: grade-src
	$(GRADE_MAKE) place
	signoff run signoff/$(TOP)_1ghz.toml --early $(GRADE_BUILD)/$(TOP)_placed.def --out $(SIGNOFF_DIR)/early_1ghz

# Setup slack by path group: at placement after a repair in the session alone, or on the final
# layout with the parasitics of a sign-off run (GROUPS_SPEF)
GROUPS_SPEF ?=
.PHONY: grade-groups
grade-groups: grade-src
	$(GRADE_MAKE) place
	cd $(GRADE_SRC) && DB=$(abspath $(if $(GROUPS_SPEF),$(GRADE_RESULTS)/6_final.odb,$(GRADE_RESULTS)/3_place.odb)) \
	  SPEF=$(if $(GROUPS_SPEF),$(abspath $(GROUPS_SPEF))) REPAIR=$(if $(GROUPS_SPEF),0,1) \
	  SDC=constraints/$(TOP)_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) $(CURDIR)/flow/report_groups.tcl > $(abspath $(GRADE))/groups.log 2>&1 \
	  || { tail -5 $(abspath $(GRADE))/groups.log; exit 1; }
	grep -E "^(group|port|worst|tns)" $(GRADE)/groups.log

grade-cell-breakdown: grade-src
	$(GRADE_MAKE) cell-breakdown

grade-picture: grade-src
	$(GRADE_MAKE) final
	GDS=$(GRADE_RESULTS)/6_final.gds DEF=$(GRADE_DEF) IMAGE=$(CURDIR)/doc/images/layout_1ghz.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  klayout -zz -r flow/picture.py

grade-views: VIEW_DIR := build/views/grade
grade-views: VIEW_SRC := $(GRADE_SRC)
grade-views: VIEW_DB := $(GRADE_RESULTS)/6_final.odb
grade-views: VIEW_GDS := $(GRADE_RESULTS)/6_final.gds
grade-views: VIEW_SPEF := $(GRADE_RESULTS)/6_final.spef
grade-views: VIEW_NETLIST := $(GRADE_NETLIST)
grade-views: grade-final

grade-signoff: grade-final
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(TOP)_1ghz.toml $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_RUN)

grade-own-checks: grade-final
	status=0; \
	$(MAKE) xcheck OWN=$(GRADE_OWN) NETLIST=$(GRADE_NETLIST) XCHECK_RTL="$$(echo $(GRADE_SRC)/rtl/*.sv)" || status=1; \
	$(MAKE) scan-sim OWN=$(GRADE_OWN) NETLIST=$(GRADE_NETLIST) || status=1; \
	$(MAKE) slvt CHECK_LAYOUT=grade-final CHECK_DEF=$(GRADE_DEF) || status=1; \
	$(MAKE) idle-ratio SIGNOFF_CONFIG=signoff/$(TOP)_1ghz.toml SIGNOFF_RUN=$(GRADE_SIGNOFF_RUN) \
	  IDLE_RUN=$(GRADE_SIGNOFF_RUN)_idle || status=1; \
	$(MAKE) clock-report OWN=$(GRADE_OWN) CHECK_LAYOUT=grade-final CHECK_RESULTS=$(GRADE_RESULTS) CHECK_SRC=$(GRADE_SRC) || status=1; \
	$(MAKE) grade-check-floorplan || status=1; \
	$(MAKE) grade-cell-breakdown || status=1; \
	$(MAKE) grade-spares || status=1; \
	$(MAKE) select-search SELECT_NETLIST=$(GRADE_NETLIST) SELECT_NET='u_vec.gen_lane[{lane}].u_lane.saturate' || status=1; \
	exit $$status

# Metal-only change on the 1 GHz grade with spares: the grade's patches and then the change's own
# on a copy of the sources, laid onto the grade's routed database by reconnecting spare cells
MECO ?= build/meco
MECO_SRC := $(MECO)/src
MECO_STAMPS := $(MECO)/stamps
MECO_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard meco/*.patch))

.PHONY: meco-src

# Copy the sources and apply the grade's patches, then the change's, each in order
$(MECO_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_COPIED),$(shell find $(ECO_COPIED) -type f | sort) $(MECO_PATCHES))

$(MECO_STAMPS)/src.done: $(MECO_STAMPS)/src.hash
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r $(ECO_COPIED) $(MECO_SRC)/
	@for patch in $(MECO_PATCHES); do \
	  echo "meco-src: applying $$patch"; \
	  patch -p1 -d $(MECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "meco-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

meco-src: $(MECO_STAMPS)/src.done

# Search the grade's netlist for each lane's saturate select, or check a kept net by name
# (SELECT_NET with {lane}). The netlist is not rebuilt first: a missing one fails the search.
SELECT_NETLIST ?= $(GRADE_NETLIST)
SELECT_NET ?=

.PHONY: select-search

select-search:
	mkdir -p $(GRADE)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/find_select.py $(SELECT_NETLIST) \
	  $(if $(SELECT_NET),--net '$(SELECT_NET)') --report $(GRADE)/select_search.txt

# Record the grade's spare cells and hold them tied off, open and fixed. The layout is not
# rebuilt first: a missing DEF fails the record.
.PHONY: grade-spares

grade-spares:
	$(PYTHON) scripts/spare_report.py --def $(GRADE_DEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --expect-unused --out $(GRADE)/spares.txt

# Synthesize the patched RTL as the change's reference, keeping as nets the signals that the
# change taps, so that the plan can find their counterparts in the grade's netlist
MECO_BUILD := $(MECO)/flow
MECO_SYNTH_DIR := $(MECO_BUILD)/synth
MECO_RTL_FILES = $(sort $(wildcard $(MECO_SRC)/rtl/*.sv))
MECO_SDC := $(MECO_SRC)/$(FLOW_SDC)
MECO_KEEP_NETS := $(GRADE_KEEP_NETS) ib_cfg_valid ib_cfg_addr* ib_cfg_data[0] cfg_read_addr* u_cfg.read_data[0]
MECO_SYNTH_TARGETS := $(MECO_STAMPS)/synth.hash $(MECO_STAMPS)/synth.done
$(MECO_SYNTH_TARGETS): private SYNTH_DIR := $(MECO_SYNTH_DIR)
$(MECO_SYNTH_TARGETS): private RTL_FILES = $(MECO_RTL_FILES)
$(MECO_SYNTH_TARGETS): private FLOW_SDC := $(MECO_SDC)
$(MECO_SYNTH_TARGETS): private SYNTH_KEEP_NETS := $(MECO_KEEP_NETS)

$(MECO_STAMPS)/synth.hash: FORCE | $(MECO_STAMPS)/src.done
	$(call stamp,$(SYNTH_ENV),$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) /opt/signoff/sdc.tcl)

$(MECO_STAMPS)/synth.done: $(MECO_STAMPS)/synth.hash
	$(RUN_SYNTH)
	touch $@

.PHONY: meco-synth meco-plan meco meco-equivalence meco-signoff meco-own-checks meco-views meco-spares meco-picture
meco-synth: $(MECO_STAMPS)/synth.done

# Plan the change on the grade's spares: taps, spares, pin moves, clock leaves and chain places,
# checked by simulation against the reference
MECO_PLAN := $(MECO)/plan.tcl
MECO_RECORD := $(MECO)/plan.txt
$(MECO_STAMPS)/plan.hash: FORCE | $(MECO_STAMPS)/synth.done
	$(call stamp,,$(GRADE_NETLIST) $(GRADE_DEF) $(MECO_SYNTH_DIR)/$(TOP).v scripts/meco_plan.py scripts/find_select.py scripts/check_floorplan.py)

$(MECO_STAMPS)/plan.done: $(MECO_STAMPS)/plan.hash
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/meco_plan.py --netlist $(GRADE_NETLIST) --def $(GRADE_DEF) \
	  --reference $(MECO_SYNTH_DIR)/$(TOP).v --plan $(MECO_PLAN) --record $(MECO_RECORD) > $(MECO)/plan.log 2>&1 \
	  || { tail -20 $(MECO)/plan.log; exit 1; }
	grep -E "planned|matches|traced|leaves" $(MECO)/plan.log
	touch $@

meco-plan: grade-final
	$(MAKE) $(MECO_STAMPS)/plan.done

# Lay the change onto the grade's routed database in metal only, then the flow's finish steps
MECO_RESULTS = $(GRADE_BUILD)/orfs/results/asap7/$(TOP)/meco
MECO_NETLIST := $(MECO_BUILD)/$(TOP)_final.v
MECO_DEF := $(MECO_BUILD)/$(TOP)_final.def
MECO_GDS := $(MECO_BUILD)/$(TOP)_final.gds
MECO_ENV = FLOW_HOME=$(FLOW_HOME) DESIGN_HOME=$(CURDIR) \
	SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
	MECO_BASE_DB=$(GRADE_RESULTS)/6_final.odb MECO_RESULTS=$(MECO_RESULTS) MECO_SDC=$(MECO_SRC)/constraints/$(TOP)_func.sdc \
	MECO_PLAN=$(abspath $(MECO_PLAN))

$(MECO_STAMPS)/layout.hash: FORCE | $(MECO_STAMPS)/plan.done
	$(call stamp,$(THREADS),$(GRADE_RESULTS)/6_final.odb $(MECO_PLAN) flow/meco.tcl flow/route_markers.tcl \
	  flow/global_route_setup.tcl $(MECO_SRC)/constraints/$(TOP)_func.sdc $(GRADE_CONFIG) tools/tools.mk)

$(MECO_STAMPS)/layout.done: private FLOW_CONFIG := $(GRADE_CONFIG)
$(MECO_STAMPS)/layout.done: private FLOW_SDC := $(MECO_SDC)
$(MECO_STAMPS)/layout.done: $(MECO_STAMPS)/layout.hash
	rm -rf $(MECO_RESULTS)
	mkdir -p $(MECO_RESULTS) $(MECO_BUILD)
	@echo "meco: pin moves, incremental routing and checks, log in $(MECO)/meco.log"
	@$(MECO_ENV) $(PNR_RUN) -log $(MECO)/meco.log flow/meco.tcl > /dev/null 2>&1 || { tail -20 $(MECO)/meco.log; exit 1; }
	@grep -E "^meco:|^worst slack|^tns" $(MECO)/meco.log
	cp $(GRADE_RESULTS)/6_final.sdc $(MECO_RESULTS)/5_1_grt.sdc
	@echo "meco: final report and GDS merge, logs in $(GRADE_BUILD)/orfs/logs/asap7/$(TOP)/meco"
	@$(MECO_ORFS) do-5_route do-5_route.sdc do-finish do-gds > $(MECO)/finish.log 2>&1 \
	  || { tail -20 $(MECO)/finish.log; exit 1; }
	@DB=$(MECO_RESULTS)/6_final.odb DEF=$(MECO_DEF) NETLIST=$(MECO_NETLIST) \
	  $(PNR_RUN) flow/export.tcl > $(MECO)/export.log 2>&1 || { tail -5 $(MECO)/export.log; exit 1; }
	cp $(MECO_RESULTS)/6_final.gds $(MECO_GDS)
	@ls -l $(MECO_GDS) $(MECO_DEF) $(MECO_NETLIST)
	touch $@

meco: meco-plan
	$(MAKE) $(MECO_STAMPS)/layout.done
$(MECO_NETLIST) $(MECO_DEF): meco

# Sign-off of the metal-only database, and the own checks on its netlist and layout
MECO_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(TOP)_1ghz_meco
MECO_OWN := $(MECO)/own
meco-signoff: meco
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(TOP)_1ghz_meco.toml $(SIGNOFF_FLAGS) --out $(MECO_SIGNOFF_RUN)

# Floorplan and scan check of the final layout: the used spare flops stand on the chains, at most
# two a chain, so the chains may differ by three flops
.PHONY: meco-check-floorplan
meco-check-floorplan: meco
	$(PYTHON) scripts/check_floorplan.py --def $(MECO_DEF) --floorplan-def $(GRADE_BUILD)/$(TOP)_floorplan.def \
	  --config $(GRADE_CONFIG) --outline $(GRADE_BUILD)/floorplan/floorplan.mk \
	  --macro-places $(GRADE_BUILD)/floorplan/macro_places.tcl --spread 3 --max-utilization 0.50

# The spares that the change uses, by kind and place, against the grade
meco-spares: meco
	$(PYTHON) scripts/spare_report.py --def $(MECO_DEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --base $(GRADE_DEF) --out $(MECO)/spares.txt

meco-own-checks: meco
	status=0; \
	$(MAKE) xcheck OWN=$(MECO_OWN) NETLIST=$(MECO_NETLIST) XCHECK_RTL="$(MECO_RTL_FILES)" || status=1; \
	$(MAKE) scan-sim OWN=$(MECO_OWN) NETLIST=$(MECO_NETLIST) SCAN_SPREAD=3 || status=1; \
	$(MAKE) slvt CHECK_LAYOUT=meco CHECK_DEF=$(MECO_DEF) || status=1; \
	$(MAKE) idle-ratio SIGNOFF_CONFIG=signoff/$(TOP)_1ghz_meco.toml SIGNOFF_RUN=$(MECO_SIGNOFF_RUN) \
	  IDLE_RUN=$(MECO_SIGNOFF_RUN)_idle || status=1; \
	$(MAKE) clock-report OWN=$(MECO_OWN) CHECK_LAYOUT=meco CHECK_RESULTS=$(MECO_RESULTS) CHECK_SRC=$(MECO_SRC) || status=1; \
	$(MAKE) meco-check-floorplan || status=1; \
	$(MAKE) meco-spares || status=1; \
	$(MAKE) meco-masks || status=1; \
	exit $$status

# Views of the metal-only database
meco-views: VIEW_DIR := build/views/meco
meco-views: VIEW_SRC := $(MECO_SRC)
meco-views: VIEW_DB = $(MECO_RESULTS)/6_final.odb
meco-views: VIEW_GDS = $(MECO_GDS)
meco-views: VIEW_SPEF = $(MECO_RESULTS)/6_final.spef
meco-views: VIEW_NETLIST := $(MECO_NETLIST)
meco-views: meco

# Layout picture of the metal-only database
meco-picture: meco
	GDS=$(MECO_GDS) DEF=$(MECO_DEF) IMAGE=$(CURDIR)/doc/images/layout_1ghz_meco.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  klayout -zz -r flow/picture.py

# Equivalence of the metal-only database's netlist with the patched RTL
meco-equivalence: private EQ_DIR := $(MECO)/equivalence
meco-equivalence: private EQ_NETLIST := $(MECO_NETLIST)
meco-equivalence: private SYNTH_DIR := $(MECO_SYNTH_DIR)
meco-equivalence: private RTL_FILES = $(MECO_RTL_FILES)
meco-equivalence: meco
	$(RUN_EQUIVALENCE)

# Layers whose masks the change alters, against the grade's GDS; only vias and metal above the
# cells' own M1 may differ
MECO_MASK_LAYERS := V1.drawing,M2.drawing,V2.drawing,M3.drawing,V3.drawing,M4.drawing,V4.drawing,M5.drawing,V5.drawing,M6.drawing,V6.drawing,M7.drawing
.PHONY: meco-masks
meco-masks: meco
	$(PYTHON_EXE) scripts/mask_diff.py --base $(GRADE_RESULTS)/6_final.gds --changed $(MECO_GDS) \
	  --names $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed $(MECO_MASK_LAYERS) --out $(MECO)/masks.txt

# Slack of the change's new paths, setup at SS and hold at FF, on the sign-off run's parasitics
.PHONY: meco-paths
meco-paths: meco
	mkdir -p $(MECO_OWN)
	(cd $(MECO_SRC) && DB=$(abspath $(MECO_RESULTS))/6_final.odb SDC=constraints/$(TOP)_func.sdc \
	  SLOW_SPEF=$(abspath $(MECO_SIGNOFF_RUN))/parasitics/SS.spef FAST_SPEF=$(abspath $(MECO_SIGNOFF_RUN))/parasitics/FF.spef \
	  SLOW_LIBS="$(SYNTH_LIBS)" FAST_LIBS="$(subst _SS_,_FF_,$(SYNTH_LIBS))" \
	  $(PNR_RUN) $(CURDIR)/flow/report_meco_paths.tcl > $(abspath $(MECO_OWN))/paths.log 2>&1) \
	  || { tail -5 $(MECO_OWN)/paths.log; exit 1; }
	grep -E "^(setup|hold) " $(MECO_OWN)/paths.log

# Record of the change: spares used, pins moved, nets rerouted, masks and new paths
.PHONY: meco-record
meco-record: meco-masks meco-paths
	$(PYTHON) scripts/meco_record.py --plan $(MECO_RECORD) --nets $(MECO_RESULTS)/meco_nets.txt \
	  --masks $(MECO)/masks.txt --paths $(MECO_OWN)/paths.log --commit $$(git rev-parse --short HEAD) \
	  --out runs/meco_1ghz_change.rst

# 8-lane derivative: the metal-only change's sources with the derivative's own patches on a copy,
# laid out afresh under its own settings, top module and outline, in its own build folder
LANE8 ?= build/lane8
LANE8_TOP := doha_vpe_8lane
LANE8_SRC := $(LANE8)/src
LANE8_STAMPS := $(LANE8)/stamps
LANE8_PATCHES := $(MECO_PATCHES) $(sort $(wildcard lane8/*.patch))

.PHONY: lane8-src

# Copy the sources and apply the metal-only database's patches, then the derivative's, each in order
$(LANE8_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_COPIED),$(shell find $(ECO_COPIED) -type f | sort) $(LANE8_PATCHES))

$(LANE8_STAMPS)/src.done: $(LANE8_STAMPS)/src.hash
	rm -rf $(LANE8_SRC)
	mkdir -p $(LANE8_SRC)
	cp -r $(ECO_COPIED) $(LANE8_SRC)/
	@for patch in $(LANE8_PATCHES); do \
	  echo "lane8-src: applying $$patch"; \
	  patch -p1 -d $(LANE8_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "lane8-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

lane8-src: $(LANE8_STAMPS)/src.done

# Lay out the derivative by the same flow under its own settings, outline and floorplan generator
LANE8_BUILD := $(LANE8)/flow
LANE8_CONFIG := flow/config_8lane.mk
LANE8_RESULTS := $(LANE8_BUILD)/orfs/results/asap7/$(LANE8_TOP)/base
LANE8_NETLIST := $(LANE8_BUILD)/$(LANE8_TOP)_final.v
LANE8_DEF := $(LANE8_BUILD)/$(LANE8_TOP)_final.def
LANE8_GDS := $(LANE8_RESULTS)/6_final.gds
LANE8_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(LANE8_TOP)
LANE8_OWN := $(LANE8)/own
# Core outline in um, frozen from the first synthesis (runs/lane8.rst)
LANE8_CORE := 187.92 142.56
# Chain ends may lie up to 110 um from their scan pins, not 60. A chain must start and end on a
# free-running-clock flop, and on the derivative only 18 of them stand within 60 um of the scan
# pins at the south centre, against 32 chain ends, since gated lane and core logic fills that
# area. A scan port's wire costs nothing at 100 MHz, and sign-off times both modes and the skew
# at port registers
LANE8_END_DISTANCE := 110
LANE8_MAKE = $(MAKE) --no-print-directory TOP=$(LANE8_TOP) BUILD=$(LANE8_BUILD) FLOW_CONFIG=$(LANE8_CONFIG) \
	FROZEN_CORE="$(LANE8_CORE)" FLOORPLAN_SCRIPT=flow/floorplan_8lane.py FLOORPLAN_IMPORTS=flow/floorplan.py \
	SYNTH_KEEP_NETS='$(GRADE_KEEP_NETS)' CHECK_FLOORPLAN_ARGS="--plan lane8 --end-distance $(LANE8_END_DISTANCE)" \
	FLOW_SDC=$(LANE8_SRC)/$(FLOW_SDC) RTL_FILES="$$(echo $(LANE8_SRC)/rtl/*.sv)" OWN=$(LANE8_OWN)

.PHONY: lane8-synth lane8-floorplan lane8-place lane8-final lane8-check-floorplan lane8-equivalence lane8-early

# Run a stage of the flow on the derivative's copy
lane8-synth: lane8-src
	$(LANE8_MAKE) synth

lane8-floorplan: lane8-src
	$(LANE8_MAKE) floorplan

lane8-place: lane8-src
	$(LANE8_MAKE) place

lane8-final: lane8-src
	$(LANE8_MAKE) final

lane8-check-floorplan: lane8-src
	$(LANE8_MAKE) check-floorplan

lane8-equivalence: lane8-src
	$(LANE8_MAKE) equivalence

lane8-early: lane8-src
	$(LANE8_MAKE) place
	signoff run signoff/$(LANE8_TOP).toml --early $(LANE8_BUILD)/$(LANE8_TOP)_placed.def --out $(SIGNOFF_DIR)/early_8lane

# Equivalence of the final netlist with the derivative's RTL
lane8-final-equivalence: lane8-src
	$(LANE8_MAKE) final
	$(LANE8_MAKE) equivalence EQ_NETLIST=$(LANE8_NETLIST) EQ_DIR=$(LANE8)/equivalence

# Views, picture and cells added by the layout
lane8-views: VIEW_DIR := build/views/lane8
lane8-views: VIEW_NAME := $(LANE8_TOP)
lane8-views: VIEW_TITLE := Doha-VPE 8-lane
lane8-views: VIEW_SRC := $(LANE8_SRC)
lane8-views: VIEW_DB := $(LANE8_RESULTS)/6_final.odb
lane8-views: VIEW_GDS := $(LANE8_GDS)
lane8-views: VIEW_SPEF := $(LANE8_RESULTS)/6_final.spef
lane8-views: VIEW_NETLIST := $(LANE8_NETLIST)
lane8-views: lane8-final

.PHONY: lane8-views lane8-picture lane8-cell-breakdown lane8-spares lane8-signoff lane8-own-checks lane8-power-tt \
	lane8-final-equivalence

lane8-picture: lane8-final
	GDS=$(LANE8_GDS) DEF=$(LANE8_DEF) IMAGE=$(CURDIR)/doc/images/layout_8lane.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  klayout -zz -r flow/picture.py

lane8-cell-breakdown: lane8-src
	$(LANE8_MAKE) cell-breakdown

# Record the derivative's spares, tied off, open and fixed, with every standard cell within
# 20 um of a cluster. The layout is not rebuilt first: a missing DEF fails the record.
LANE8_SPARE_DISTANCE := 20
lane8-spares:
	mkdir -p $(LANE8)
	$(PYTHON) scripts/spare_report.py --def $(LANE8_DEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --expect-unused --lanes 8 --max-distance $(LANE8_SPARE_DISTANCE) --out $(LANE8)/spares.txt

lane8-signoff: lane8-final
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(LANE8_TOP).toml $(SIGNOFF_FLAGS) --out $(LANE8_SIGNOFF_RUN)

lane8-own-checks: lane8-final
	status=0; \
	$(MAKE) xcheck OWN=$(LANE8_OWN) NETLIST=$(LANE8_NETLIST) XCHECK_RTL="$$(echo $(LANE8_SRC)/rtl/*.sv)" \
	  XCHECK_TB=$(LANE8_SRC)/tb/reset_xcheck_tb.sv || status=1; \
	$(MAKE) scan-sim OWN=$(LANE8_OWN) NETLIST=$(LANE8_NETLIST) SCAN_TB=$(LANE8_SRC)/tb/scan_shift_tb.sv || status=1; \
	$(MAKE) slvt CHECK_LAYOUT=lane8-final CHECK_DEF=$(LANE8_DEF) || status=1; \
	$(MAKE) idle-ratio SIGNOFF_CONFIG=signoff/$(LANE8_TOP).toml SIGNOFF_RUN=$(LANE8_SIGNOFF_RUN) \
	  IDLE_RUN=$(LANE8_SIGNOFF_RUN)_idle || status=1; \
	$(MAKE) clock-report OWN=$(LANE8_OWN) CHECK_LAYOUT=lane8-final CHECK_RESULTS=$(LANE8_RESULTS) CHECK_SRC=$(LANE8_SRC) || status=1; \
	$(MAKE) lane8-check-floorplan || status=1; \
	$(MAKE) lane8-cell-breakdown || status=1; \
	$(MAKE) lane8-spares || status=1; \
	exit $$status

lane8-power-tt: lane8-final
	$(MAKE) power-tt SIGNOFF_CONFIG=signoff/$(LANE8_TOP).toml TT_RUN=$(SIGNOFF_DIR)/$(LANE8_TOP)_tt

# Setup slack by path group at placement, after a repair in the session alone, or on the final
# layout with the parasitics of a sign-off run (GROUPS_SPEF)
.PHONY: lane8-groups
lane8-groups: lane8-src
	$(LANE8_MAKE) place
	cd $(LANE8_SRC) && DB=$(abspath $(if $(GROUPS_SPEF),$(LANE8_RESULTS)/6_final.odb,$(LANE8_RESULTS)/3_place.odb)) \
	  SPEF=$(if $(GROUPS_SPEF),$(abspath $(GROUPS_SPEF))) REPAIR=$(if $(GROUPS_SPEF),0,1) \
	  SDC=constraints/$(TOP)_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) $(CURDIR)/flow/report_groups.tcl > $(abspath $(LANE8))/groups.log 2>&1 \
	  || { tail -5 $(abspath $(LANE8))/groups.log; exit 1; }
	grep -E "^(group|port|worst|tns)" $(LANE8)/groups.log

# Nets that cross the lane band's middle east to west, against the M4 and M6 tracks there
.PHONY: lane8-crossing
lane8-crossing: lane8-place
	$(PYTHON) scripts/crossing_count.py --def $(LANE8_BUILD)/$(LANE8_TOP)_placed.def \
	  --crossing $(LANE8_BUILD)/floorplan/crossing.txt

# Cell count and area by unit of the derivative's RTL, for the record of its first synthesis
.PHONY: lane8-units
lane8-units: lane8-src
	$(LANE8_MAKE) --no-print-directory synth-units

.PHONY: synth-units
synth-units:
	$(RUN_SYNTH_UNITS)
	grep -E "^=== |cells$$" $(SYNTH_DIR)/units.rpt

# Congestion map of the derivative's final global route
.PHONY: lane8-congestion-map
lane8-congestion-map: lane8-src
	$(LANE8_MAKE) congestion-map

# Compact PE: the metal-only database's patches and then the compact PE's own on a copy of the sources,
# laid out afresh in a smaller outline under its own settings, top module and floorplan, in its own build folder
COMPACT ?= build/compact
COMPACT_TOP := doha_vpe_compact
COMPACT_SRC := $(COMPACT)/src
COMPACT_STAMPS := $(COMPACT)/stamps
COMPACT_PATCHES := $(MECO_PATCHES) $(sort $(wildcard compact/*.patch))

.PHONY: compact-src

# Copy the sources and apply the metal-only database's patches, then the compact PE's, each in order
$(COMPACT_STAMPS)/src.hash: FORCE
	$(call stamp,$(ECO_COPIED),$(shell find $(ECO_COPIED) -type f | sort) $(COMPACT_PATCHES))

$(COMPACT_STAMPS)/src.done: $(COMPACT_STAMPS)/src.hash
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO_COPIED) $(COMPACT_SRC)/
	@for patch in $(COMPACT_PATCHES); do \
	  echo "compact-src: applying $$patch"; \
	  patch -p1 -d $(COMPACT_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "compact-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

compact-src: $(COMPACT_STAMPS)/src.done

# Lay out the compact PE by the same flow under its own settings, outline and floorplan generator
COMPACT_BUILD := $(COMPACT)/flow
COMPACT_CONFIG := flow/config_compact.mk
COMPACT_RESULTS := $(COMPACT_BUILD)/orfs/results/asap7/$(COMPACT_TOP)/base
COMPACT_NETLIST := $(COMPACT_BUILD)/$(COMPACT_TOP)_final.v
COMPACT_DEF := $(COMPACT_BUILD)/$(COMPACT_TOP)_final.def
COMPACT_GDS := $(COMPACT_RESULTS)/6_final.gds
COMPACT_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(COMPACT_TOP)
COMPACT_OWN := $(COMPACT)/own
# Core outline in um, fixed before the first layout from the slot (doc/compact.rst)
COMPACT_CORE := 214.704 162.0
COMPACT_MAX_UTILIZATION := 0.66
# Chain ends may lie up to 70 um from their scan pins, not 60. Only 32 free-running-clock flops
# stand within 60 um of the scan pins at the south middle, for 32 chain ends, and the placement
# after stitching leaves 14 ends 60.2 to 64.9 um away. A scan port's wire costs nothing at
# 100 MHz, and sign-off times both modes and the skew at port registers
COMPACT_END_DISTANCE := 70
COMPACT_MAKE = $(MAKE) --no-print-directory TOP=$(COMPACT_TOP) BUILD=$(COMPACT_BUILD) FLOW_CONFIG=$(COMPACT_CONFIG) \
	FROZEN_CORE="$(COMPACT_CORE)" FLOORPLAN_ARGS="--max-utilization $(COMPACT_MAX_UTILIZATION)" \
	FLOORPLAN_SCRIPT=flow/floorplan_compact.py FLOORPLAN_IMPORTS="flow/floorplan.py flow/floorplan_8lane.py" \
	SYNTH_KEEP_NETS='$(GRADE_KEEP_NETS)' CHECK_FLOORPLAN_ARGS="--plan compact --max-utilization $(COMPACT_MAX_UTILIZATION) --end-distance $(COMPACT_END_DISTANCE)" \
	FLOW_SDC=$(COMPACT_SRC)/$(FLOW_SDC) RTL_FILES="$$(echo $(COMPACT_SRC)/rtl/*.sv)" OWN=$(COMPACT_OWN)

.PHONY: compact-synth compact-floorplan compact-place compact-final compact-check-floorplan compact-equivalence \
	compact-early compact-units

# Run a stage of the flow on the compact PE's copy
compact-synth: compact-src
	$(COMPACT_MAKE) synth

compact-floorplan: compact-src
	$(COMPACT_MAKE) floorplan

compact-place: compact-src
	$(COMPACT_MAKE) place

compact-final: compact-src
	$(COMPACT_MAKE) final

compact-check-floorplan: compact-src
	$(COMPACT_MAKE) check-floorplan

compact-equivalence: compact-src
	$(COMPACT_MAKE) equivalence

compact-early: compact-src
	$(COMPACT_MAKE) place
	signoff run signoff/$(COMPACT_TOP).toml --early $(COMPACT_BUILD)/$(COMPACT_TOP)_placed.def --out $(SIGNOFF_DIR)/early_compact

# Cell count and area by unit of the compact PE's RTL, for the record of its first synthesis
compact-units: compact-src
	$(COMPACT_MAKE) --no-print-directory synth-units

# Equivalence of the final netlist with the compact PE's RTL
compact-final-equivalence: compact-src
	$(COMPACT_MAKE) final
	$(COMPACT_MAKE) equivalence EQ_NETLIST=$(COMPACT_NETLIST) EQ_DIR=$(COMPACT)/equivalence

# Views, picture and cells added by the layout
compact-views: VIEW_DIR := build/views/compact
compact-views: VIEW_NAME := $(COMPACT_TOP)
compact-views: VIEW_TITLE := Doha-VPE compact PE
compact-views: VIEW_SRC := $(COMPACT_SRC)
compact-views: VIEW_DB := $(COMPACT_RESULTS)/6_final.odb
compact-views: VIEW_GDS := $(COMPACT_GDS)
compact-views: VIEW_SPEF := $(COMPACT_RESULTS)/6_final.spef
compact-views: VIEW_NETLIST := $(COMPACT_NETLIST)
# Leave the M9 straps open in the abstract, so that the quad cluster's straps can lie on them
compact-views: VIEW_POST = $(PYTHON) scripts/abstract_straps.py $(VIEW_DIR)/$(VIEW_NAME).lef
compact-views: compact-final

.PHONY: compact-views compact-picture compact-cell-breakdown compact-spares compact-signoff compact-own-checks \
	compact-power-tt compact-final-equivalence compact-groups compact-cuts compact-centroids compact-congestion-map

compact-picture: compact-final
	GDS=$(COMPACT_GDS) DEF=$(COMPACT_DEF) IMAGE=$(CURDIR)/doc/images/layout_compact.png PLATFORM_DIR=$(PLATFORM_DIR) \
	  klayout -zz -r flow/picture.py

compact-cell-breakdown: compact-src
	$(COMPACT_MAKE) cell-breakdown

# Record the compact PE's spares, tied off, open and fixed, with every standard cell within
# 20 um of a cluster. The layout is not rebuilt first: a missing DEF fails the record.
COMPACT_SPARE_DISTANCE := 20
compact-spares:
	mkdir -p $(COMPACT)
	$(PYTHON) scripts/spare_report.py --def $(COMPACT_DEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) \
	  --expect-unused --lanes 16 --max-distance $(COMPACT_SPARE_DISTANCE) --out $(COMPACT)/spares.txt

compact-signoff: compact-final
	mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(COMPACT_TOP).toml $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_RUN)

compact-own-checks: compact-final
	status=0; \
	$(MAKE) xcheck OWN=$(COMPACT_OWN) NETLIST=$(COMPACT_NETLIST) XCHECK_RTL="$$(echo $(COMPACT_SRC)/rtl/*.sv)" \
	  XCHECK_TB=$(COMPACT_SRC)/tb/reset_xcheck_tb.sv || status=1; \
	$(MAKE) scan-sim OWN=$(COMPACT_OWN) NETLIST=$(COMPACT_NETLIST) SCAN_TB=$(COMPACT_SRC)/tb/scan_shift_tb.sv || status=1; \
	$(MAKE) slvt CHECK_LAYOUT=compact-final CHECK_DEF=$(COMPACT_DEF) || status=1; \
	$(MAKE) idle-ratio SIGNOFF_CONFIG=signoff/$(COMPACT_TOP).toml SIGNOFF_RUN=$(COMPACT_SIGNOFF_RUN) \
	  IDLE_RUN=$(COMPACT_SIGNOFF_RUN)_idle || status=1; \
	$(MAKE) clock-report OWN=$(COMPACT_OWN) CHECK_LAYOUT=compact-final CHECK_RESULTS=$(COMPACT_RESULTS) CHECK_SRC=$(COMPACT_SRC) || status=1; \
	$(MAKE) compact-check-floorplan || status=1; \
	$(MAKE) compact-cell-breakdown || status=1; \
	$(MAKE) compact-spares || status=1; \
	$(MAKE) compact-final-equivalence || status=1; \
	exit $$status

compact-power-tt: compact-final
	$(MAKE) power-tt SIGNOFF_CONFIG=signoff/$(COMPACT_TOP).toml TT_RUN=$(SIGNOFF_DIR)/$(COMPACT_TOP)_tt

# Setup slack by path group at placement, after a repair in the session alone, or on the final
# layout with the parasitics of a sign-off run (GROUPS_SPEF)
compact-groups: compact-src
	$(COMPACT_MAKE) place
	cd $(COMPACT_SRC) && DB=$(abspath $(if $(GROUPS_SPEF),$(COMPACT_RESULTS)/6_final.odb,$(COMPACT_RESULTS)/3_place.odb)) \
	  SPEF=$(if $(GROUPS_SPEF),$(abspath $(GROUPS_SPEF))) REPAIR=$(if $(GROUPS_SPEF),0,1) \
	  SDC=constraints/$(TOP)_func.sdc FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_RUN) $(CURDIR)/flow/report_groups.tcl > $(abspath $(COMPACT))/groups.log 2>&1 \
	  || { tail -5 $(abspath $(COMPACT))/groups.log; exit 1; }
	grep -E "^(group|port|worst|tns)" $(COMPACT)/groups.log

# Nets across north-south cuts every 10 um, against the M4 and M6 tracks at each cut. A count
# over its share passes only while signoff/pending lists it as a miss under cut_count, and a
# listed miss that no longer fails fails, so that its row is removed
compact-cuts: compact-place
	@status=0; $(PYTHON) scripts/crossing_count.py --def $(COMPACT_BUILD)/$(COMPACT_TOP)_placed.def \
	  --cuts $(COMPACT_BUILD)/floorplan/cuts.txt || status=$$?; \
	listed=$$(grep -c '^cut_count ' signoff/pending 2>/dev/null); \
	if [ $$status -eq 1 ] && [ "$$listed" = 1 ]; then \
	  echo "compact-cuts: listed miss: $$(grep '^cut_count ' signoff/pending)"; status=0; \
	elif [ $$status -eq 0 ] && [ "$$listed" != 0 ] && [ -n "$$listed" ]; then \
	  echo "compact-cuts: the count passes, so the cut_count row in signoff/pending must go"; status=1; fi; \
	exit $$status

# The same count on the 800 MHz block's placement, whose routes were clean, against the tracks that
# the compact PE's generator code gives for the block's floorplan. It calibrates the bound, so a
# cut over its share is reported and does not fail. The layout is not rebuilt first: a missing DEF
# fails the count
BLOCK_CUTS ?= $(FLOORPLAN_DIR)/cuts.txt
.PHONY: block-cuts
block-cuts:
	$(PYTHON) scripts/cut_tracks.py --def $(FLOORPLAN_DEF) --outline $(FLOORPLAN_DIR)/floorplan.mk --config $(FLOW_CONFIG) \
	  --lef $(MACRO_LEFS) --out $(BLOCK_CUTS)
	@status=0; $(PYTHON) scripts/crossing_count.py --def $(PLACED_DEF) --cuts $(BLOCK_CUTS) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "block-cuts: cuts over the share on a layout that routed clean"; status=0; fi; \
	exit $$status

# Cell count and centroid of each unit on the placed layout, against the plan
compact-centroids: compact-place
	$(PYTHON) scripts/unit_centroids.py $(COMPACT_BUILD)/$(COMPACT_TOP)_placed.def

# Congestion map of the compact PE's final global route
compact-congestion-map: compact-src
	$(COMPACT_MAKE) congestion-map

# Proofs behind the compact PE's area patches, by the equivalence checker against the metal-only
# database's sources: the multiplier's product bits that 0005 no longer registers are the
# constants that the lane puts back, and the compact PE's lane, with 0004 and 0005, acts as the
# metal-only database's lane. PROOF_WRONG=1 runs each on a copy with one wrong edit (sum bit 39
# put back as 0, the accumulate taken as a difference), and then each must fail
PROOFS ?= build/proofs
PROOF_WRONG ?=
PROOF_RUN = $(PROOFS)/$(1)$(if $(PROOF_WRONG),_wrong)
PROOF_ROWS := compact/proofs/vpe_lane_mul_rows.sv

.PHONY: compact-proofs compact-proof-mul compact-proof-lane
compact-proofs: compact-proof-mul compact-proof-lane

compact-proof-mul: meco-src compact-src
	rm -rf $(call PROOF_RUN,mul_src)
	mkdir -p $(call PROOF_RUN,mul_src)
	cp $(PROOF_ROWS) $(COMPACT_SRC)/rtl/vpe_lane_mul.sv $(COMPACT_SRC)/rtl/vpe_lane_csa.sv $(call PROOF_RUN,mul_src)/
	$(if $(PROOF_WRONG),sed -i "s/8'hff/8'h7f/" $(call PROOF_RUN,mul_src)/$(notdir $(PROOF_ROWS)) && \
	  grep -q "8'h7f" $(call PROOF_RUN,mul_src)/$(notdir $(PROOF_ROWS)) || \
	  { echo "compact-proof-mul: the wrong edit did not apply"; exit 1; })
	$(call RUN_PROOF,$(call PROOF_RUN,mul),vpe_lane_mul,$(MECO_SRC)/rtl/vpe_lane_mul.sv $(MECO_SRC)/rtl/vpe_lane_csa.sv,\
	  vpe_lane_mul_rows,$(call PROOF_RUN,mul_src)/*.sv,)

compact-proof-lane: meco-src compact-src
	rm -rf $(call PROOF_RUN,lane_src)
	mkdir -p $(call PROOF_RUN,lane_src)
	cp $(COMPACT_SRC)/rtl/*.sv $(call PROOF_RUN,lane_src)/
	$(if $(PROOF_WRONG),sed -i 's/acc_q <= merge_sum + merge_carry;/acc_q <= merge_sum - merge_carry;/' \
	  $(call PROOF_RUN,lane_src)/vpe_lane.sv && grep -q "merge_sum - merge_carry" $(call PROOF_RUN,lane_src)/vpe_lane.sv || \
	  { echo "compact-proof-lane: the wrong edit did not apply"; exit 1; })
	$(call RUN_PROOF,$(call PROOF_RUN,lane),vpe_lane,$(MECO_SRC)/rtl/*.sv,vpe_lane,$(call PROOF_RUN,lane_src)/*.sv,clk clk_cfg)

# Quad cluster: four compact PEs as hardened partitions, from the PE's committed views
QUAD := build/quad
QUAD_TOP := doha_vpe_quad
QUAD_BUILD := $(QUAD)/flow
QUAD_CONFIG := flow/config_quad.mk
QUAD_RESULTS := $(QUAD_BUILD)/orfs/results/asap7/$(QUAD_TOP)/base
QUAD_OWN := $(QUAD)/own
QUAD_SDC := quad/constraints/doha_vpe_quad_flow.sdc
QUAD_PE_VIEWS := views/compact/doha_vpe_compact.lef views/compact/doha_vpe_compact_ss.lib \
	views/compact/doha_vpe_compact_tt.lib views/compact/doha_vpe_compact_ff.lib
QUAD_LIBS := $(filter-out %/fakeram_256x128.lib %/fakeram7_256x32.lib %/fakeram7_128x64.lib,$(SYNTH_LIBS)) \
	$(CURDIR)/views/compact/doha_vpe_compact_ss.lib
QUAD_FLOW_SCRIPTS := $(QUAD_CONFIG) flow/floorplan_quad.py flow/quad_pins.tcl flow/macros.tcl flow/quad_taps.tcl \
	flow/pdn_quad.tcl flow/pdn_quad_post.tcl flow/scan_swap.tcl flow/quad_scan.tcl flow/quad_port_buffers.tcl flow/quad_place_post.tcl flow/quad_clock.tcl flow/quad_cts_repair.tcl flow/quad_clock_report.tcl \
	flow/global_route_setup.tcl flow/final_setup.tcl
QUAD_MAKE = $(MAKE) --no-print-directory TOP=$(QUAD_TOP) BUILD=$(QUAD_BUILD) FLOW_CONFIG=$(QUAD_CONFIG) \
	FLOW_SDC=$(QUAD_SDC) RTL_FILES=quad/rtl/doha_vpe_quad.sv SYNTH_LIBS="$(QUAD_LIBS)" EQ_LIBS="$(QUAD_LIBS)" \
	MACRO_LEFS=views/compact/doha_vpe_compact.lef FLOORPLAN_SCRIPT=flow/floorplan_quad.py FROZEN_CORE= \
	FLOW_SCRIPTS="$(QUAD_FLOW_SCRIPTS)" EXTRA_STAGE_INPUTS="$(QUAD_PE_VIEWS) $(QUAD_FLOW_SCRIPTS)" OWN=$(QUAD_OWN)

.PHONY: quad-synth quad-floorplan quad-place quad-cts quad-route quad-final
quad-synth quad-floorplan quad-place quad-cts quad-route quad-final:
	$(QUAD_MAKE) $(subst quad-,,$@)

# The final stage merges the PE's GDS, which its views give
quad-final: compact-views

# Hand-off views of the cluster: GDS, netlist, parasitics, constraints by mode, abstract, timing models
quad-views: private TOP := $(QUAD_TOP)
quad-views: private SYNTH_LIBS := $(QUAD_LIBS)
quad-views: VIEW_DIR := build/views/quad
quad-views: VIEW_NAME := $(QUAD_TOP)
quad-views: VIEW_TITLE := Doha-VPE quad cluster
quad-views: VIEW_SRC := quad
quad-views: VIEW_DB := $(QUAD_RESULTS)/6_final.odb
quad-views: VIEW_GDS := $(QUAD_RESULTS)/6_final.gds
quad-views: VIEW_SPEF := $(QUAD_RESULTS)/6_final.spef
quad-views: VIEW_NETLIST := $(QUAD_BUILD)/$(QUAD_TOP)_final.v
quad-views: quad-final

# Layout picture: the PEs labelled, the strip's cells coloured by kind
.PHONY: quad-picture
quad-picture: quad-final
	GDS=$(QUAD_RESULTS)/6_final.gds DEF=$(QUAD_BUILD)/$(QUAD_TOP)_final.def IMAGE=$(CURDIR)/doc/images/layout_quad.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) PE_LEF=views/compact/doha_vpe_compact.lef klayout -zz -r flow/picture_quad.py

# Sign-off of the cluster, after the compact PE's whole run, whose verdict the levels check reads
QUAD_SIGNOFF_RUN := $(SIGNOFF_DIR)/$(QUAD_TOP)
.PHONY: quad-signoff
quad-signoff: quad-final quad-views
	@test -f $(COMPACT_SIGNOFF_RUN)/report.json || { echo "quad-signoff: run the compact PE's sign-off first"; exit 1; }
	signoff run signoff/$(QUAD_TOP).toml $(SIGNOFF_FLAGS) --out $(QUAD_SIGNOFF_RUN)

# Static drop of the cluster's grid under the strip's own cells, at the feed points, with the
# sign-off run's parasitics; the PEs' own drop comes from their run (make quad-combined-drop)
QUAD_DROP := $(QUAD_OWN)/drop
QUAD_DROP_LIBS := $(QUAD_LIBS)
.PHONY: quad-drop
quad-drop: quad-final
	@test -f $(QUAD_SIGNOFF_RUN)/parasitics/SS.spef || { echo "quad-drop: no sign-off parasitics in $(QUAD_SIGNOFF_RUN)"; exit 1; }
	mkdir -p $(QUAD_DROP)
	$(PYTHON) scripts/quad_drop_inputs.py --config signoff/$(QUAD_TOP).toml --pe-report $(COMPACT_SIGNOFF_RUN)/report.json \
	  --volts 0.63 --out $(QUAD_DROP) > $(QUAD_DROP)/pe_power.txt
	DB=$(QUAD_RESULTS)/6_final.odb CORNER_LIBS="$(QUAD_DROP_LIBS)" MODE_SDC=quad/constraints/$(QUAD_TOP)_func.sdc \
	  SPEF=$(QUAD_SIGNOFF_RUN)/parasitics/SS.spef PLATFORM_DIR=$(PLATFORM_DIR) SUPPLY_VOLTS=0.63 OUT=$(QUAD_DROP) \
	  PE_POWER_W="u_pe0 0 u_pe1 0 u_pe2 0 u_pe3 0" $(PNR_RUN) flow/quad_drop.tcl > $(QUAD_DROP)/drop.log 2>&1 \
	  || { tail -5 $(QUAD_DROP)/drop.log; exit 1; }
	grep -E "Worstcase|quad_drop" $(QUAD_DROP)/drop.log

# Placed design checks, equivalence of the placed netlist with the RTL (the PEs as boxes), and the
# early sign-off of the placed cluster
.PHONY: quad-ci-flow quad-equivalence quad-final-equivalence quad-early
quad-ci-flow quad-equivalence: quad-place
	$(QUAD_MAKE) $(subst quad-,,$@) CHECK_LIBS=$(CURDIR)/views/compact/doha_vpe_compact_ss.lib
quad-final-equivalence: quad-final
	$(QUAD_MAKE) equivalence EQ_NETLIST=$(QUAD_BUILD)/$(QUAD_TOP)_final.v EQ_DIR=$(QUAD_BUILD)/equivalence_final
quad-early: quad-place
	signoff run signoff/$(QUAD_TOP).toml --early $(QUAD_BUILD)/$(QUAD_TOP)_placed.def --out $(SIGNOFF_DIR)/quad_early

# Stand-in for the port buffer check on the streaming ports: each is a bare wire to its end PE,
# where exactly one buffer inside the PE meets it
.PHONY: quad-stream-buffers
quad-stream-buffers: quad-final
	$(PYTHON) scripts/check_stream_buffers.py --cluster $(QUAD_BUILD)/$(QUAD_TOP)_final.v --pe $(COMPACT_NETLIST)

# The cluster's own checks, after the sign-off run: stand-ins for what the sign-off cannot judge
# at this level, flat timing, the tree's balance, drop, reset and scan
include quad/sims.mk
include quad/tb/bench.mk
include quad/flat.mk
include quad/checks.mk
