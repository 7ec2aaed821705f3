# Quad cluster cases, model tests and bench

QUAD_TB_BUILD := build/quadtb
QUAD_FOUR_STATE := $(QUAD_TB_BUILD)/four_state
QUAD_BENCH_RUNS := workload chain stall error reset control patterns
QUAD_BENCH_FILES = $(shell $(PYTHON) -c "import json; d = json.load(open('design_quad.json')); \
	print(' '.join(d['files'] + d['bench']['files']))")

.PHONY: quad-cases quad-cases-check quad-model-tests quad-bench quad-bench-mutants quad-bench-four-state

# Write the cases from the model, or compare the committed ones with what it writes
quad-cases:
	$(PYTHON) model/make_quad_cases.py

quad-cases-check:
	$(PYTHON) model/make_quad_cases.py --check

quad-model-tests:
	$(PYTHON) -m pytest -q model/test_quad_model.py

# Run the bench as the sign-off runs it, then its coverage and mutants
quad-bench:
	signoff run signoff/doha_vpe_quad.toml --only design,bench --out $(QUAD_TB_BUILD)/so_bench

quad-bench-mutants:
	signoff run signoff/doha_vpe_quad.toml --only coverage,mutants --out $(QUAD_TB_BUILD)/so_mut

# Run each run of the bench once in the four-state simulator, with the kit's cell models
quad-bench-four-state: $(addprefix quad-four-state-,$(QUAD_BENCH_RUNS))

quad-four-state-%:
	$(MAKE) $(CELL_MODELS)
	@mkdir -p $(QUAD_FOUR_STATE)
	printf '%s\n' -I. $(CELL_MODELS) $(QUAD_BENCH_FILES) +test=$* +period_ns=1.25 > $(QUAD_FOUR_STATE)/$*.f
	$(call RUN_SIM,$(QUAD_FOUR_STATE)/$*.f,doha_vpe_quad_tb,$(QUAD_FOUR_STATE)/$*.log)
