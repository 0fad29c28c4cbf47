ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/scan
SIM_BUILD = $(BUILD)

include $(ROOT)/tools/sim.mk

# SOURCES
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST ?= $(ROOT)/build/flow/6_final.v
MACRO_MODELS = +define+FUNCTIONAL \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SOURCES = $(netlist_options) $(MACRO_MODELS) $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(NETLIST) \
  $(ROOT)/tests/scan/scan_tb.sv

# RUN
PLUSARGS ?=
LOG ?= $(BUILD)/scan.log

.PHONY: run
run:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && ( $(call simulate,scan_tb,$(SOURCES),,$(PLUSARGS)) ) > $(LOG) 2>&1; \
	  status=$$?; grep -E '^SCAN' $(LOG); \
	  [ $$status -eq 0 ] && ! grep -qE '%Error|^ERROR|^Error' $(LOG) && grep -q '^SCAN PASS' $(LOG)
