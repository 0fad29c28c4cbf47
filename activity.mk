# RTL ACTIVITY
# The workload run of the bench on the RTL dumps the unit's values, and the analysis reads the dump with the final
# netlist, the per-instance power of each window and the sign-off's endpoint slacks. A window is a name whose
# FIGURE lines the run prints, or NAME=START_NS:END_NS. Another run of the bench can be given in ACTIVITY_RUN,
# with windows by time.
ACTIVITY_RELEASE ?= 2.0
ACTIVITY_DIR ?= build/activity/$(ACTIVITY_RELEASE)
ACTIVITY_WINDOWS ?= branch_miss stream hit_loop quiet
ACTIVITY_RUN ?= +test=workload
ACTIVITY_POWER ?= build/power/$(ACTIVITY_RELEASE)/{window}/instances.tsv

ACTIVITY_DESIGN ?= design.json
ACTIVITY_NETLIST ?= $(FLOW_DIR)/6_final.v
ACTIVITY_SLACK ?= build/signoff/cdu/timing/func/slow_1p08V_125C/sta.tsv
ACTIVITY_HANDOFF ?= $(HANDOFF_DIR)

.PHONY: rtl-activity activity-run activity-gates activity-cut-gate activity-bad-inputs

# The bench writes no file, so the dump module of tests/power runs beside it. The design description is read when
# the recipe runs.
activity-run: $(ACTIVITY_DESIGN)
	@mkdir -p $(ACTIVITY_DIR)
	rm -f $(ACTIVITY_DIR)/workload.vcd
	bench=$$($(PYTHON) -c 'import json; \
		print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(ACTIVITY_DESIGN)"))["bench"]["files"]))'); \
	$(MAKE) --no-print-directory -f tb/bench.mk run DESIGN=$(ACTIVITY_DESIGN) BUILD=$(abspath $(ACTIVITY_DIR)) \
		LOG=$(abspath $(ACTIVITY_DIR))/workload.log TOP='$$(call dump_tops,cdu_tb,activity_dump)' \
		BENCH="$$bench $(CURDIR)/tests/power/activity_dump.sv" \
		RUN="$(ACTIVITY_RUN) +activity_vcd=$(abspath $(ACTIVITY_DIR))/workload.vcd"
	test -s $(ACTIVITY_DIR)/workload.vcd

rtl-activity: activity-run
	$(PYTHON) scripts/rtl_activity.py --log $(ACTIVITY_DIR)/workload.log --vcd $(ACTIVITY_DIR)/workload.vcd \
		--netlist $(ACTIVITY_NETLIST) --power-pattern '$(ACTIVITY_POWER)' $(if $(ACTIVITY_SLACK),--slack $(ACTIVITY_SLACK)) \
		$(addprefix --window ,$(ACTIVITY_WINDOWS)) --output $(ACTIVITY_DIR)

# CLOCK GATE LEAD
# The clock arrival at each clock gate of the layout against the mean arrival at its flops, at the slow corner.
ACTIVITY_GATE_COUNT ?= 179

activity-gates:
	@mkdir -p $(ACTIVITY_DIR)
	HANDOFF_CORNER=slow_1p08V_125C GATE_DB=$(ACTIVITY_HANDOFF)/work/6_final.odb GATE_COUNT=$(ACTIVITY_GATE_COUNT) \
		GATE_SPEF=$(ACTIVITY_HANDOFF)/cdu_slow_1p08V_125C.spef GATE_SDC=$(ACTIVITY_HANDOFF)/cdu_func.sdc \
		GATE_REPORT=$(abspath $(ACTIVITY_DIR))/gates.tsv \
		$(call layout,scripts/gate_timing.tcl,$(FLOW_SDC),$(ACTIVITY_DIR)) > $(ACTIVITY_DIR)/gates.log 2>&1 || \
		{ tail -20 $(ACTIVITY_DIR)/gates.log; exit 1; }
	cat $(ACTIVITY_DIR)/gates.tsv

# BAD INPUTS
# The analysis and the gate lead on their own inputs, which must pass, and on broken copies of them under
# ACTIVITY_DIR/bad_inputs, each of which must fail with its own message.
activity-bad-inputs: activity-run
	$(PYTHON) tests/power/activity_bad_inputs.py --folder $(ACTIVITY_DIR)/bad_inputs --log $(ACTIVITY_DIR)/workload.log \
		--vcd $(ACTIVITY_DIR)/workload.vcd --netlist $(ACTIVITY_NETLIST) --power-pattern '$(ACTIVITY_POWER)' \
		--slack $(ACTIVITY_SLACK) --handoff $(ACTIVITY_HANDOFF) --gate-count $(ACTIVITY_GATE_COUNT) --threads $(THREADS)

# A copy of the layout's database with the output of CUT_GATE left unconnected, written to CUT_OUTPUT.
activity-cut-gate:
	@mkdir -p $(ACTIVITY_DIR)
	CUT_DB=$(ACTIVITY_HANDOFF)/work/6_final.odb CUT_GATE=$(CUT_GATE) CUT_OUTPUT=$(CUT_OUTPUT) \
		$(call layout,tests/power/cut_gate.tcl,$(FLOW_SDC),$(ACTIVITY_DIR)) > $(ACTIVITY_DIR)/cut_gate.log 2>&1 || \
		{ tail -20 $(ACTIVITY_DIR)/cut_gate.log; exit 1; }
