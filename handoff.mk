FLOW_DIR ?= build/flow
GDS_DIR ?= build/gds
FLOW_SDC ?= constraints/cdu_flow.sdc
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_DIR ?= build/handoff
GRID_DIR ?= build/grid_em
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/cdu_$(corner).spef)

HANDOFF_VIEWS = cdu.gds cdu.lef cdu.v cdu_power.v cdu_func.sdc cdu_shift.sdc cdu_scan.def \
	$(foreach corner,$(HANDOFF_CORNERS),cdu_$(corner).lib cdu_$(corner).spef) scan_shift.log bist.log bist_fault.log \
	cdu_grid.sp

.PHONY: handoff

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@cd $(HANDOFF_DIR) && ls -l $(HANDOFF_VIEWS)

# DATABASE
# The final stage writes its database beside the DEF. The flow rewrites it in place, so every view is taken from
# one copy of it.
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.def ;

$(HANDOFF_WORK)/6_final.odb: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF_WORK)/6_final.def: $(FLOW_DIR)/6_final.def
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@

# $(call handoff_session,log name,SDC,outputs) runs one session of flow/handoff.tcl on the copy, and removes
# the outputs when it fails.
handoff_session = HANDOFF_DIR=$(HANDOFF_DIR) $(call layout,flow/handoff.tcl,$(2),$(HANDOFF_WORK)) \
	> $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; rm -f $(3); exit 1; }

# NETLISTS, PARASITICS, ABSTRACT
LAYOUT_VIEWS = $(HANDOFF_DIR)/cdu.v $(HANDOFF_DIR)/cdu_power.v $(HANDOFF_WORK)/cdu_abstract.lef \
	$(HANDOFF_WORK)/outline.txt

$(LAYOUT_VIEWS) &: $(HANDOFF_WORK)/6_final.odb flow/handoff.tcl flow/setup.tcl flow/settings.tcl
	HANDOFF_STEP=layout $(call handoff_session,layout,$(FLOW_SDC),$(LAYOUT_VIEWS))

# The router's own extraction reads other values than the one that sign-off times (slow setup -0.117 ns against
# -0.061 ns on r08), so the parasitics are extracted as sign-off extracts them, in OpenROAD from the final DEF.
OPENROAD ?= openroad

$(HANDOFF_SPEF) &: $(HANDOFF_WORK)/6_final.def flow/handoff.tcl
	HANDOFF_STEP=parasitics HANDOFF_DIR=$(HANDOFF_DIR) FLOW_DIR=$(HANDOFF_WORK) \
		$(OPENROAD) -no_splash -exit -threads $(THREADS) flow/handoff.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/parasitics.log; rm -f $(HANDOFF_SPEF); exit 1; }

# The obstructions are redrawn over the L and checked against the filled GDS around each pin.
$(HANDOFF_DIR)/cdu.lef: $(HANDOFF_WORK)/cdu_abstract.lef $(HANDOFF_WORK)/outline.txt $(HANDOFF_DIR)/cdu.gds \
		scripts/handoff_lef.py
	$(GDS_PYTHON) scripts/handoff_lef.py $< --outline $(HANDOFF_WORK)/outline.txt --tech $(HANDOFF_TECH_LEF) \
		--gds $(HANDOFF_DIR)/cdu.gds --output $@

$(HANDOFF_DIR)/cdu_scan.def: $(HANDOFF_WORK)/6_final.odb flow/handoff.tcl
	HANDOFF_STEP=scan $(call handoff_session,scan,$(FLOW_SDC),$@)
	grep "^scan chains" $(HANDOFF_WORK)/scan.log

# CONSTRAINTS
# The modes' SDC for the chip, and the layout's own SDC (func clock, scan_en free) that the timing models read.
MODE_SDC_INPUTS = constraints/cdu_environment.sdc constraints/cdu_func_ports.sdc flow/setup.tcl

$(HANDOFF_DIR)/cdu_func.sdc $(HANDOFF_DIR)/cdu_shift.sdc: $(HANDOFF_DIR)/cdu_%.sdc: constraints/cdu_%.sdc \
		$(MODE_SDC_INPUTS) $(HANDOFF_WORK)/6_final.odb $(HANDOFF_SPEF) flow/handoff.tcl
	HANDOFF_STEP=constraints HANDOFF_SDC=$@ $(call handoff_session,constraints_$*,$<,$@)

$(HANDOFF_WORK)/layout.sdc: $(FLOW_SDC) $(MODE_SDC_INPUTS) $(HANDOFF_WORK)/6_final.odb $(HANDOFF_SPEF) \
		flow/handoff.tcl
	HANDOFF_STEP=constraints HANDOFF_SDC=$@ $(call handoff_session,constraints_layout,$<,$@)

# TIMING MODELS
$(HANDOFF_DIR)/cdu_%.lib: $(HANDOFF_WORK)/layout.sdc $(HANDOFF_WORK)/6_final.odb $(HANDOFF_DIR)/cdu_%.spef \
		flow/handoff.tcl
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(call handoff_session,model_$*,$<,$@)

# GDS
$(HANDOFF_DIR)/cdu.gds: $(GDS_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# SCAN AND MEMORY TEST ON THE NETLIST
# Each log is kept only when its run passes.
$(HANDOFF_DIR)/scan_shift.log: $(HANDOFF_DIR)/cdu.v tests/scan/run.sh tests/scan/chains.py tests/scan/scan.mk \
		tests/scan/scan_tb.sv
	BUILD=$(abspath $(HANDOFF_WORK))/scan tests/scan/run.sh $(abspath $<) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	grep "^SCAN PASS" $@

$(HANDOFF_DIR)/bist.log: $(HANDOFF_DIR)/cdu.v tb/bench.mk $(wildcard tb/*.sv)
	$(MAKE) --no-print-directory -f tb/bench.mk run BUILD=$(abspath $(HANDOFF_WORK))/bist RUN=+test=bist \
		RTL='$$(netlist_options) $(abspath $<)'
	cp $(HANDOFF_WORK)/bist/run.log $@

# The faulty macro models on the same netlist: the run passes only when the result names exactly the faulty
# macros.
$(HANDOFF_DIR)/bist_fault.log: $(HANDOFF_DIR)/cdu.v tests/bist_fault/run.sh tests/bist_fault/macro_stuck.v \
		tb/bench.mk $(wildcard tb/*.sv)
	BUILD=$(abspath $(HANDOFF_WORK))/bist_fault RTL='$$(netlist_options) $(abspath $<)' tests/bist_fault/run.sh \
		> $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# READ-BACK CHECKS
# The checks run after make handoff and read the views as they stand, so a missing view fails its check and
# nothing is rebuilt. Each check writes its report to $(HANDOFF_DIR)/checks. All checks run even when one fails,
# and handoff-check fails if any of them failed or could not run.
HANDOFF_REPORTS = $(HANDOFF_DIR)/checks
HANDOFF_CHECKS = check-handoff-current check-handoff-lef check-handoff-models check-handoff-sdc check-handoff-scan \
	handoff-clocks check-handoff-release-lef
HANDOFF_MODES = func shift

# A timing model may differ from the block by 10 ps on any port. That is a twentieth of the setup uncertainty
# and a fifth of the hold uncertainty, so the chip keeps most of its margin even where the model errs.
MODEL_TOLERANCE = 0.010

.PHONY: handoff-check $(HANDOFF_CHECKS)

handoff-check:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		echo "== $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check failed:$$failed"; exit 1; fi; \
	echo "handoff-check passed"

# $(call readback,script,log name) runs one read-back session in the router, with the variables given before it.
readback = HANDOFF_DIR=$(HANDOFF_DIR) $(call layout,$(1),$(FLOW_SDC),$(HANDOFF_WORK)) > $(HANDOFF_WORK)/$(2).log 2>&1 || \
	{ tail -20 $(HANDOFF_WORK)/$(2).log; exit 1; }

# The views must come from the layout and GDS that the flow holds now.
check-handoff-current:
	cmp $(FLOW_DIR)/6_final.odb $(HANDOFF_WORK)/6_final.odb
	cmp $(FLOW_DIR)/6_final.def $(HANDOFF_WORK)/6_final.def
	cmp $(GDS_DIR)/6_final.gds $(HANDOFF_DIR)/cdu.gds

check-handoff-lef:
	@mkdir -p $(HANDOFF_REPORTS)
	rm -f $(HANDOFF_WORK)/lef_readback.txt
	HANDOFF_LEF=$(HANDOFF_DIR)/cdu.lef HANDOFF_DEF=$(HANDOFF_WORK)/6_final.def \
		READBACK_FILE=$(HANDOFF_WORK)/lef_readback.txt $(call readback,scripts/lef_readback.tcl,lef_readback)
	$(GDS_PYTHON) scripts/check_handoff_lef.py $(HANDOFF_WORK)/lef_readback.txt --gds $(HANDOFF_DIR)/cdu.gds \
		--report $(HANDOFF_REPORTS)/lef.rpt

check-handoff-models:
	@mkdir -p $(HANDOFF_REPORTS)
	rm -f $(HANDOFF_WORK)/timing_*.txt
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,block model, \
		HANDOFF_CORNER=$(corner) READBACK_SIDE=$(side) READBACK_FILE=$(HANDOFF_WORK)/timing_$(side)_$(corner).txt \
		$(call readback,scripts/timing_model_readback.tcl,timing_$(side)_$(corner)) &&)) true
	$(PYTHON) scripts/check_timing_models.py --tolerance $(MODEL_TOLERANCE) --report $(HANDOFF_REPORTS)/models.rpt \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_WORK)/timing_block_$(corner).txt \
		$(HANDOFF_WORK)/timing_model_$(corner).txt)

# Every mode at every corner; a session that fails to run leaves no result line, which fails the check.
check-handoff-sdc:
	@mkdir -p $(HANDOFF_REPORTS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(HANDOFF_DIR) \
		$(call layout,scripts/sdc_readback.tcl,$(FLOW_SDC),$(HANDOFF_WORK)) \
		> $(HANDOFF_WORK)/sdc_$(mode)_$(corner).log 2>&1;))
	$(PYTHON) scripts/check_sdc_readback.py --report $(HANDOFF_REPORTS)/sdc.rpt \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_$(mode)_$(corner).log))

# The scan DEF against the netlist, and the verdicts of the three runs on that netlist.
check-handoff-scan:
	@mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) scripts/check_scan_def.py $(HANDOFF_DIR)/cdu_scan.def --netlist $(HANDOFF_DIR)/cdu.v \
		--report $(HANDOFF_REPORTS)/scan.rpt
	grep -q "^SCAN PASS" $(HANDOFF_DIR)/scan_shift.log
	[ "$$(grep '^BENCH' $(HANDOFF_DIR)/bist.log | tail -n 1)" = "BENCH PASS" ]
	faults=$$(grep -c '^fault in' $(HANDOFF_DIR)/bist_fault.log) && [ "$$faults" -ge 3 ] && \
		[ "$$(grep -c '^BENCH PASS' $(HANDOFF_DIR)/bist_fault.log)" = "$$faults" ]
	! grep -q "BENCH FAIL" $(HANDOFF_DIR)/bist_fault.log

# CLOCK FIGURES
# Insertion delay from the clk pin to the registers and to the SRAM clock pins, one corner a session.
handoff-clocks:
	@mkdir -p $(HANDOFF_REPORTS)
	rm -f $(HANDOFF_WORK)/clocks_*.txt
	$(foreach corner,$(HANDOFF_CORNERS), \
		HANDOFF_CORNER=$(corner) CLOCK_REPORT=$(HANDOFF_WORK)/clocks_$(corner).txt \
		$(call readback,scripts/clock_insertion.tcl,clocks_$(corner)) &&) true
	{ echo "corner           group        pins     min    mean     max  spread (ns)"; \
		cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clocks_$(corner).txt); } > $(HANDOFF_REPORTS)/clocks.rpt
	cat $(HANDOFF_REPORTS)/clocks.rpt

# RELEASE 1.0 LEF
# Release 2.0 keeps release 1.0's ports, pins, pin order, outline and supply taps, so its LEF must equal release
# 1.0's pin by pin: shapes, layers, direction and use. Its wires and fill near the pins are its own, so the
# obstructions that the LEF redraws in the pin openings and the pins' antenna figures are reported and not held. Release 1.0's LEF is built from a checkout of its commit in a folder of
# its own.
RELEASE_1_0_COMMIT = 0bf7ef3
RELEASE_1_0_SOURCE = build/release_1.0

.PHONY: check-handoff-release-lef
check-handoff-release-lef: $(HANDOFF_DIR)/cdu.lef
	@mkdir -p $(HANDOFF_REPORTS)
	test -f $(RELEASE_1_0_SOURCE)/Makefile || git worktree add --force --detach $(RELEASE_1_0_SOURCE) $(RELEASE_1_0_COMMIT)
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_SOURCE) THREADS=$(THREADS) build/handoff/cdu.lef \
		> $(HANDOFF_WORK)/release_1.0_lef.log 2>&1 || { tail -20 $(HANDOFF_WORK)/release_1.0_lef.log; exit 1; }
	$(PYTHON) scripts/compare_lef.py --pins-only $(RELEASE_1_0_SOURCE)/build/handoff/cdu.lef $(HANDOFF_DIR)/cdu.lef \
		> $(HANDOFF_REPORTS)/release_lef.rpt; status=$$?; cat $(HANDOFF_REPORTS)/release_lef.rpt; exit $$status

# TAP MODEL
# The ten-port model of each rail's grid comes from the grid contract check, and must give back the tap currents
# and voltages of the runs that did not build it, both solved here and simulated from the written file in ngspice.
$(GRID_DIR)/model.json:
	@[ -s $@ ] || { echo "FAIL  $@ is missing: run make grid-em (make signoff runs it)"; exit 1; }

$(HANDOFF_DIR)/cdu_grid.sp: $(GRID_DIR)/model.json scripts/grid_model.py
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/grid_model.py write --model $< --spice $@
	$(PYTHON) scripts/grid_model.py readback --model $< --spice $@ > $(HANDOFF_WORK)/grid_model.log; \
		status=$$?; $(PYTHON) scripts/grid_model.py simulate --model $< --spice $@ >> $(HANDOFF_WORK)/grid_model.log \
		|| status=1; cat $(HANDOFF_WORK)/grid_model.log; [ $$status -eq 0 ] || { rm -f $@; exit 1; }
