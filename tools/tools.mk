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
layout = FLOW_DIR=$(3) FLOW_SDC=$(2) FLOW_HOOKS=tools/hooks $(LAYPNR) -exit -threads $(THREADS) $(1)

# laypnr names the rule of its generated TopVia1 arrays viaTop1Array, which the kit's technology LEF lacks, so
# other readers reject its DEF. Each via in the DEF gives its cut size, spacing and enclosures, so the kit's own
# rule for those layers (viagen56) is named in its place. $(call portable_def,DEF file)
portable_def = sed -i 's/+ VIARULE viaTop1Array /+ VIARULE viagen56 /' $(1)

# EQUIVALENCE
# The checker refuses linked paths and inputs in its own folder, so the job runs in the resolved folder with its
# inputs one level down. Only exit 0 is a proof. $(call equivalence_job,job folder,extra job line)
define equivalence_job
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
		"log_file: 'equivalence.log'" $(2) > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

# The synthesized netlist against the RTL. $(call equivalence,RTL files,netlist,job folder)
define equivalence
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(2) $(3)/in/netlist.v
	cp -r $(dir $(2))stages $(3)/in/stages
	$(GATESYN) ref --top cdu $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(3)/in/ref.v $(1)
	$(call equivalence_job,$(3),)
endef

# A netlist with stitched scan chains against the RTL: scan_en is held at 0 and the scan outputs, tied low in
# the RTL and driven by the chains in the netlist, are taken off both sides. $(call equivalence_scan,...)
define equivalence_scan
	rm -rf $(3) && mkdir -p $(3)/in
	$(PYTHON) tools/remove_output.py scan_out $(2) $(3)/in/netlist.v
	cp -r $(dir $(2))stages $(3)/in/stages
	$(GATESYN) ref --top cdu $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out -o $(3)/in/ref.v $(1)
	$(call equivalence_job,$(3),"constants: {scan_en: 0}")
endef
