# Simulator commands of the project's own checks, included by scripts/checks.mk

SIM_THREADS ?= 2
SIM_SEED ?= 1

# $(call SIM_RUN,FILE_LIST,TOP): compile and run at once, in four states.
# FUNCTIONAL selects the behavioural views of the kit's RAMs.
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
    -DFUNCTIONAL -f $(1) --top $(2)

# Gate-level runs start from X with the kit's cell models, without delays.
SIM_NETLIST_OPTIONS = -nospecify
