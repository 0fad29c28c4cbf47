SIMULATOR ?= poppy
SIM_BUILD ?= $(BUILD)/sim

# $(call simulate,TOP,SOURCES,PARAMETERS,PLUSARGS) fails on $error, $fatal or a failed assertion
ifeq ($(SIMULATOR),verilator)
simulate = mkdir -p $(SIM_BUILD) && \
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 8 --timescale 1ns/1ps \
    --top-module $(1) $(addprefix -G,$(3)) -Mdir $(SIM_BUILD)/$(1)$(subst =,,$(3)) -o run $(2) \
    > $(SIM_BUILD)/$(1)$(subst =,,$(3)).log && \
  $(SIM_BUILD)/$(1)$(subst =,,$(3))/run $(4)
else
simulate = poppy sim --threads 4 --timescale 1ns/1ps --top $(1) $(addprefix -pvalue+,$(3)) $(2) $(4)
endif
