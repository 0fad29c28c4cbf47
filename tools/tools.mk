# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

PDK_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBS = $(PDK_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(SRAM_MASTERS),$(PDK_LIBS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# SYNTHESIS
# $(call synthesize,RTL files,SDC,output folder)
synthesize = SYNTH_DIR=$(3) SYNTH_RTL="$(1)" SYNTH_SDC=$(2) SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl

# LAYOUT
# $(call layout,stage script,SDC,build folder)
layout = FLOW_DIR=$(3) FLOW_SDC=$(2) $(LAYPNR) -exit -threads $(THREADS) $(1)

# EQUIVALENCE
# The checker refuses linked paths and inputs in its own folder, so the job runs in the resolved folder with its
# inputs one level down. $(call equivalence,RTL files,netlist,job folder)
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(2) $(3)/in/netlist.v
	cp -r $(dir $(2))stages $(3)/in/stages
	$(GATESYN) ref --top cdu $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(3)/in/ref.v $(1)
	libraries=$$(printf "'%s', " $(SLOW_LIBS)); \
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/netlist.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'cdu'" \
		"verilog_design2_top: 'cdu'" \
		"liberty_files: [$${libraries%, }]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"hints: ['in/stages']" \
		"budget_wall_s: 1800" \
		"report_json: 'equivalence.json'" \
		"log_file: 'equivalence.log'" > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml
endef
