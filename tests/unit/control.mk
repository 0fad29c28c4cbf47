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

# SOURCES BY UNIT TEST
fetch_queue_SOURCES := $(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/fetch_queue.sv $(UNIT)/fetch_queue_tb.sv
line_tags_SOURCES   := $(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/line_tags.sv $(UNIT)/line_tags_tb.sv
translation_SOURCES := $(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_WRAPPERS) $(CONTROL_RTL)/translation.sv \
  $(UNIT)/translation_tb.sv
fill_master_SOURCES := $(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/fill_master.sv $(UNIT)/fill_master_tb.sv
config_unit_SOURCES := $(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_RTL)/config_unit.sv $(UNIT)/config_unit_tb.sv
memory_bist_SOURCES := $(CONTROL_MODELS) $(CONTROL_GATE) $(CONTROL_WRAPPERS) $(CONTROL_RTL)/memory_bist.sv \
  $(UNIT)/memory_bist_tb.sv
cdu_smoke_SOURCES   := $(CONTROL_MODELS) $(CONTROL_TOP) $(UNIT)/cdu_smoke_tb.sv

.PHONY: control fetch_queue line_tags translation fill_master config_unit memory_bist cdu_smoke unit_run

control: fetch_queue line_tags translation fill_master config_unit memory_bist cdu_smoke

fetch_queue:
	$(call simulate,fetch_queue_tb,$(fetch_queue_SOURCES))

line_tags:
	$(call simulate,line_tags_tb,$(line_tags_SOURCES))

translation:
	$(call simulate,translation_tb,$(translation_SOURCES))

# The third run starts the descriptor queue empty with its pointers apart, which only a reset of the pointers
# brings back together.
fill_master:
	$(call simulate,fill_master_tb,$(fill_master_SOURCES))
	$(call simulate,fill_master_tb,$(fill_master_SOURCES),,+stalls=30 +seed=7)
	$(call simulate,fill_master_tb,$(fill_master_SOURCES),,+desc_read_start=5)

config_unit:
	$(call simulate,config_unit_tb,$(config_unit_SOURCES))

# The third run enters the reset with a stale read in the compare pipes, which only the clears held in reset
# flush.
memory_bist:
	$(call simulate,memory_bist_tb,$(memory_bist_SOURCES))
	$(call simulate,memory_bist_tb,$(memory_bist_SOURCES),,+fault=7)
	$(call simulate,memory_bist_tb,$(memory_bist_SOURCES),,+stale_compare)

cdu_smoke:
	$(call simulate,cdu_smoke_tb,$(cdu_smoke_SOURCES),,+case=$(ROOT)/tests/cases/main)

# ONE RUN
# The gate tests run one unit test with its plusargs on a changed copy of the RTL, such as
# make -f tests/unit/control.mk unit_run UNIT_TEST=fill_master UNIT_PLUSARGS='+stalls=30' CONTROL_RTL=COPY/rtl
unit_run:
	$(if $($(UNIT_TEST)_SOURCES),,$(error no control unit test named $(UNIT_TEST)))
	$(call simulate,$(UNIT_TEST)_tb,$($(UNIT_TEST)_SOURCES),,$(UNIT_PLUSARGS))
