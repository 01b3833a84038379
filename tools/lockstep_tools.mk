# Simulator commands of the lockstep check, included by scripts/lockstep.mk

LOCKSTEP_THREADS ?= 2

# $(call LOCKSTEP_SIM,FILE_LIST,TOP): compile and run at once, in four states,
# with the behavioural views of the kit's RAMs and the bench's timescale for
# files that set none
LOCKSTEP_SIM = poppy sim --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS) --seed 1 \
    -DFUNCTIONAL --timescale 1ns/1ps -f $(1) --top $(2)

# Gate-level replays start from X with the kit's cell models, without delays.
LOCKSTEP_NETLIST_OPTIONS = -nospecify
