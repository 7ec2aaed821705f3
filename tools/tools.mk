# Doha-VPE tool commands

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
THREADS := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM

# Slow corner, LVT and RVT, standard cells before the macros
SYNTH_LIBS := $(foreach vt,LVT RVT,\
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram7_256x32.lib $(NLDM)/fakeram7_128x64.lib

# Cells that neither scan nor the flow can take: DFFHQx4 has no scan twin, the rest
# are the kit's barred small cells, latches, negative-edge and asynchronous flops
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*

# Synthesis; SYNTH_KEEP_NETS names nets that must stay nets of their own
SYNTH_KEEP_NETS ?=
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_KEEP_NETS="$(SYNTH_KEEP_NETS)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(FLOW_SDC)
RUN_SYNTH = mkdir -p $(SYNTH_DIR) && rm -rf $(SYNTH_DIR)/stages && \
	$(SYNTH_ENV) $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# Place and route: the stock flow on laypnr, one stage at a time. Its step targets name no
# prerequisites, so they run in the order given only in a serial make: -j1, whatever -j the build has
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) DESIGN_HOME=$(CURDIR) \
	SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_SDC_FILE=$(abspath $(FLOW_SDC)) \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) FLOORPLAN_DIR=$(CURDIR)/$(FLOORPLAN_DIR) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/$(TOP).v \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) OR_SEED=1 \
	DONT_USE_CELLS="$(filter-out SDF*,$(DONT_USE))" SKIP_REPORT_METRICS=1
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(THREADS)

# Placed design checks; a constraint that matches nothing is a warning of the timer
UNMATCHED = names nothing|not found|matches nothing
CHECK_PLACED = $(PNR_RUN) -log $(BUILD)/check_placed.log flow/check_placed.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E "$(UNMATCHED)|check_placed:|Error" $(BUILD)/check_placed.log; \
	if [ $$status -ne 0 ] || grep -qE "$(UNMATCHED)" $(BUILD)/check_placed.log; then \
	  echo "ci-flow: FAIL"; exit 1; fi; \
	echo "ci-flow: PASS"

# Equivalence of the last netlist against the RTL
EQ_DIR = $(BUILD)/eqcheck
RUN_EQUIVALENCE = rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in && \
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(abspath $(RTL_FILES)) \
	  > $(EQ_DIR)/ref.log 2>&1 && \
	$(PYTHON) tools/eq_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v && \
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages && \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "hints: ['in/stages']" \
	  "constants: {scan_en: 0}" \
	  "budget_wall_s: 1800" > $(EQ_DIR)/job.yaml && \
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -20 $(CURDIR)/$(EQ_DIR)/eqcheck.log; exit $$status

# Four-state simulation of the project's own benches, from a file list; cells without delays
POPPY ?= poppy
RUN_SIM = $(POPPY) sim -f $(1) --top $(2) -nospecify > $(3) 2>&1; \
	status=$$?; grep -vE "warning" $(3) | tail -20; \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(3); then echo "$(2): FAIL"; exit 1; fi; \
	echo "$(2): PASS"

# Late change: the command that has a routed design take on a new netlist, and the flow's
# finish steps on the ECO's own variant of the results
ECO_UPDATE_TCL := tools/eco_update.tcl
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco WORK_HOME=$(abspath $(ECO_BASE))/orfs \
	FLOORPLAN_DIR=$(abspath $(ECO_BASE))/floorplan SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_DIR))/$(TOP).v

# Metal-only change: the flow's finish steps on the change's own variant of the grade's results
MECO_ORFS = $(ORFS) FLOW_VARIANT=meco WORK_HOME=$(abspath $(GRADE_BUILD))/orfs \
	FLOORPLAN_DIR=$(abspath $(GRADE_BUILD))/floorplan SYNTH_NETLIST_FILES=$(abspath $(GRADE_BUILD))/synth/$(TOP).v
