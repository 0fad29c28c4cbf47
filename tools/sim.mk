SIMULATOR ?= poppy
SIM_BUILD ?= $(BUILD)/sim
SIM_THREADS ?= 4

# $(call simulate,TOP,SOURCES,PARAMETERS,PLUSARGS) fails on $error, $fatal or a failed assertion
ifeq ($(SIMULATOR),verilator)
simulate = mkdir -p $(SIM_BUILD) && \
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 8 --timescale 1ns/1ps \
    --top-module $(1) $(addprefix -G,$(3)) -Mdir $(SIM_BUILD)/$(1)$(subst =,,$(3)) -o run $(2) \
    > $(SIM_BUILD)/$(1)$(subst =,,$(3)).log && \
  $(SIM_BUILD)/$(1)$(subst =,,$(3))/run $(4)
netlist_options = $(error gate-level runs with the kit's cell models need SIMULATOR=poppy)
dump_tops = $(error the activity dump needs SIMULATOR=poppy)
power_options = $(error power runs need SIMULATOR=poppy)
power_dump_top = $(error power runs need SIMULATOR=poppy)
random_start = $(error a random start state needs SIMULATOR=poppy)
else
simulate = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(addprefix -pvalue+,$(3)) $(2) $(4)
# Gate-level runs take the kit's cell models without their specify blocks, whose delays are all zero.
netlist_options = -nospecify
# A dump module runs as a second top beside the bench, and unpacked arrays are dumped too, since many registers
# are arrays. $(call dump_tops,BENCH TOP,DUMP MODULE)
dump_tops = $(1) --top $(2) +vcd_arrays
# Power runs start the kit's flip-flops from zero or from a random state of the seed that POWER_START gives, and
# the registers of the SRAM models from zero, so that no net is unknown in a window, as none is on silicon. The
# dump module runs as a second top.
power_options = -initreg $(if $(filter zero,$(POWER_START)),0,random:$(POWER_START)) --x-initial 0
power_dump_top = --top power_dump
# The unit's registers start from the random state of a seed in two states. Its own assertions are left out,
# because they are judged at the first edge, before reset_q has its reset value, and only a four-state start
# keeps them quiet there. $(call random_start,MODULE,SEED)
random_start = --two-state=random:$(2) --two-state-module $(1) --two-state-no-assert
endif
POWER_START ?= 1
