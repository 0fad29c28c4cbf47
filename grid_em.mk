GRID_DIR ?= build/grid_em
GRID_SCALE ?= 1.25
GRID_SPEF ?= build/signoff/cdu/parasitics/typ_1p20V_25C.spef
GRID_SIGNOFF_RUN ?= build/signoff/cdu
GRID_JOBS ?= 8

# ANALYSIS RUNS
# Each run is the sign-off command at the stream window with its own tap pins as the only sources: every tap
# alone (t01 to t10), every pair of taps (p0102 to p0910), all taps, the south and the west taps, and the west
# taps at the branch-miss window. A run ends FAIL where the drop passes the command's default bar of 5%, so its
# verdict is not taken: the checks read its report and files, and fail on a power or ir item that did not run.
GRID_TAPS = 01 02 03 04 05 06 07 08 09 10
GRID_TAP_RUNS = $(foreach tap,$(GRID_TAPS),t$(tap)) \
	$(foreach first,$(GRID_TAPS),$(foreach second,$(GRID_TAPS),$(if $(filter-out 0,$(shell expr $(second) \> $(first))),p$(first)$(second))))
GRID_EDGE_RUNS = all south west
GRID_RUNS = $(GRID_TAP_RUNS) $(GRID_EDGE_RUNS) branch_west
GRID_INPUTS = signoff/cdu_stream.common.toml signoff/cdu_branch.common.toml signoff/cdu.common.toml \
	$(FLOW_DIR)/6_final.def

.PHONY: grid-runs grid-em grid-em-chip grid-em-bad-inputs grid-em-map

grid-runs: $(foreach run,$(GRID_RUNS),$(GRID_DIR)/runs/$(run)/report.json)

$(GRID_DIR)/configs/stamp: signoff/cdu_stream_all.toml scripts/grid_taps.py
	$(PYTHON) scripts/grid_taps.py --all-taps $< --output $(dir $@)
	touch $@

# A run's copy of the layout, its activity and its parasitics take about 450 MB, and only its report and ir
# files are read, so the rest goes once the run has ended.
define grid_run
	@mkdir -p $(GRID_DIR)/runs
	signoff run $(1) --only power,ir --out $(GRID_DIR)/runs/$* > $(GRID_DIR)/runs/$*.log 2>&1; \
		status=$$?; tail -3 $(GRID_DIR)/runs/$*.log; \
		rm -rf $(addprefix $(GRID_DIR)/runs/$*/,layout activity parasitics placement gatesim design liberty grid); \
		[ $$status -le 1 ] || exit 1
endef

$(foreach run,$(GRID_TAP_RUNS),$(GRID_DIR)/runs/$(run)/report.json): $(GRID_DIR)/runs/%/report.json: \
		$(GRID_DIR)/configs/stamp $(GRID_INPUTS)
	$(call grid_run,$(GRID_DIR)/configs/$*.toml)

$(foreach run,$(GRID_EDGE_RUNS),$(GRID_DIR)/runs/$(run)/report.json): $(GRID_DIR)/runs/%/report.json: \
		signoff/cdu_stream_%.toml $(GRID_INPUTS)
	$(call grid_run,$<)

$(GRID_DIR)/runs/branch_west/report.json: $(GRID_DIR)/runs/%/report.json: signoff/cdu_%.toml $(GRID_INPUTS)
	$(call grid_run,$<)

# CHECKS
# The all-taps feeding is judged segment by segment and fails on any limit exceeded; the edges alone are shown for
# information. The supply contract is judged from the single-tap and tap-pair runs over every corner of the set of
# tap potentials. A spread short of the contract's and a drop over the block's share may each be listed in
# signoff/pending under its own key. The contract check also writes the rails' superposition, which make
# grid-em-chip reads, unless a run is not reproduced.
grid-em: $(GRID_DIR)/shapes.tsv grid-runs
	@[ -s $(GRID_SIGNOFF_RUN)/report.json ] || { echo "FAIL  grid contract: no sign-off run in $(GRID_SIGNOFF_RUN)"; exit 1; }
	$(PYTHON) scripts/grid_em.py --shapes $< --clock-nets $<.clock_nets --clock-caps $<.clock_caps \
		--scale $(GRID_SCALE) --summary $(GRID_DIR)/summary.json \
		$(foreach feeding,$(GRID_EDGE_RUNS),--feeding $(feeding):signoff/cdu_stream_$(feeding).toml:$(GRID_DIR)/runs/$(feeding)) \
		--inform south --inform west > $(GRID_DIR)/report.txt; em=$$?; \
	$(PYTHON) scripts/grid_contract.py --shapes $< --runs $(GRID_DIR)/runs --all-taps signoff/cdu_stream_all.toml \
		--signoff-run $(GRID_SIGNOFF_RUN) --scale $(GRID_SCALE) --pending signoff/pending \
		--summary $(GRID_DIR)/contract.json --model $(GRID_DIR)/model.json --basis $(GRID_DIR)/basis.npz \
		> $(GRID_DIR)/contract.txt; contract=$$?; \
	cat $(GRID_DIR)/report.txt $(GRID_DIR)/contract.txt; [ $$em -eq 0 ] && [ $$contract -eq 0 ]

$(GRID_DIR)/shapes.tsv: $(FLOW_DIR)/6_final.def scripts/grid_shapes.py
	@[ -s $(GRID_SPEF) ] || { echo "FAIL  grid shapes: $(GRID_SPEF) is missing, run the sign-off first"; exit 1; }
	@mkdir -p $(GRID_DIR)
	GRID_SHAPES=$@ GRID_DEF=$(FLOW_DIR)/6_final.def GRID_SPEF=$(GRID_SPEF) \
	GRID_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
		$(foreach master,$(SRAM_MASTERS),$(PDK_LIBS)/sg13g2_sram/lef/$(master).lef)" \
	GRID_LIBERTY="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(foreach master,$(SRAM_MASTERS),$(PDK_LIBS)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)" \
	openroad -python -no_splash -exit scripts/grid_shapes.py > $(GRID_DIR)/shapes.log 2>&1 || \
		{ rm -f $@; tail -5 $(GRID_DIR)/shapes.log; exit 1; }
	tail -1 $(GRID_DIR)/shapes.log

# A chip's own tap potentials or currents (tests/cases/grid_chip.toml shows the file), judged on the
# superposition of the last make grid-em
grid-em-chip:
	@[ -n "$(GRID_CHIP)" ] || { echo "FAIL  grid chip: give the chip's tap file as GRID_CHIP=FILE"; exit 1; }
	$(PYTHON) scripts/grid_contract.py --basis $(GRID_DIR)/basis.npz --chip $(GRID_CHIP) --scale $(GRID_SCALE)

# Both checks must fail on each of these inputs, and pass on the small grids that they are made from.
grid-em-bad-inputs:
	$(PYTHON) tests/grid_em/bad_inputs.py $(GRID_DIR)_bad_inputs
	$(PYTHON) tests/grid_em/contract_inputs.py $(GRID_DIR)_contract_inputs

# Picture of the Metal1 use with the west taps alone
grid-em-map: $(GRID_DIR)/shapes.tsv
	$(PYTHON) scripts/grid_map.py --shapes $< --currents $(GRID_DIR)/runs/west/ir/VDD.current.csv --net VDD \
		--layer Metal1 --def $(FLOW_DIR)/6_final.def \
		$(foreach master,$(SRAM_MASTERS),--macro-lef $(PDK_LIBS)/sg13g2_sram/lef/$(master).lef) \
		--output $(GRID_DIR)/west_vdd_metal1.png
