ECO_DIR ?= build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_COPIED = rtl tb model tests tools scripts signoff design.json gates.mk mutants.mk
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)

.PHONY: eco-source eco-synth eco-tests eco-mutant-draws

# PATCHED SOURCES
# Release 2.4 is release 2.2's sources with the patches of eco/ applied to a copy. The design description of
# release 2.4 is the copy's, with its paths moved into the copy.
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/source.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum scripts/eco_design.py $(ECO_PATCHES) $(ECO_COPIED_FILES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) --output $@

# REFERENCE NETLIST
# The patched RTL is synthesized as the flow synthesizes release 2.2, as the reference of the sign-off's
# equivalence check. It is never laid out. The file list is read when the recipe runs, because the copy does not
# exist yet when make starts.
ECO_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

eco-synth: $(ECO_DIR)/synth/1_synth.v

$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/design.json $(FLOW_SDC) constraints/cdu_environment.sdc \
		constraints/cdu_func_ports.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	$(call synthesize,$(ECO_RTL),$(FLOW_SDC),$(dir $@)) > $(dir $@)1_synth.log 2>&1 || \
		{ tail -20 $(dir $@)1_synth.log; exit 1; }
	cat $(dir $@)synth_counts.txt

# TESTS OF THE PATCHED RTL
# The four-state check, the faulty-macro runs, the lane counts and the gate tests, each run in the copy.
eco-tests: $(ECO_DIR)/design.json
	$(ECO_SOURCE)/tests/xcheck/run.sh
	$(ECO_SOURCE)/tests/bist_fault/run.sh
	$(ECO_SOURCE)/tests/lanes/run.sh
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f gates.mk gate-tests PYTHON=$(PYTHON)

# The other mutant draws, on the patched RTL with the survivor list of the copy. Each runs from the copy's root,
# which has no Makefile of its own, so the draws and their count are called apart.
eco-mutant-draws: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f mutants.mk --eval 'FORCE:' \
		$(foreach seed,$(MUTANT_SEEDS),mutant-draw-cdu_seed$(seed)) MUTANT_CORES=$(MUTANT_CORES)
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f mutants.mk mutant-counts PYTHON=$(PYTHON)
