# Quad cluster flat timing

include tools/flat.mk

PYTHON ?= python3
FLAT := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Final netlists and parasitics of both levels from their sign-off runs. FLAT_QUAD_SPEF names one
# file for every corner instead, such as the flow's own extraction (ASAP7 has one set of RC rules).
FLAT_QUAD_RUN ?= build/signoff/doha_vpe_quad
FLAT_PE_RUN ?= build/signoff/doha_vpe_compact
FLAT_QUAD_NETLIST ?= $(FLAT_QUAD_RUN)/layout/final.v
FLAT_QUAD_SPEF ?=
flat_quad_spef = $(or $(FLAT_QUAD_SPEF),$(FLAT_QUAD_RUN)/parasitics/$(1).spef)

# Libraries of one corner: the cells in LVT and RVT, then the PE's SRAM macros, which have a
# typical view only
FLAT_SEQ_LIBS := $(foreach corner,$(FLAT_CORNERS),$(foreach vt,LVT RVT,$(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
flat_libs = $(foreach vt,LVT RVT,\
	$(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(FLAT_NLDM)/fakeram_256x128.lib $(FLAT_NLDM)/fakeram7_256x32.lib $(FLAT_NLDM)/fakeram7_128x64.lib

# Take the condition off the clock gates' clock arc, as sign-off does, since a gate whose enable
# is held at 1 passes no rising edge in the timer otherwise
$(FLAT)/liberty/%.lib: $(FLAT_NLDM)/%.lib
	mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "flat timing: no clock gate arc condition in $<"; exit 1; }
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.part
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@.part
	mv $@.part $@

# Run one session for each mode and corner into folder $(1), with the cluster's SPEF from $(2)
# (CORNER in it stands for the corner), since several corners in one session mix their delays
define FLAT_SESSIONS
	rm -rf $(1) && mkdir -p $(1)
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "flat timing: $${mode} $${corner}"; \
	  FLAT_MODE=$${mode} FLAT_CORNER=$${corner} FLAT_TOP=doha_vpe_quad FLAT_BLOCK=doha_vpe_compact \
	  FLAT_LIBS="$(call flat_libs,$${corner})" \
	  FLAT_TOP_NETLIST=$(FLAT_QUAD_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,$${corner},$(2)) \
	  FLAT_BLOCK_NETLIST=$(FLAT_PE_RUN)/layout/final.v FLAT_BLOCK_SPEF=$(FLAT_PE_RUN)/parasitics/$${corner}.spef \
	  FLAT_SDC=quad/constraints/doha_vpe_quad_$${mode}.sdc \
	  $(call RUN_FLAT,$(1)/$${mode}_$${corner}); \
	done; done
endef

FLAT_TABLE = $(PYTHON) scripts/flat_table.py --reports $(1) --block-run $(FLAT_PE_RUN) \
	--modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --out $(1)/table.txt

.PHONY: quad-flat-timing quad-flat-timing-late-pin quad-flat-timing-late-pin-fails

quad-flat-timing: $(FLAT_SEQ_LIBS)
	$(call FLAT_SESSIONS,$(FLAT)/real,$(call flat_quad_spef,CORNER))
	$(call FLAT_TABLE,$(FLAT)/real)

# The same check with u_pe2's clock pin made late: the wire from the cluster's tree to the pin gets
# FLAT_LATE_FACTOR times its resistance, which brings the pin 300 ps later at SS
FLAT_LATE_FACTOR ?= 2700
FLAT_LATE := $(FLAT)/late_pin

# Write the late pin's SPEF of each corner
define FLAT_LATE_SPEF
	rm -rf $(FLAT_LATE)/spef && mkdir -p $(FLAT_LATE)/spef
	@for corner in $(FLAT_CORNERS); do \
	  $(PYTHON) scripts/spef_scale.py $(subst CORNER,$${corner},$(call flat_quad_spef,CORNER)) \
	    $(FLAT_LATE)/spef/$${corner}.spef --instance u_pe2 --pin clk --factor $(FLAT_LATE_FACTOR) || exit 1; \
	done
endef

quad-flat-timing-late-pin: $(FLAT_SEQ_LIBS)
	$(FLAT_LATE_SPEF)
	$(call FLAT_SESSIONS,$(FLAT_LATE)/run,$(FLAT_LATE)/spef/CORNER.spef)
	$(call FLAT_TABLE,$(FLAT_LATE)/run)

# Pass only when the late pin fails the table at u_pe2's pins, not when an input is missing
quad-flat-timing-late-pin-fails: $(FLAT_SEQ_LIBS)
	$(FLAT_LATE_SPEF)
	$(call FLAT_SESSIONS,$(FLAT_LATE)/run,$(FLAT_LATE)/spef/CORNER.spef)
	@$(call FLAT_TABLE,$(FLAT_LATE)/run) > $(FLAT_LATE)/table.log; status=$$?; \
	  tail -3 $(FLAT_LATE)/table.log; \
	  if [ $$status -ne 1 ]; then echo "quad-flat-timing-late-pin-fails: the table gave $$status, not a miss"; exit 1; fi; \
	  grep -q '^miss: .*u_pe2/' $(FLAT_LATE)/table.log || { echo "quad-flat-timing-late-pin-fails: no miss at u_pe2"; exit 1; }; \
	  echo "quad-flat-timing-late-pin-fails: PASS, the late clock pin fails the table"
