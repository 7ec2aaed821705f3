# Quad cluster checks

QUAD_CHECKS ?= $(QUAD)/checks
QUAD_SIGNOFF_RUN ?= build/signoff/doha_vpe_quad
QUAD_PE_RUN ?= build/signoff/doha_vpe_compact
QUAD_PE_LEF := views/compact/doha_vpe_compact.lef
QUAD_FINAL_DEF = $(QUAD_BUILD)/$(QUAD_TOP)_final.def
QUAD_PLACED_DEF = $(QUAD_BUILD)/$(QUAD_TOP)_placed.def

.PHONY: quad-check-floorplan quad-clock-balance quad-combined-drop

# PEs, die, pins, rows and cells of the placed and final layouts, and the links straight on M4
quad-check-floorplan:
	$(PYTHON) scripts/check_quad_floorplan.py --placed $(QUAD_PLACED_DEF) --final $(QUAD_FINAL_DEF) \
	  --lef $(QUAD_PE_LEF) $(CELL_LEFS)

# Clock arrivals at each corner, one timing session a corner, judged at SS, with the sign-off run's
# parasitics. QUAD_CLOCK_PARASITICS = flow takes the flow's own extraction instead, and
# QUAD_CLOCK_LATE = "u_pe2 300" delays one PE's clock pin to see the check fail.
QUAD_CLOCK_PARASITICS ?= signoff
QUAD_CLOCK_LATE ?=
QUAD_CORNERS := SS TT FF
quad_view = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
quad_corner_libs = $(foreach vt,LVT RVT,$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(CURDIR)/views/compact/doha_vpe_compact_$(call quad_view,$(1)).lib
quad_spef = $(strip $(if $(filter flow,$(QUAD_CLOCK_PARASITICS)),$(QUAD_RESULTS)/6_final.spef,\
	$(QUAD_SIGNOFF_RUN)/parasitics/$(1).spef))
quad_clock_corner = test -f $(call quad_spef,$(1)) || \
	  { echo "quad-clock-balance: FAIL no parasitics $(call quad_spef,$(1))"; \
	    echo "quad-clock-balance: QUAD_CLOCK_PARASITICS = flow takes the flow's own"; exit 1; }; \
	QUAD_CORNER=$(1) QUAD_LIBS="$(call quad_corner_libs,$(1))" QUAD_DB=$(QUAD_RESULTS)/6_final.odb \
	  QUAD_SDC=quad/constraints/doha_vpe_quad_func.sdc QUAD_SPEF=$(call quad_spef,$(1)) \
	  QUAD_SPEF_SOURCE=$(QUAD_CLOCK_PARASITICS) QUAD_CLOCK_LATE="$(QUAD_CLOCK_LATE)" \
	  $(PNR_RUN) flow/report_quad_clocks.tcl > $(QUAD_CHECKS)/clocks_$(1).log 2>&1 || \
	  { grep -E "error|Error" $(QUAD_CHECKS)/clocks_$(1).log | tail -5; \
	    echo "quad-clock-balance: FAIL the $(1) timing run"; exit 1; };
quad-clock-balance:
	@mkdir -p $(QUAD_CHECKS)
	@case "$(QUAD_CLOCK_PARASITICS)" in signoff|flow) ;; \
	  *) echo "quad-clock-balance: FAIL QUAD_CLOCK_PARASITICS is signoff or flow, not $(QUAD_CLOCK_PARASITICS)"; \
	    exit 1;; esac
	@for file in $(QUAD_RESULTS)/6_final.odb $(QUAD_FINAL_DEF) $(QUAD_PE_RUN)/report.json; do \
	  test -f $$file || { echo "quad-clock-balance: FAIL no $$file"; exit 1; }; done
	@$(foreach corner,$(QUAD_CORNERS),echo "quad-clock-balance: timing $(corner)"; $(call quad_clock_corner,$(corner)))
	$(PYTHON) scripts/quad_clock_balance.py $(foreach corner,$(QUAD_CORNERS),$(QUAD_CHECKS)/clocks_$(corner).log) \
	  --pe-report $(QUAD_PE_RUN)/report.json --def $(QUAD_FINAL_DEF) --judge SS

# Each PE's own worst drop added to the cluster's drop at that PE, on each rail. The cluster's drop
# is the stand-in run's (make quad-drop), since the sign-off's drop check stops at this level.
# QUAD_DROP_RESULTS = $(QUAD_SIGNOFF_RUN) reads a sign-off run's drop results instead.
QUAD_DROP_RESULTS ?= $(QUAD_OWN)/drop
quad-combined-drop:
	$(PYTHON) scripts/combined_drop.py --cluster-run $(QUAD_DROP_RESULTS) --pe-run $(QUAD_PE_RUN) \
	  --def $(QUAD_FINAL_DEF) --lef $(QUAD_PE_LEF) --limits signoff/doha_vpe_quad.limits.toml

# The same on the placed layout alone, for continuous integration, which stops before routing
.PHONY: quad-check-placed-floorplan
quad-check-placed-floorplan:
	$(PYTHON) scripts/check_quad_floorplan.py --placed $(QUAD_PLACED_DEF) --placed-only --lef $(QUAD_PE_LEF) $(CELL_LEFS)
