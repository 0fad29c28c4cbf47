MUTANT_DIR ?= build/mutants
MUTANT_SEEDS ?= 2 3 4
MUTANT_CORES ?= 4
MUTANT_DRAWS = $(foreach seed,$(MUTANT_SEEDS),cdu_seed$(seed))
MUTANT_SURVIVORS ?= tests/mutants/survivors

.PHONY: mutant-draws mutant-counts mutant-counts-bad-inputs

# OTHER MUTANT DRAWS
# Sign-off judges the RTL with the default draw. These draws take other mutants from it, so that the bench is
# held to more than one sample. Every draw runs to its end and the target fails afterwards if any
# one failed, so that a single call shows all of their counts. make -j2 runs two draws side by side.
mutant-draws: $(addprefix mutant-draw-,$(MUTANT_DRAWS))
	@$(MAKE) --no-print-directory mutant-counts

# A draw that misses a bar by the sign-off count passes only when the unit tests that the survivor list names
# fail on its survivors, and they bring it to the bar (scripts/mutant_counts.py).
mutant-counts:
	@failed=""; \
	for draw in $(MUTANT_DRAWS); do \
		$(PYTHON) scripts/mutant_counts.py $(MUTANT_DIR)/$$draw --survivors $(MUTANT_SURVIVORS) \
			--work $(MUTANT_DIR)/$$draw.survivors || failed="$$failed $$draw"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant draws failed:$$failed"; exit 1; fi; \
	echo "mutant draws passed: $(MUTANT_DRAWS)"

# A draw is named after its configuration and seed (cdu_seed3). The run's exit status goes into a file beside
# its folder, where the summary above reads it.
mutant-draw-%: FORCE
	@mkdir -p $(MUTANT_DIR)
	@rm -f $(MUTANT_DIR)/$*.status
	signoff run signoff/$(word 1,$(subst _seed, ,$*)).toml --only mutants --seed $(word 2,$(subst _seed, ,$*)) \
		-j $(MUTANT_CORES) --out $(MUTANT_DIR)/$* > $(MUTANT_DIR)/$*.log 2>&1; echo $$? > $(MUTANT_DIR)/$*.status

# The counting on made-up draws of the survivors in the list, each of which must fail with its own message.
mutant-counts-bad-inputs:
	tests/mutants/bad_inputs.sh $(MUTANT_DIR)/bad_inputs
