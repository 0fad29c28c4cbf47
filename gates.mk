GATE_JOBS ?= 4
GATE_THREADS ?= 1
GATE_SEED ?= 1
GATE_DIR ?= build/gates

.PHONY: gate-tests gate-tests-bad-inputs xcheck-gates-bad-input

# Every run starts the unit from a random state, so that a gate that misses a reset or flush term leaves its
# bank in a state that the bench can see.
gate_harness = $(PYTHON) tests/gates/gate_tests.py --jobs $(GATE_JOBS) \
	--option '$$(call random_start,cdu,$(GATE_SEED))'

gate-tests:
	SIM_THREADS=$(GATE_THREADS) $(gate_harness) --cases 'tests/gates/*.cases' --survivors tests/gates/survivors \
		--build $(GATE_DIR)

# Each check of the harness is run once on a bad input and must fail with its own message.
gate-tests-bad-inputs:
	SIM_THREADS=$(GATE_THREADS) tests/gates/bad_inputs.sh $(GATE_DIR)_bad_inputs $(gate_harness)

# The four-state check must fail on a tag bank gate opened by a register that is never reset.
xcheck-gates-bad-input:
	tests/xcheck/bad_input.sh
