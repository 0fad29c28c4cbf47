ECO_DIR ?= build/eco
ECO_SOURCE = $(ECO_DIR)/source
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests tools design.json
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | sort)

.PHONY: eco-source

# PATCHED SOURCES
# Release 1.1 is the release 1.0 sources with the patches of eco/ applied to a copy. The design description
# of release 1.1 is the copy's, with its paths moved into the copy.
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
# The patched RTL is synthesized as the flow synthesizes release 1.0, as the reference of the equivalence
# checks. It is never laid out.
# The file list is read when the recipe runs, because the copy does not exist yet when make starts.
ECO_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/1_synth.v

$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/design.json $(FLOW_SDC) constraints/cdu_environment.sdc \
		constraints/cdu_func_ports.sdc tools/synth.tcl
	@mkdir -p $(dir $@)
	$(call synthesize,$(ECO_RTL),$(FLOW_SDC),$(dir $@)) > $(dir $@)1_synth.log 2>&1 || \
		{ tail -20 $(dir $@)1_synth.log; exit 1; }
	cat $(dir $@)synth_counts.txt

# ECO STAGE
# The stage starts from release 1.0's final database and writes release 1.1's beside the list of spares that it
# used.
ECO_FLOW = $(ECO_DIR)/flow

.PHONY: eco
eco: $(ECO_FLOW)/6_final.def

$(ECO_DIR)/eco.stamp: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(FLOW_DIR)/6_final.def $(LAYOUT_COMMON) flow/eco.tcl flow/eco_final.tcl flow/critical_nets.tcl $(wildcard tools/hooks/eco/*.tcl) \
		scripts/spare_reach.py scripts/splice_routes.py | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stage edits and routes in one session, the splice keeps every other net's wiring as release 1.0 has it,
# and a second session reads the spliced design back, checks it and writes the final views.
# A try whose router finds a used spare's pins blocked by held wiring names it in eco_avoid.txt, and the next
# try passes it over. Each try starts from release 1.0's database.
ECO_TRIES = 4

$(ECO_FLOW)/6_final.def: $(ECO_DIR)/eco.stamp $(FLOW_DIR)/6_final.def
	@mkdir -p $(ECO_FLOW)
	rm -f $(ECO_FLOW)/eco_avoid.txt
	for try in $$(seq $(ECO_TRIES)); do \
		ECO_START=$(FLOW_DIR) $(call layout,flow/eco.tcl,$(FLOW_SDC),$(ECO_FLOW)) > $(ECO_FLOW)/eco.log 2>&1 && break; \
		grep "^eco:" $(ECO_FLOW)/eco.log | tail -3; \
		grep -q "spare gates with blocked pins" $(ECO_FLOW)/eco.log && [ $$try -lt $(ECO_TRIES) ] || \
			{ tail -20 $(ECO_FLOW)/eco.log; exit 1; }; \
	done
	$(PYTHON) scripts/splice_routes.py --edited $(ECO_FLOW)/eco_edit.def --routed $(ECO_FLOW)/eco_routed.def \
		--nets $(ECO_FLOW)/eco_nets.txt --output $(ECO_FLOW)/eco_spliced.def
	$(call layout,flow/eco_final.tcl,$(FLOW_SDC),$(ECO_FLOW)) > $(ECO_FLOW)/eco_final.log 2>&1 || \
		{ rm -f $@; tail -20 $(ECO_FLOW)/eco_final.log; exit 1; }
	$(call portable_def,$@)
	grep "^eco:" $(ECO_FLOW)/eco.log $(ECO_FLOW)/eco_final.log
	$(PYTHON) scripts/check_route.py --summary $(ECO_FLOW)/eco_summary.txt \
		--bars drc_violations,antenna_violations,unrouted_nets,setup_wns_ns,hold_wns_ns || { rm $@; exit 1; }

# EQUIVALENCE
# The ECO netlist is release 1.0's with the flag wired in, so release 1.0's synthesis hints still guide the
# proof against the patched RTL.
.PHONY: equivalence-eco
equivalence-eco: $(ECO_FLOW)/6_final.def $(ECO_DIR)/design.json
	rm -rf $(ECO_FLOW)/stages
	cp -r $(FLOW_DIR)/stages $(ECO_FLOW)/stages
	$(call equivalence_scan,$(ECO_RTL),$(ECO_FLOW)/6_final.v,$(ECO_DIR)/equivalence)

# GDS
# The ECO's GDS is streamed and filled as release 1.0's, with the critical wires of the ECO stage. The metal
# layers are filled again and the Activ fill is copied from release 1.0's GDS.
ECO_GDS = $(ECO_DIR)/gds
ECO_GDS_MAKE = $(MAKE) --no-print-directory -f tools/tools.mk -f gds.mk -f fill_windows.mk FLOW_DIR=$(ECO_FLOW) \
	GDS_DIR=$(ECO_GDS) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) CRITICAL_WIRES=$(ECO_FLOW)/eco_critical.txt \
	FILL_FLAGS="--activ-from $(GDS_DIR)/6_final.gds"

.PHONY: eco-gds eco-checks
eco-gds: $(ECO_FLOW)/6_final.def $(GDS_DIR)/6_final.gds
	$(ECO_GDS_MAKE) gds

# CHECKS
# The spare and chain checks read the list of spares that the ECO stage used. The fill windows, the timing
# with the fill tied to ground, the scan shift and the proof of the netlist follow release 1.0's.
eco-checks: eco-gds
	$(PYTHON) scripts/check_spares.py --def $(ECO_FLOW)/6_final.def --used-spares $(ECO_FLOW)/used_spares.txt
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FLOW)/6_final.def --netlist $(FLOW_DIR)/1_synth.v \
		--settings flow/settings.tcl --flow flow --chains-only --used-spares $(ECO_FLOW)/used_spares.txt
	$(PYTHON) scripts/check_def_ports.py $(ECO_FLOW)/6_final.def
	USED_SPARES=$(ECO_FLOW)/used_spares.txt BUILD=$(abspath $(ECO_FLOW))/scan tests/scan/run.sh $(ECO_FLOW)/6_final.v
	$(ECO_GDS_MAKE) check-fill-windows fill-timing
	tests/xcheck/run.sh $(addprefix $(ECO_SOURCE)/rtl/,config_unit.sv fill_master.sv cdu.sv)
	$(MAKE) --no-print-directory equivalence-eco

# HAND-OFF
# The views of release 1.1 are made and read back as release 1.0's, in folders of their own. The memory test
# runs with the patched bench, and the scan shift and chain checks read the list of used spares.
ECO_HANDOFF = $(ECO_DIR)/handoff
ECO_HANDOFF_MAKE = USED_SPARES=$(abspath $(ECO_FLOW))/used_spares.txt DESIGN=$(ECO_DIR)/design.json \
	$(MAKE) --no-print-directory -f tools/tools.mk -f handoff.mk FLOW_DIR=$(ECO_FLOW) GDS_DIR=$(ECO_GDS) \
	HANDOFF_DIR=$(ECO_HANDOFF) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) PYTHON=$(PYTHON)

.PHONY: eco-handoff eco-handoff-check
eco-handoff: eco-gds $(ECO_DIR)/design.json
	$(ECO_HANDOFF_MAKE) handoff

# The ECO changes no pin, obstruction or outline, so its LEF must equal release 1.0's. The database read back
# from DEF lists the supply pins first, so the two are compared pin by pin.
eco-handoff-check: $(HANDOFF_DIR)/cdu.lef
	$(ECO_HANDOFF_MAKE) handoff-check
	$(PYTHON) scripts/compare_lef.py $(HANDOFF_DIR)/cdu.lef $(ECO_HANDOFF)/cdu.lef

# PICTURE
.PHONY: eco-image
eco-image: $(ECO_FLOW)/6_final.def
	mkdir -p doc/images
	$(PYTHON) flow/draw_eco.py --def $< --nets $(ECO_FLOW)/eco_nets.txt --spares $(ECO_FLOW)/used_spares.txt \
		--output doc/images/cdu_eco.png
