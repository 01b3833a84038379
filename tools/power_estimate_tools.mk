# Simulator and layout commands of the power estimate, included by scripts/power_estimate.mk

# Threads of the workload's gate-level run
POWER_SIM_THREADS ?= 2

# $(call SIM_ACTIVITY,FILE,SCOPE): write each net's toggle count and high time
# under the instance SCOPE (a dotted path) to FILE, as SAIF
SIM_ACTIVITY = --activity $(1) --activity-scope $(2)

# Cell flops and memories start at 0, as in sign-off's activity run (Verilator
# with --x-initial unique and no random reset). From X, about 5,100 nets of
# 2.3's routed netlist stayed unknown for more than 5% of the workload, some of
# the fit engine's for a third of it, and poppy counts a toggle only from 0 to
# 1 or back, never through X.
SIM_ZERO_START = -initreg 0 --x-initial 0

# laypnr alone reads the flow's databases. It runs with its own thread count,
# since PNR takes more threads than the estimate may use.
POWER_LAYOUT_THREADS ?= 4
POWER_LAYOUT = laypnr -threads $(POWER_LAYOUT_THREADS) -exit

# Power itself is left to OpenROAD. laypnr's report_power gave release 2.3's
# routed block 46.2 mW where OpenROAD gave 54.5 mW, from the same layout and
# SPEF with sign-off's own activity on every pin. The register group took
# 19.7 against 27.9 mW, each scan flop's internal power about 27% lower (6.65
# against 9.17 uW for g_lane[0]'s accumulator_i[0] at equal pin activity and
# slew), and the other groups agree within 0.1 mW. Sign-off computes power in
# OpenROAD.
