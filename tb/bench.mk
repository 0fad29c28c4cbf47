ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/tb
PYTHON ?= python3

include $(ROOT)/tools/sim.mk

# SOURCES
DESIGN ?= design.json
design_list = $(shell cd $(ROOT) && $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))')

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

MACRO_MODELS ?= +define+FUNCTIONAL $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELLS := $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v

RTL ?= $(addprefix $(ROOT)/,$(call design_list,d["files"]))
BENCH ?= $(addprefix $(ROOT)/,$(call design_list,d["bench"]["files"]))
BENCH_SOURCES = $(MACRO_MODELS) $(CELLS) $(RTL) $(BENCH)

# ONE RUN
# The bench reads tests/cases from the project root, so every run starts there.
TOP ?= cdu_tb
RUN ?= +test=basic
LOG ?= $(BUILD)/run.log

.PHONY: run
run:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && ( $(call simulate,$(TOP),$(BENCH_SOURCES),,$(RUN) +period_ns=6.25) ) > $(LOG) 2>&1; \
	  status=$$?; grep -E '^(FIGURE|BENCH)' $(LOG); \
	  [ $$status -eq 0 ] && ! grep -qE 'BENCH FAIL|%Error|^ERROR' $(LOG) && [ "$$(grep '^BENCH' $(LOG) | tail -n 1)" = "BENCH PASS" ]
