# Doha-VPE build

TOP := doha_vpe
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/doha_vpe_flow.sdc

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

.PHONY: all synth floorplan place cts route final gds ci-flow equivalence early check-floorplan clean FORCE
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
	$(call stamp,$(THREADS),$(SYNTH_DIR)/$(TOP).v $(FLOW_SDC) flow/floorplan.py $(FLOW_SCRIPTS) tools/tools.mk)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/$(TOP).v --lef $(CELL_LEFS) $(MACRO_LEFS) \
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
