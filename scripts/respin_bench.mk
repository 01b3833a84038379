# Release 2.3 checks of the delay line's ports at reset, included by the top-level Makefile

G160R_CHECKS := $(G160R)/checks
G160R_BENCH := $(G160R_CHECKS)/bench
G160R_MONITOR := $(G160R_CHECKS)/monitor

.PHONY: g160r-seeds g160r-seeds-negative g160r-seed-runs-sim g160r-seed-runs-verilator \
    check-two-port-monitor-g160r check-two-port-monitor-g160r-negative \
    check-lockstep-rtl-g160r check-lockstep-netlist-g160r check-lockstep-g160r-negative

# Seed sweep
# Release 2.2's sweep of the runs that reset in mid-traffic, on the 2.3 copy of
# the RTL alone, in the project's simulator and in Verilator as sign-off builds
# the bench. Every run must pass. The bad input is release 2.1's copy at the
# seeds where it meets the fault.
G160R_SEED_RELEASE ?= g160_respin
G160R_RUNS ?= $(ECO2_RUNS)
G160R_SEEDS ?= $(ECO2_SEEDS)
G160R_RELEASE_NAMES := g160:2.1 g160_respin:2.3
G160R_SEED_NAME = $(patsubst $(G160R_SEED_RELEASE):%,%,$(filter $(G160R_SEED_RELEASE):%,$(G160R_RELEASE_NAMES)))

G160R_STATUS = $(foreach run,$(G160R_RUNS),$(foreach seed,$(G160R_SEEDS), \
    $(G160R_BENCH)/$(G160R_SEED_RELEASE)/$(1)/$(run)_$(seed).status))

# The 2.2 sweep's run macros find a release's bench under ECO2_BENCH, so the
# runs here point that variable at their own folder.
$(G160R_BENCH)/%: ECO2_BENCH := $(G160R_BENCH)
$(G160R_BENCH)/%.status: SIM_THREADS := 1

# $(call g160r_bench_list,DESIGN_JSON): file list, bench top and clock period
# of a release's copy, beside the target
g160r_bench_list = mkdir -p $(@D) && printf '%s\n' $(CHECK_MODELS) > $(@D)/bench.f && \
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" \
        $(1) >> $(@D)/bench.f && \
    python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" $(1) > $(@D)/bench.top && \
    python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $(1) > $(@D)/bench.period

$(G160R_BENCH)/g160_respin/bench.f: $(G160R)/design.json
	$(call g160r_bench_list,$<)

# Any other release is a bad input, whose copy is read as it stands and never
# rebuilt.
$(G160R_BENCH)/%/bench.f:
	@test -f build/$*/design.json || { echo "FAIL g160r_seeds: no copy of the sources in build/$*"; exit 1; }
	$(call g160r_bench_list,build/$*/design.json)

# The bench as sign-off builds it, with the options of the 2.2 sweep
$(G160R_BENCH)/%/verilator/obj/bench: $(G160R_BENCH)/%/bench.f
	rm -rf $(G160R_BENCH)/$*/verilator
	mkdir -p $(G160R_BENCH)/$*/verilator
	MAKEFLAGS= timeout $(ECO2_TIMEOUT) verilator --binary -j $(ECO2_CORES) --timing --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module $$(cat $(G160R_BENCH)/$*/bench.top) \
	    -o bench --Mdir $(G160R_BENCH)/$*/verilator/obj -f $< > $(G160R_BENCH)/$*/verilator/build.log 2>&1 \
	    || { tail -n 20 $(G160R_BENCH)/$*/verilator/build.log; exit 1; }

$(G160R_BENCH)/g160_respin/sim/%.status: $(G160R_BENCH)/g160_respin/bench.f
	$(call eco2_sim_run,g160_respin)
$(G160R_BENCH)/g160_respin/verilator/%.status: $(G160R_BENCH)/g160_respin/verilator/obj/bench
	$(call eco2_verilator_run,g160_respin)
$(G160R_BENCH)/g160/sim/%.status: $(G160R_BENCH)/g160/bench.f
	$(call eco2_sim_run,g160)
$(G160R_BENCH)/g160/verilator/%.status: $(G160R_BENCH)/g160/verilator/obj/bench
	$(call eco2_verilator_run,g160)

g160r-seed-runs-sim: $(call G160R_STATUS,sim)
g160r-seed-runs-verilator: $(call G160R_STATUS,verilator)

# Runs, then a table of failing seeds by simulator and run, judged as the 2.2
# sweep judges them. A run that is missing or did not finish fails.
g160r-seeds: $(G160R_BENCH)/$(G160R_SEED_RELEASE)/bench.f
	@test -n "$(G160R_SEED_NAME)" || { echo 'FAIL g160r_seeds: no release is named $(G160R_SEED_RELEASE)'; exit 1; }
	@echo $$(date +%s) > $(G160R_BENCH)/$(G160R_SEED_RELEASE)/start
	$(MAKE) --no-print-directory -j1 $(G160R_BENCH)/$(G160R_SEED_RELEASE)/verilator/obj/bench
	$(MAKE) --no-print-directory -j$$(($(ECO2_CORES) / $(SIM_CORES_PER_RUN))) g160r-seed-runs-sim
	$(MAKE) --no-print-directory -j$(ECO2_CORES) g160r-seed-runs-verilator
	@folder=$(G160R_BENCH)/$(G160R_SEED_RELEASE); name=$(G160R_SEED_NAME); \
	line=$$(awk '/assert property/ { line = NR } /a_addr != b_addr/ { print line; exit }' \
	    build/$(G160R_SEED_RELEASE)/src/rtl/aoa_sram_delay.sv); \
	test -n "$$line" || { echo 'FAIL g160r_seeds: the same-row assertion is not in the delay line wrapper'; exit 1; }; \
	location="aoa_sram_delay.sv:$$line:"; \
	summary=$$folder/seeds.txt; causes=$$folder/causes.txt; : > $$causes; \
	{ echo "Bench runs of release $$name at seeds $(firstword $(G160R_SEEDS)) to $(lastword $(G160R_SEEDS))," \
	      "8 lanes, clock $$(cat $$folder/bench.period) ns"; \
	  echo "sim is the project's simulator, verilator the bench as sign-off builds it"; \
	  echo "same-row failures name $$location, the delay line's same-row assertion"; echo; \
	  printf '%-10s %-11s %-8s %s\n' simulator run failed 'failing seeds'; } > $$summary; \
	for simulator in sim verilator; do \
	    for run in $(G160R_RUNS); do \
	        seeds=; count=0; \
	        for seed in $(G160R_SEEDS); do \
	            base=$$folder/$$simulator/$${run}_$$seed; \
	            if test -f $$base.status && test -f $$base.log; then \
	                verdict=$$($(call eco2_verdict,$$base.status,$$base.log,$$location)); \
	            else \
	                verdict=other; \
	            fi; \
	            test "$$verdict" = pass && continue; \
	            seeds="$$seeds $$seed"; count=$$((count + 1)); \
	            echo "$$simulator $$run $$seed $$verdict $$base.log" >> $$causes; \
	        done; \
	        printf '%-10s %-11s %-8s %s\n' $$simulator $$run "$$count/$(words $(G160R_SEEDS))" "$${seeds:- none}" >> $$summary; \
	    done; \
	done; \
	{ echo; echo "Failing runs and their causes"; \
	  if test -s $$causes; then awk '{ print "  " $$0 }' $$causes; else echo "  none"; fi; } >> $$summary; \
	total=$$(( $(words $(G160R_SEEDS)) * $(words $(G160R_RUNS)) * 2 )); \
	failed=$$(grep -c . $$causes); \
	seconds=$$(( $$(date +%s) - $$(cat $$folder/start) )); \
	echo "$$total runs in $$seconds s" >> $$summary; \
	cat $$summary; \
	awk -v name=$$name '{ print "FAIL g160r_seeds: release " name " " $$1 " " $$2 " seed " $$3 " (" $$4 "), see " $$5 }' $$causes; \
	if test $$failed -eq 0; then \
	    echo "PASS g160r_seeds: all $$total runs of release $$name pass"; \
	else \
	    echo "FAIL g160r_seeds: $$failed of $$total runs of release $$name fail"; exit 1; \
	fi

# Release 2.1 at the seeds where each simulator meets the fault must fail, on
# the same-row assertion alone.
G160R_BAD_SEEDS := 5 6 28 74
G160R_BAD_RUNS := verilator:groups:5 verilator:groups:6 sim:groups:28 sim:groups:74

g160r-seeds-negative:
	@mkdir -p $(G160R_BENCH)
	@$(MAKE) --no-print-directory g160r-seeds G160R_SEED_RELEASE=g160 G160R_RUNS=groups G160R_SEEDS="$(G160R_BAD_SEEDS)" \
	    > $(G160R_BENCH)/negative.log 2>&1; \
	    $(call check_failed,$(G160R_BENCH)/negative.log,FAIL g160r_seeds: 4 of 8 runs of release 2.1 fail) || exit 1; \
	failed=0; \
	for known in $(G160R_BAD_RUNS); do \
	    set -- $$(echo $$known | tr ':' ' '); \
	    grep -q "^FAIL g160r_seeds: release 2.1 $$1 $$2 seed $$3 (same-row)" $(G160R_BENCH)/negative.log \
	        || { echo "FAIL g160r_seeds: release 2.1 does not fail on the same-row assertion alone at $$1 $$2 seed $$3"; failed=1; }; \
	done; \
	exit $$failed

# Same-row monitor in netlist simulation
# The 2.2 monitor on the 2.3 hand-off netlist, at the seeds of the 2.2 check.
# The netlist is read as it stands and is never a prerequisite, so the check
# cannot start a layout. Before the views exist, set G160R_MONITOR_NETLIST to
# the synthesized netlist.
G160R_MONITOR_NETLIST ?= $(G160R_VIEWS)/nembus_aoa.v

check-two-port-monitor-g160r: $(G160R)/design.json tests/monitors/two_port_monitor.sv
	@test -f $(G160R_MONITOR_NETLIST) || { echo "FAIL two_port_monitor: no netlist $(G160R_MONITOR_NETLIST)"; exit 1; }
	@$(call monitor_runs,$(G160R_MONITOR)/good,$(G160R_MONITOR_NETLIST),$(G160R)/design.json) || exit 1; \
	failed=0; \
	for seed in $(MONITOR_SEEDS); do \
	    log=$(G160R_MONITOR)/good/$(MONITOR_RUN)_$$seed.log; \
	    status=$$(cat $(G160R_MONITOR)/good/$(MONITOR_RUN)_$$seed.status); \
	    monitor=$$(grep '^two_port_monitor: ' $$log); \
	    if test "$$status" -eq 0 && grep -v '^two_port_monitor: ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	        && ! grep -q 'BENCH FAIL' $$log && test $$(echo "$$monitor" | grep -c .) -eq 1 \
	        && echo "$$monitor" | grep -Eq '^two_port_monitor: [1-9][0-9]* edges with both ports enabled, 0 on one row,'; then \
	        echo "PASS two_port_monitor $(MONITOR_RUN) seed $$seed: $${monitor#two_port_monitor: }"; \
	    else \
	        echo "FAIL two_port_monitor $(MONITOR_RUN) seed $$seed: exit $$status, $${monitor:-no closing line of the monitor}, see $$log"; \
	        grep -h 'FAIL' $$log | head -n 5; failed=1; \
	    fi; \
	done; \
	exit $$failed

# The 2.2 check's bad input, release 2.1's routed netlist, read as it stands,
# with its logs here
check-two-port-monitor-g160r-negative:
	@$(MAKE) --no-print-directory -o $(G160)/design.json -o $(MONITOR_BAD_NETLIST) check-two-port-monitor-negative \
	    ECO2_MONITOR=$(G160R_MONITOR)

# Lockstep against release 1.1
# Release 1.1's twelve recorded runs replayed on the 2.3 RTL, and on the 2.3
# hand-off netlist, which is read as it stands like the monitor's. The records
# are made here from 1.1's copy of the sources, which is never rebuilt.
G160R_LOCKSTEP_NETLIST ?= $(G160R_VIEWS)/nembus_aoa.v
G160R_LOCKSTEP_VARS = -o $(LOCKSTEP_REFERENCE) LOCKSTEP_DESIGN=$(G160R)/design.json LOCKSTEP_DESIGN_SRC=$(G160R_SRC) \
    LOCKSTEP_DIR=$(G160R_CHECKS)/lockstep

check-lockstep-rtl-g160r: $(G160R)/design.json
	@$(MAKE) --no-print-directory check-lockstep-rtl $(G160R_LOCKSTEP_VARS)

check-lockstep-netlist-g160r: $(G160R)/design.json
	@test -f $(G160R_LOCKSTEP_NETLIST) || { echo "FAIL lockstep_netlist: no netlist $(G160R_LOCKSTEP_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory check-lockstep-netlist $(G160R_LOCKSTEP_VARS) LOCKSTEP_NETLIST=$(G160R_LOCKSTEP_NETLIST)

# The 2.3 copy with the result words one cycle late
check-lockstep-g160r-negative: $(G160R)/design.json
	@$(MAKE) --no-print-directory check-lockstep-negative $(G160R_LOCKSTEP_VARS)
