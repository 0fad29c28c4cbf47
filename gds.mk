FLOW_DIR ?= build/flow
THREADS ?= 8
GDS_DIR ?= build/gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_CONFIG ?= signoff/cdu_eco.toml
SIGNOFF_FLAGS ?=
CRITICAL_WIRES ?= $(FLOW_DIR)/6_final_critical.txt
FILL_FLAGS ?=

.PHONY: gds signoff

gds: $(GDS_DIR)/6_final.gds

# STREAM AND FILL
$(GDS_DIR)/6_final_unfilled.gds: $(FLOW_DIR)/6_final.def flow/gds_stream.py
	@mkdir -p $(GDS_DIR)
	$(GDS_PYTHON) flow/gds_stream.py --def $< --output $@ > $(GDS_DIR)/stream.log 2>&1 || \
		{ tail -20 $(GDS_DIR)/stream.log; exit 1; }
	tail -8 $(GDS_DIR)/stream.log

# The first fill keeps clear of the nets that the routed stage lists. It is timed with the fill tied to ground,
# and the second fill, the one signed off, also keeps clear of the nets that the first brought near failing.
FILL = $(GDS_PYTHON) flow/fill_density.py --threads $(THREADS)
FILL_TIMING = $(call layout,flow/fill_timing.tcl,$(FLOW_SDC),$(FLOW_DIR))

$(GDS_DIR)/first/6_first.gds: $(GDS_DIR)/6_final_unfilled.gds $(CRITICAL_WIRES) flow/fill_density.py
	@mkdir -p $(dir $@)
	$(FILL) --metal-only --input $< --critical $(CRITICAL_WIRES) --output $@ > $(dir $@)fill.log 2>&1 || \
		{ tail -20 $(dir $@)fill.log; exit 1; }

$(GDS_DIR)/first/critical.txt: $(GDS_DIR)/first/6_first.gds $(FLOW_DIR)/6_final.def flow/fill_boxes.py \
		flow/fill_timing.tcl flow/critical_nets.tcl
	$(GDS_PYTHON) flow/fill_boxes.py $< $(dir $@)fill_boxes.txt > $(dir $@)fill_boxes.log
	FILL_TIMING_DIR=$(dir $@) FILL_BOXES=$(dir $@)fill_boxes.txt FILL_CRITICAL=$@.new $(FILL_TIMING) \
		> $(dir $@)timing.log 2>&1 || { tail -5 $(dir $@)timing.log; exit 1; }
	cat $(CRITICAL_WIRES) $@.new > $@
	rm $@.new
	grep "^fill timing\|^critical wires" $(dir $@)timing.log

$(GDS_DIR)/6_final.gds: $(GDS_DIR)/6_final_unfilled.gds $(GDS_DIR)/first/critical.txt flow/fill_density.py
	$(FILL) $(FILL_FLAGS) --input $< --critical $(GDS_DIR)/first/critical.txt --output $@ > $(GDS_DIR)/fill.log 2>&1 || \
		{ tail -20 $(GDS_DIR)/fill.log; exit 1; }
	cat $(GDS_DIR)/fill.log

# TIMING WITH FILL
# The routed database is timed again with the fill of the GDS drawn in and tied to ground, the most that it can
# load the wires, and both setup and hold must stay met.
.PHONY: fill-timing
fill-timing: $(GDS_DIR)/fill_timing/summary.txt

$(GDS_DIR)/fill_boxes.txt: $(GDS_DIR)/6_final.gds flow/fill_boxes.py
	$(GDS_PYTHON) flow/fill_boxes.py $< $@

$(GDS_DIR)/fill_timing/summary.txt: $(GDS_DIR)/fill_boxes.txt $(FLOW_DIR)/6_final.def flow/fill_timing.tcl \
		flow/critical_nets.tcl
	@mkdir -p $(dir $@)
	FILL_TIMING_DIR=$(dir $@) FILL_BOXES=$< $(FILL_TIMING) > $(dir $@)run.log 2>&1 || \
		{ rm -f $@; tail -5 $(dir $@)run.log; exit 1; }
	grep "^fill timing" $(dir $@)run.log

# SIGN-OFF
# The whole run reads the routed DEF and the filled GDS, and takes about 45 minutes. The 59 analysis runs of the
# grid checks need only the layout, so they run beside it, GRID_JOBS at a time, and the checks follow.

signoff: $(FLOW_DIR)/6_final.def $(GDS_DIR)/6_final.gds
	$(MAKE) --no-print-directory check-floorplan check-route check-spares scan-sim check-fill-windows fill-timing
	$(MAKE) --no-print-directory eco-tests eco-synth
	@mkdir -p $(GRID_DIR)
	$(MAKE) --no-print-directory -j$(GRID_JOBS) grid-runs > $(GRID_DIR)/runs.log 2>&1 & runs=$$!; \
		signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
		wait $$runs || { echo "FAIL  grid analysis runs, see $(GRID_DIR)/runs.log"; tail -20 $(GRID_DIR)/runs.log; status=1; }; \
		exit $$status
	$(MAKE) --no-print-directory grid-em
