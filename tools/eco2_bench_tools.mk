# Simulator commands of release 2.2's seed sweep and RAM monitor, included by scripts/eco2_bench.mk

# $(call SIM_BENCH_OWN_LANES,FILE_LIST,TOP): the top-level testbench in its own
# timescale, with the design at its own lane count, as sign-off builds it
SIM_BENCH_OWN_LANES = $(call SIM_RUN,$(1),$(2)) --timescale 1ns/1ps

# A bench run keeps about 1.8 cores busy even with one simulation thread.
SIM_CORES_PER_RUN := 2
