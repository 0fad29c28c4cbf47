POWER_DIR ?= build/power
POWER_WINDOWS ?= branch_miss stream hit_loop quiet
POWER_SIGNOFF_WINDOW ?= branch_miss
POWER_TOLERANCE ?= 3
POWER_THREADS ?= 4
POWER_START ?= 1
POWER_STEPS ?= simulation analysis tables

# INPUTS
# By default the report reads what the sign-off run read: the final DEF and netlist, and the typical SPEF that
# the sign-off command extracted.
POWER_NETLIST ?= $(FLOW_DIR)/6_final.v
POWER_DEF ?= $(FLOW_DIR)/6_final.def
POWER_SPEF ?= build/signoff/cdu/parasitics/typ_1p20V_25C.spef
POWER_SIGNOFF_REPORT ?= build/signoff/cdu/report.json

# The platform's technology LEF holds the via rule that the final DEF names. The cell Liberty is the platform's
# copy, which sign-off reads, and the SRAMs take run-time copies of the kit's files (scripts/power_liberty.py).
POWER_SDC ?= constraints/cdu_func.sdc
POWER_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(PDK_LIBS)/sg13g2_sram/lef/$(master).lef)
POWER_CELL_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIBERTY = $(foreach master,$(SRAM_MASTERS),$(PDK_LIBS)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
POWER_SESSION_LIBERTY = $(POWER_CELL_LIBERTY) $(addprefix $(power_folder)/liberty/,$(notdir $(POWER_MACRO_LIBERTY)))

.PHONY: power-report power-report-bad-inputs

POWER_RELEASE ?= 2.0

power-report: power_release = $(POWER_RELEASE)
power-report: power_netlist = $(POWER_NETLIST)
power-report: power_def = $(POWER_DEF)
power-report: power_spef = $(POWER_SPEF)
power-report: power_signoff = $(POWER_SIGNOFF_REPORT)
power-report: power_design = design.json

power-report: power_folder = $(POWER_DIR)/$(power_release)
power-report: power_bench = $(MAKE) --no-print-directory -f tb/bench.mk run DESIGN=$(power_design) \
	POWER_START=$(POWER_START) BUILD=$(abspath $(power_folder))/simulation

# SIMULATION
# The workload runs twice on the final netlist from the same start state. The first run gives the windows from
# its FIGURE lines and the second dumps the unit's nets over those windows alone. The converter checks that the
# second run printed the same windows.
define power_simulation
@for file in $(power_netlist) $(power_def) $(power_spef); do \
	[ -s $$file ] || { echo "FAIL  power report: $$file is missing or empty"; exit 1; }; \
done
rm -rf $(power_folder)
mkdir -p $(power_folder)/simulation
@start=$$(date +%s); \
$(power_bench) LOG=$(abspath $(power_folder))/simulation/windows.log RUN=+test=workload \
	RTL='$$(netlist_options) $$(power_options) $(abspath $(power_netlist))' && \
edges=$$($(PYTHON) scripts/power_activity.py edges --log $(power_folder)/simulation/windows.log \
	$(addprefix --window ,$(POWER_WINDOWS))) && \
$(power_bench) LOG=$(abspath $(power_folder))/simulation/dump.log \
	RUN="+test=workload +power_dump=$(abspath $(power_folder))/simulation/dump.vcd +power_windows=$$edges" \
	RTL='$$(netlist_options) $$(power_options) $$(power_dump_top) $(abspath $(power_netlist)) $(abspath tests/power/power_dump.sv)' && \
$(PYTHON) scripts/power_activity.py count --dump $(power_folder)/simulation/dump.vcd \
	--log $(power_folder)/simulation/dump.log --edges $$edges $(addprefix --window ,$(POWER_WINDOWS)) \
	--output $(power_folder) && \
echo "== simulation and activity took $$(( $$(date +%s) - start )) s"
endef

# ANALYSIS
define power_analysis
$(PYTHON) scripts/power_liberty.py $(POWER_MACRO_LIBERTY) --output $(power_folder)/liberty
@start=$$(date +%s); \
POWER_OUTPUT=$(power_folder) POWER_WINDOWS="$(POWER_WINDOWS)" POWER_DEF=$(power_def) POWER_SPEF=$(power_spef) \
	POWER_SDC=$(POWER_SDC) POWER_LEFS="$(POWER_LEFS)" POWER_LIBERTY="$(POWER_SESSION_LIBERTY)" \
	openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power_report.tcl \
	> $(power_folder)/power.log 2>&1 || { tail -20 $(power_folder)/power.log; exit 1; }; \
grep "^power:" $(power_folder)/power.log; \
echo "== power analysis took $$(( $$(date +%s) - start )) s"
endef

# TABLES
define power_tables
$(PYTHON) scripts/power_tables.py --folder $(power_folder) --release $(power_release) \
	$(addprefix --window ,$(POWER_WINDOWS)) --signoff-report $(power_signoff) \
	--signoff-window $(POWER_SIGNOFF_WINDOW) --tolerance $(POWER_TOLERANCE) \
	--source "Database=$(power_def)" --source "Netlist=$(power_netlist)" --source "Parasitics=$(power_spef)" \
	--source "Cell Liberty=$(POWER_CELL_LIBERTY)" --source "SRAM Liberty=$(filter-out $(POWER_CELL_LIBERTY),$(POWER_SESSION_LIBERTY))" \
	--source "Constraints=$(POWER_SDC), clocks propagated" \
	--source "Activity=gate-level workload run, start state $(if $(filter zero,$(POWER_START)),zero,of seed $(POWER_START))"
endef

# POWER_STEPS leaves out steps, and a later step reads what the earlier ones left in the release's folder.
power-report:
	$(if $(filter simulation,$(POWER_STEPS)),$(power_simulation))
	$(if $(filter analysis,$(POWER_STEPS)),$(power_analysis))
	$(if $(filter tables,$(POWER_STEPS)),$(power_tables))

# Each check of the report is run once on a bad input and must fail. The cases start from the finished report
# and work on copies in their own folder.
power-report-bad-inputs:
	tests/power/bad_inputs.sh $(POWER_DIR)/$(POWER_RELEASE) $(POWER_DIR)/bad_inputs POWER_RELEASE=$(POWER_RELEASE) \
		POWER_NETLIST=$(POWER_NETLIST) POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
		POWER_SIGNOFF_REPORT=$(POWER_SIGNOFF_REPORT) POWER_WINDOWS="$(POWER_WINDOWS)"
