GRID_DIR ?= build/grid_em
GRID_FEEDINGS ?= all south west
GRID_SCALE ?= 1.25
GRID_SPEF ?= build/signoff/cdu/parasitics/typ_1p20V_25C.spef

.PHONY: grid-em grid-em-bad-inputs

# CURRENT DENSITY AT THE STREAM WINDOW
# Each feeding is an analysis run of the sign-off command at the stream window, with its own tap pins as the
# only sources. It ends FAIL where the drop passes the command's default bar, so its verdict is not taken: the
# check reads its report and current files and fails on a power or ir item that did not run.
grid_runs = $(foreach feeding,$(GRID_FEEDINGS),$(GRID_DIR)/$(feeding)/report.json)

grid-em: $(GRID_DIR)/shapes.tsv $(grid_runs)
	$(PYTHON) scripts/grid_em.py --shapes $< --clock-nets $<.clock_nets --clock-caps $<.clock_caps \
		--scale $(GRID_SCALE) --summary $(GRID_DIR)/summary.json --pending signoff/pending \
		$(foreach feeding,$(GRID_FEEDINGS),--feeding $(feeding):signoff/cdu_stream_$(feeding).toml:$(GRID_DIR)/$(feeding)) \
		> $(GRID_DIR)/report.txt; status=$$?; cat $(GRID_DIR)/report.txt; exit $$status

$(GRID_DIR)/%/report.json: signoff/cdu_stream_%.toml signoff/cdu_stream.common.toml signoff/cdu.common.toml \
		$(FLOW_DIR)/6_final.def
	@mkdir -p $(GRID_DIR)
	signoff run $< --only power,ir --out $(GRID_DIR)/$* > $(GRID_DIR)/$*.log 2>&1; \
		status=$$?; tail -6 $(GRID_DIR)/$*.log; [ $$status -le 1 ] || exit 1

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

# The check must fail on each of these inputs, and pass on the small grid that they are made from.
grid-em-bad-inputs:
	$(PYTHON) tests/grid_em/bad_inputs.py $(GRID_DIR)_bad_inputs

# Picture of the Metal1 use with the west taps alone, where the check fails
.PHONY: grid-em-map
grid-em-map: $(GRID_DIR)/shapes.tsv
	$(PYTHON) scripts/grid_map.py --shapes $< --currents $(GRID_DIR)/west/ir/VDD.current.csv --net VDD --layer Metal1 \
		--def $(FLOW_DIR)/6_final.def $(foreach master,$(SRAM_MASTERS),--macro-lef $(PDK_LIBS)/sg13g2_sram/lef/$(master).lef) \
		--output $(GRID_DIR)/west_vdd_metal1.png
