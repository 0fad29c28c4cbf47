ifndef UNIT
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT  := $(ROOT)/tests/unit
BUILD ?= $(ROOT)/build/unit
include $(ROOT)/tools/sim.mk
endif

CONTROL_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CONTROL_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CONTROL_RTL   := $(ROOT)/rtl

CONTROL_MODELS := +define+FUNCTIONAL \
  $(CONTROL_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(CONTROL_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CONTROL_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(CONTROL_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CONTROL_CELLS)/sg13g2_udp.v -v $(CONTROL_CELLS)/sg13g2_stdcell.v

CONTROL_GATE     := $(CONTROL_RTL)/clock_gate.sv
CONTROL_WRAPPERS := $(addprefix $(CONTROL_RTL)/,sram_bist_compare.sv sram_dictionary.sv sram_translation.sv sram_line.sv)
CONTROL_TOP      := $(wildcard $(CONTROL_RTL)/*.sv)

.PHONY: control fetch_queue line_tags translation fill_master config_unit memory_bist cdu_smoke

control: fetch_queue line_tags translation fill_master config_unit memory_bist cdu_smoke

fetch_queue:
	$(call simulate,fetch_queue_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/fetch_queue.sv $(UNIT)/fetch_queue_tb.sv)

line_tags:
	$(call simulate,line_tags_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/line_tags.sv $(UNIT)/line_tags_tb.sv)

translation:
	$(call simulate,translation_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_WRAPPERS) $(CONTROL_RTL)/translation.sv \
	  $(UNIT)/translation_tb.sv)

fill_master:
	$(call simulate,fill_master_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/fill_master.sv $(UNIT)/fill_master_tb.sv)
	$(call simulate,fill_master_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/fill_master.sv $(UNIT)/fill_master_tb.sv,,+stalls=30 +seed=7)

config_unit:
	$(call simulate,config_unit_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/config_unit.sv $(UNIT)/config_unit_tb.sv)

memory_bist:
	$(call simulate,memory_bist_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_WRAPPERS) $(CONTROL_RTL)/memory_bist.sv $(UNIT)/memory_bist_tb.sv)
	$(call simulate,memory_bist_tb,$(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_WRAPPERS) $(CONTROL_RTL)/memory_bist.sv $(UNIT)/memory_bist_tb.sv,,+fault=7)

cdu_smoke:
	$(call simulate,cdu_smoke_tb,$(CONTROL_MODELS) $(CONTROL_TOP) $(UNIT)/cdu_smoke_tb.sv,,+case=$(ROOT)/tests/cases/main)
