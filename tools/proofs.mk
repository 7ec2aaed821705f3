# Doha-VPE proofs between RTL versions

YOSYS ?= yosys
PROOF_THREADS := 4
PROOF_BUDGET_S := 600

# Prove a candidate RTL equal to a golden one: folder, golden top, golden files, candidate top,
# candidate files, clocks. The checker reads word-level cells in the golden only, so the
# candidate's reference is lowered to generic gates by Yosys. Under mode replace the registers
# need not pair one to one, and every power-up of the candidate must act as one of the golden.
# Two clocks take control_rule off, so glitches on them are not looked for. Only exit status 0
# passes: a difference exits 1, and no answer within the budget exits 2
define RUN_PROOF
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(strip $(2)) -o $(1)/in/golden.v --findings $(1)/in/golden.findings $(3) \
	  > $(1)/golden.log 2>&1 || { tail -5 $(1)/golden.log; exit 1; }
	$(GATESYN) ref --top $(strip $(4)) -o $(1)/in/candidate_words.v --findings $(1)/in/candidate.findings $(5) \
	  > $(1)/candidate.log 2>&1 || { tail -5 $(1)/candidate.log; exit 1; }
	$(YOSYS) -q -l $(1)/lower.log -p "read_verilog -icells $(1)/in/candidate_words.v; hierarchy -top $(strip $(4)); \
	  flatten; techmap; opt_clean -purge; write_verilog -noattr -noexpr $(1)/in/candidate.v" \
	  > /dev/null 2>&1 || { tail -5 $(1)/lower.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/candidate.v', 'in/candidate_words.v.boxes']" \
	  "verilog_design1_top: '$(strip $(2))'" \
	  "verilog_design2_top: '$(strip $(4))'" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  $(if $(6),"clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(6),'$(clock)'))]") \
	  $(if $(word 2,$(6)),"control_rule: off") \
	  "threads: $(PROOF_THREADS)" \
	  "budget_wall_s: $(PROOF_BUDGET_S)" > $(1)/job.yaml
	@echo "proof: $(strip $(4)) against $(strip $(2)), log in $(1)/eqcheck.log"
	@cd $$(realpath $(1)) && /usr/bin/time -f "proof: %e s" -o time.txt $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; cat time.txt; grep -E "Found difference for|points that differ|Verdict" eqcheck.log | sed -E 's/^(\[[^]]*\] )+//'; \
	  exit $$status
endef
