# Simulator and synthesis commands of the project's own checks, included by scripts/checks.mk

SIM_THREADS ?= 2
SIM_SEED ?= 1

# $(call SIM_RUN,FILE_LIST,TOP): compile and run at once, in four states.
# FUNCTIONAL selects the behavioural views of the kit's RAMs.
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
    -DFUNCTIONAL -f $(1) --top $(2)

# Gate-level runs start from X with the kit's cell models, without delays.
SIM_NETLIST_OPTIONS = -nospecify

# $(call SIM_BENCH,FILE_LIST,TOP,LANES): the top-level testbench in its own timescale,
# with the design built at a lane count
SIM_BENCH = $(call SIM_RUN,$(1),$(2)) --timescale 1ns/1ps -DAOA_LANES=$(3)

# Elaboration alone, without a run
SIM_ELABORATE_OPTIONS = --lint-only

# $(call SYNTH_RUN,FOLDER,LANES): the synthesis script at a lane count
SYNTH_RUN = gatesyn tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) constraints/func.sdc $(RTL_FILES)
