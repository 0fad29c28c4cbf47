ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT  := $(ROOT)/tests/unit
BUILD ?= $(ROOT)/build/unit

include $(ROOT)/tools/sim.mk

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

MACROS := +define+FUNCTIONAL \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v

WRAPPERS := $(addprefix $(ROOT)/rtl/,clock_gate.sv sram_bist_compare.sv sram_dictionary.sv sram_translation.sv sram_line.sv)
DATAPATH := $(WRAPPERS) $(addprefix $(ROOT)/rtl/,line_aligner.sv slot_locator.sv slot_distributor.sv \
  decode_lane.sv line_assembler.sv)

.PHONY: all decode_datapath memory_wrappers clock_gate datapath_vectors

all: memory_wrappers clock_gate decode_datapath control

# DECODE DATAPATH
VECTORS := $(BUILD)/vectors
DATAPATH_SOURCES := $(MACROS) $(DATAPATH) $(UNIT)/decode_datapath_tb.sv

datapath_vectors:
	python3 $(UNIT)/datapath_vectors.py $(ROOT)/tests/cases/main $(VECTORS)/main --seed 1
	python3 $(UNIT)/datapath_vectors.py $(ROOT)/tests/cases/slot_positions $(VECTORS)/positions --seed 2
	python3 $(UNIT)/datapath_vectors.py $(ROOT)/tests/cases/main $(VECTORS)/stream --stream --lines 0

decode_datapath: datapath_vectors
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=8,+vectors=$(VECTORS)/main)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=8,+vectors=$(VECTORS)/main +gaps=25 +seed=3)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=8,+vectors=$(VECTORS)/positions)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=8,+vectors=$(VECTORS)/stream +min_beat_rate=99)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=6,+vectors=$(VECTORS)/main +gaps=25 +seed=4)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=6,+vectors=$(VECTORS)/positions)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=6,+vectors=$(VECTORS)/stream +min_line_rate=72)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=4,+vectors=$(VECTORS)/main +gaps=25 +seed=5)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=4,+vectors=$(VECTORS)/positions)
	$(call simulate,decode_datapath_tb,$(DATAPATH_SOURCES),LANES=4,+vectors=$(VECTORS)/stream +min_line_rate=49)

# MEMORY WRAPPERS
memory_wrappers:
	$(call simulate,memory_wrappers_tb,$(MACROS) $(WRAPPERS) $(UNIT)/memory_wrappers_tb.sv)

# CLOCK GATE
clock_gate:
	$(call simulate,clock_gate_tb,$(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(ROOT)/rtl/clock_gate.sv $(UNIT)/clock_gate_tb.sv)

# CONTROL UNITS
-include $(UNIT)/control.mk
