include tools/tools.mk
include gds.mk
include handoff.mk
include fill_windows.mk
include activity.mk
include power.mk
include mutants.mk
include gates.mk
include grid_em.mk
include eco.mk

THREADS ?= 8
FLOW_DIR ?= build/flow
FLOW_SDC ?= constraints/cdu_flow.sdc
PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: ci check-route flow synth floorplan place cts route final check-floorplan early equivalence equivalence-placed \
	equivalence-final check-spares check-clock-tree check-sram-leads sram-leads unloaded-bad-inputs scan-sim ci-flow power-estimate images eco-image FORCE

flow: place check-floorplan

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.def
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.def
final: $(FLOW_DIR)/6_final.def

# CONTENT STAMPS
# A stage is redone when the sha256 of its inputs changes, never for a date alone. A stamp file is rewritten
# only when its hash moves, and each stage depends on its stamp.
SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) constraints/cdu_environment.sdc constraints/cdu_func_ports.sdc tools/synth.tcl
LAYOUT_COMMON = $(FLOW_SDC) flow/setup.tcl flow/settings.tcl $(wildcard tools/hooks/*.tcl)
FLOORPLAN_INPUTS = $(FLOW_DIR)/1_synth.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/power.tcl
PLACE_INPUTS = $(FLOW_DIR)/2_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
	flow/report.tcl
CTS_INPUTS = $(FLOW_DIR)/3_place.def $(LAYOUT_COMMON) flow/cts.tcl flow/sram_clock_taps.tcl flow/clock_tree_check.tcl \
	flow/sram_leads.tcl flow/sram_lead_check.tcl \
	flow/report.tcl
ROUTE_INPUTS = $(FLOW_DIR)/4_cts.odb $(LAYOUT_COMMON) flow/route.tcl flow/decap.tcl flow/critical_nets.tcl scripts/scale_rules.py \
	flow/sram_leads.tcl
ECO_INPUTS = $(FLOW_DIR)/5_route.def $(LAYOUT_COMMON) flow/eco.tcl $(wildcard tools/hooks/eco/*.tcl) \
	scripts/splice_routes.py
FINAL_INPUTS = $(FLOW_DIR)/eco_spliced.def $(LAYOUT_COMMON) flow/final.tcl flow/critical_nets.tcl

define stamp
$(FLOW_DIR)/$(1).stamp: FORCE | $(2)
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,eco,$(ECO_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))

# STAGES
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	$(call synthesize,$(RTL_FILES),$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/1_synth.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/1_synth.log; exit 1; }
	cat $(FLOW_DIR)/synth_counts.txt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call layout,flow/floorplan.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/2_floorplan.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }
	$(call portable_def,$(FLOW_DIR)/2_floorplan.def)

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/place.stamp
	$(call layout,flow/place.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/3_place.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/3_place.log; exit 1; }
	$(call portable_def,$@)
	cat $(FLOW_DIR)/3_place_summary.txt

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call layout,flow/cts.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/4_cts.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/4_cts.log; exit 1; }
	$(call portable_def,$(FLOW_DIR)/4_cts.def)
	cat $(FLOW_DIR)/4_cts_summary.txt

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/route.stamp
	$(call layout,flow/route.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/5_route.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/5_route.log; exit 1; }
	$(call portable_def,$@)
	cat $(FLOW_DIR)/5_route_summary.txt

# ECO
# Release 2.2's routed database is frozen, and the mends of release 2.4 are a metal and via change on its spare
# cells. The stage edits and routes the changed nets in one session, the splice keeps every other net's wiring as
# the routed database has it, and the final stage reads the spliced design back and checks it. A try whose router
# finds a used spare's pins blocked by held wiring names it in eco_avoid.txt, and the next try passes it over.
ECO_TRIES = 4

$(FLOW_DIR)/eco_spliced.def: $(FLOW_DIR)/eco.stamp
	rm -f $(FLOW_DIR)/eco_avoid.txt
	for try in $$(seq $(ECO_TRIES)); do \
		$(call layout,flow/eco.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/eco.log 2>&1 && break; \
		grep "^eco:" $(FLOW_DIR)/eco.log | tail -3; \
		grep -q "spare gates with blocked pins" $(FLOW_DIR)/eco.log && [ $$try -lt $(ECO_TRIES) ] || \
			{ tail -20 $(FLOW_DIR)/eco.log; exit 1; }; \
	done
	$(PYTHON) scripts/splice_routes.py --edited $(FLOW_DIR)/eco_edit.def --routed $(FLOW_DIR)/eco_routed.def \
		--nets $(FLOW_DIR)/eco_nets.txt --output $@
	grep "^eco:" $(FLOW_DIR)/eco.log

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/final.stamp
	$(call layout,flow/final.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/6_final.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	$(call portable_def,$@)
	grep "^eco:\|^decap:" $(FLOW_DIR)/6_final.log
	cat $(FLOW_DIR)/6_final_summary.txt

# CHECKS
check-floorplan: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --netlist $(FLOW_DIR)/1_synth.v \
		--settings flow/settings.tcl --flow flow

check-route: $(FLOW_DIR)/6_final.def
	$(PYTHON) scripts/check_route.py --summary $(FLOW_DIR)/5_route_summary.txt
	$(PYTHON) scripts/check_route.py --summary $(FLOW_DIR)/6_final_summary.txt \
		--bars drc_violations,antenna_violations,unrouted_nets,setup_wns_ns,hold_wns_ns
	$(PYTHON) scripts/check_def_ports.py $(FLOW_DIR)/6_final.def

# The spare cells, and every other instance with outputs, which must drive a pin or a port.
check-spares: $(FLOW_DIR)/6_final.def
	status=0; \
	$(PYTHON) scripts/check_spares.py --def $(FLOW_DIR)/6_final.def --used-spares $(FLOW_DIR)/used_spares.txt || status=1; \
	$(PYTHON) scripts/check_unloaded.py --def $(FLOW_DIR)/6_final.def || status=1; \
	exit $$status

# The clock stage runs this check on its own. The target reads a stored database as it stands (CLOCK_DB), or a
# netlist (CLOCK_NETLIST, CLOCK_TOP) with its own FLOW_SDC, and rebuilds nothing.
CLOCK_DB ?= $(FLOW_DIR)/4_cts.odb
check-clock-tree:
	$(if $(CLOCK_NETLIST),CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_TOP=$(CLOCK_TOP),CLOCK_DB=$(CLOCK_DB)) \
		$(call layout,scripts/check_clock_tree.tcl,$(FLOW_SDC),$(FLOW_DIR))

# The clock stage checks every SRAM's clock lead on its own. The target reads a stored database as it stands
# (LEAD_DB), with placement parasitics, and rebuilds nothing.
LEAD_DB ?= $(FLOW_DIR)/4_cts.odb
LEAD_STAGE ?= check
check-sram-leads:
	LEAD_DB=$(LEAD_DB) LEAD_STAGE=$(LEAD_STAGE) $(call layout,scripts/check_sram_leads.tcl,$(FLOW_SDC),$(FLOW_DIR))

# SRAM LEADS BY STAGE AND CORNER
# Each macro's lead, read slack and input slacks after the clock stage (placement parasitics), after the global
# route (routed again from the stored database) and on the routed database (extracted), one corner a session.
LEAD_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LEAD_STAGES = 4_cts 5_groute 5_route
LEAD_TABLES = $(foreach stage,$(LEAD_STAGES),$(foreach corner,$(LEAD_CORNERS),$(FLOW_DIR)/sram_leads/$(stage)_$(corner).txt))

sram-leads: $(LEAD_TABLES)
	@for table in $(LEAD_TABLES); do echo "== $$table"; cat $$table; done

$(LEAD_TABLES): $(FLOW_DIR)/6_final.def
	@mkdir -p $(dir $@)
	stage=$$(basename $@ .txt); corner=$${stage#*_*_}; stage=$${stage%_$$corner}; \
	HANDOFF_CORNER=$$corner LEAD_DB=$(FLOW_DIR)/$$stage.odb LEAD_REPORT=$@ \
	LEAD_PARASITICS=$$(case $$stage in 4_cts) echo placement;; 5_groute) echo global;; \
		*) case $$corner in slow*) echo $(FLOW_DIR)/5_route_slow.spef;; fast*) echo $(FLOW_DIR)/5_route_fast.spef;; \
		*) echo $(FLOW_DIR)/5_route.spef;; esac;; esac) \
	$(call layout,scripts/sram_leads.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }

# Both checks of unloaded cells, each seen failing on small bad inputs
unloaded-bad-inputs:
	tests/unloaded/bad_inputs.sh $(FLOW_DIR)_unloaded_bad_inputs

scan-sim: $(FLOW_DIR)/6_final.def
	BUILD=$(abspath $(FLOW_DIR))/scan tests/scan/run.sh $(FLOW_DIR)/6_final.v

# The early sign-off run reads the placed DEF with the constraints of every mode. Its reports stay beside the
# layout that they judge.
early: $(FLOW_DIR)/3_place.def
	signoff run signoff/cdu.toml --early $(FLOW_DIR)/3_place.def --out $(FLOW_DIR)/early

equivalence: $(FLOW_DIR)/1_synth.v
	$(call equivalence,$(RTL_FILES),$(FLOW_DIR)/1_synth.v,$(FLOW_DIR)/equivalence)

equivalence-placed: $(FLOW_DIR)/3_place.def
	$(call equivalence_scan,$(RTL_FILES),$(FLOW_DIR)/3_place.v,$(FLOW_DIR)/equivalence_placed)

# The final netlist is release 2.2's with the ECO, so release 2.2's synthesis hints still guide the proof against
# the patched RTL.
equivalence-final: $(FLOW_DIR)/6_final.def $(ECO_DIR)/design.json
	$(call equivalence_scan,$(ECO_RTL),$(FLOW_DIR)/6_final.v,$(FLOW_DIR)/equivalence_final)

# CI runs the flow through detailed routing, the checks on it and the proof of the final netlist. The checks all
# run even when one of them fails, so that one run shows every failure, and the target fails if any did.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final || { echo "ci-flow failed: layout"; exit 1; }; \
	echo "== synthesis through detailed routing took $$(( $$(date +%s) - start )) s"; \
	failed=""; \
	for step in check-floorplan early check-route check-spares scan-sim equivalence-final; do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
		echo "== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-flow failed:$$failed"; exit 1; fi; \
	echo "ci-flow passed"

# Static IR drop of the grid at an assumed activity, on the clock-tree database.
power-estimate: $(FLOW_DIR)/4_cts.odb
	$(call layout,flow/power_estimate.tcl,$(FLOW_SDC),$(FLOW_DIR)) > $(FLOW_DIR)/power_estimate.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/power_estimate.log; exit 1; }
	grep -E "Worstcase IR drop|Percentage drop" $(FLOW_DIR)/power_estimate.log

# PICTURES
images: $(FLOW_DIR)/3_place.def
	mkdir -p doc/images
	$(PYTHON) flow/draw_layout.py --def $(FLOW_DIR)/3_place.def --output doc/images/cdu_placement.png
	$(PYTHON) flow/draw_layout.py --def $(FLOW_DIR)/3_place.def --congestion $(FLOW_DIR)/3_place_congestion.rpt \
		--output doc/images/cdu_congestion.png

# The ECO on the final layout: its wires and the spare cells that it used
eco-image: $(FLOW_DIR)/6_final.def
	mkdir -p doc/images
	$(PYTHON) flow/draw_eco.py --def $< --nets $(FLOW_DIR)/eco_nets.txt --spares $(FLOW_DIR)/used_spares.txt \
		--output doc/images/cdu_eco.png

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

test: ci
