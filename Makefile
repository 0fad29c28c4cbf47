include tools/tools.mk

THREADS ?= 8
FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/cdu_flow.sdc
PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: flow synth floorplan place check-floorplan equivalence images FORCE

flow: place check-floorplan

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.def

# CONTENT STAMPS
# A stage is redone when the sha256 of its inputs changes, never for a date alone. A stamp file is rewritten
# only when its hash moves, and each stage depends on its stamp.
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) constraints/cdu_environment.sdc constraints/cdu_func_ports.sdc tools/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(FLOW_SDC) flow/setup.tcl flow/settings.tcl flow/floorplan.tcl \
	flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/power.tcl
PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(FLOW_SDC) flow/setup.tcl flow/settings.tcl flow/place.tcl \
	flow/scan_stitch.tcl flow/report.tcl

$(FLOW_DIR)/synth.stamp: FORCE | $(SYNTH_INPUTS)
	@mkdir -p $(dir $@)
	@sha256sum $(SYNTH_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/floorplan.stamp: FORCE | $(FLOORPLAN_INPUTS)
	@sha256sum $(FLOORPLAN_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/place.stamp: FORCE | $(PLACE_INPUTS)
	@sha256sum $(PLACE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	$(call synthesize,$(RTL_FILES),$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/1_synth.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	cat $(FLOW_DIR)/synth_counts.txt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call layout,flow/floorplan.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/2_floorplan.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/place.stamp
	$(call layout,flow/place.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/3_place.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/3_place.log; exit 1; }

# CHECKS
check-floorplan: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --netlist $(FLOW_DIR)/1_synth.v \
		--settings flow/settings.tcl --flow flow

equivalence: $(FLOW_DIR)/1_synth.v
	$(call equivalence,$(RTL_FILES),$(FLOW_DIR)/1_synth.v,$(FLOW_DIR)/equivalence)

# PICTURES
images: $(FLOW_DIR)/3_place.def
	mkdir -p doc/images
	FLOW_DIR=$(FLOW_DIR) QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init flow/image.tcl > $(FLOW_DIR)/image.log 2>&1
