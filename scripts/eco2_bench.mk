# Release 2.2 checks of the delay line's ports at reset, included by the top-level Makefile

include tools/eco2_bench_tools.mk

ECO2_BENCH := $(G160E2)/checks/bench
ECO2_MONITOR := $(G160E2)/checks/monitor
ECO2_TIMEOUT ?= 600
ECO2_CORES ?= 4

# Seed sweep
# The bench's runs that reset in mid-traffic, over a range of seeds, on the
# grade's copy of the RTL (release 2.1) and on the patched copy (release 2.2).
# Every run is made twice: by the project's simulator, and by Verilator built
# as sign-off builds the bench. The two draw different numbers from one seed,
# so the seeds that meet the fault differ between them. The verification plan
# names Verilator's.
ECO2_RUNS ?= groups reset review saturation
ECO2_SEEDS ?= $(shell seq 1 128)
ECO2_RELEASES := g160 g160_eco2
ECO2_RELEASE_NAMES := g160:2.1 g160_eco2:2.2
ECO2_SIMULATORS := sim verilator

# Failures that release 2.1 must show, as SIMULATOR:RUN:SEED
ECO2_KNOWN_FAILURES ?= verilator:groups:5 verilator:groups:6

ECO2_STATUS = $(foreach release,$(ECO2_RELEASES),$(foreach run,$(ECO2_RUNS),$(foreach seed,$(ECO2_SEEDS), \
    $(ECO2_BENCH)/$(release)/$(1)/$(run)_$(seed).status)))

.PHONY: eco2-seeds eco2-seed-runs-sim eco2-seed-runs-verilator check-two-port-monitor check-two-port-monitor-negative

# File list, bench top and clock period of a release's copy
$(ECO2_BENCH)/%/bench.f $(ECO2_BENCH)/%/bench.top $(ECO2_BENCH)/%/bench.period: build/%/design.json
	@mkdir -p $(@D)
	printf '%s\n' $(CHECK_MODELS) > $(@D)/bench.f
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" \
	    $< >> $(@D)/bench.f
	python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" $< > $(@D)/bench.top
	python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $< > $(@D)/bench.period

# $(call eco2_run_arguments,RELEASE): the run and seed of the target's stem
# (RUN_SEED) and the release's clock period
eco2_run_arguments = +test=$(word 1,$(subst _, ,$*)) +seed=$(word 2,$(subst _, ,$*)) \
    +period_ns=$$(cat $(ECO2_BENCH)/$(1)/bench.period) < /dev/null > $(@:.status=.log) 2>&1; echo $$? > $@

# One run, its log beside the file that keeps its exit status. The status is
# judged with the log in the summary, so a failing run does not stop make.
eco2_sim_run = @mkdir -p $(@D); timeout $(ECO2_TIMEOUT) \
    $(call SIM_BENCH_OWN_LANES,$(ECO2_BENCH)/$(1)/bench.f,$$(cat $(ECO2_BENCH)/$(1)/bench.top)) $(call eco2_run_arguments,$(1))

# Verilator stops at the first failed assertion unless its error limit is
# raised, and the rest of the run then shows whether anything else fails.
eco2_verilator_run = @timeout $(ECO2_TIMEOUT) $(ECO2_BENCH)/$(1)/verilator/obj/bench +verilator+seed+1 \
    +verilator+error+limit+1000 $(call eco2_run_arguments,$(1))

$(ECO2_BENCH)/%.status: SIM_THREADS := 1

$(ECO2_BENCH)/g160/sim/%.status: $(ECO2_BENCH)/g160/bench.f
	$(call eco2_sim_run,g160)
$(ECO2_BENCH)/g160_eco2/sim/%.status: $(ECO2_BENCH)/g160_eco2/bench.f
	$(call eco2_sim_run,g160_eco2)
$(ECO2_BENCH)/g160/verilator/%.status: $(ECO2_BENCH)/g160/verilator/obj/bench
	$(call eco2_verilator_run,g160)
$(ECO2_BENCH)/g160_eco2/verilator/%.status: $(ECO2_BENCH)/g160_eco2/verilator/obj/bench
	$(call eco2_verilator_run,g160_eco2)

# The bench as sign-off builds it, once for each release
$(ECO2_BENCH)/%/verilator/obj/bench: $(ECO2_BENCH)/%/bench.f
	rm -rf $(ECO2_BENCH)/$*/verilator
	mkdir -p $(ECO2_BENCH)/$*/verilator
	MAKEFLAGS= timeout $(ECO2_TIMEOUT) verilator --binary -j $(ECO2_CORES) --timing --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module $$(cat $(ECO2_BENCH)/$*/bench.top) \
	    -o bench --Mdir $(ECO2_BENCH)/$*/verilator/obj -f $< > $(ECO2_BENCH)/$*/verilator/build.log 2>&1 \
	    || { tail -n 20 $(ECO2_BENCH)/$*/verilator/build.log; exit 1; }

eco2-seed-runs-sim: $(call ECO2_STATUS,sim)
eco2-seed-runs-verilator: $(call ECO2_STATUS,verilator)

# $(call eco2_verdict,STATUS_FILE,LOG,LOCATION): pass, or the causes of a
# failure. A run passes with exit status 0, the bench's pass line as its last
# line and no failure or error line. A failure is same-row when a line names
# the location of the delay line's same-row assertion, and other when
# anything else failed too. Verilator closes its log with lines that begin
# with "- ", which are not the bench's.
eco2_verdict = awk -v status="$$(cat $(1))" -v location="$(3)" ' \
    !/^- / { last = $$0 } \
    /BENCH FAIL/ || tolower($$0) ~ /(^|[^a-z_])error([^a-z_]|$$)/ { if (index($$0, location)) same = 1; else other = 1 } \
    END { \
        if (status == 0 && last == "BENCH PASS" && !same && !other) { print "pass"; exit } \
        if (last != "BENCH PASS" || (status != 0 && !same)) other = 1; \
        print (same ? "same-row" : "") (same && other ? "," : "") (other ? "other" : "") }' $(2)

# Both releases, then the summary. The project's simulator runs fewer at a
# time because each of its runs takes more than a core.
eco2-seeds: $(foreach release,$(ECO2_RELEASES),$(ECO2_BENCH)/$(release)/bench.f)
	$(MAKE) --no-print-directory -j1 $(foreach release,$(ECO2_RELEASES),$(ECO2_BENCH)/$(release)/verilator/obj/bench)
	$(MAKE) --no-print-directory -j$$(($(ECO2_CORES) / $(SIM_CORES_PER_RUN))) eco2-seed-runs-sim
	$(MAKE) --no-print-directory -j$(ECO2_CORES) eco2-seed-runs-verilator
	@line=$$(awk '/assert property/ { line = NR } /a_addr != b_addr/ { print line; exit }' $(G160)/src/rtl/aoa_sram_delay.sv); \
	test -n "$$line" || { echo 'FAIL eco2_seeds: the same-row assertion is not in the delay line wrapper'; exit 1; }; \
	location="aoa_sram_delay.sv:$$line:"; \
	summary=$(ECO2_BENCH)/seeds.txt; causes=$(ECO2_BENCH)/causes.txt; : > $$causes; \
	{ echo "Bench runs at seeds $(firstword $(ECO2_SEEDS)) to $(lastword $(ECO2_SEEDS)), 8 lanes," \
	      "clock $$(cat $(ECO2_BENCH)/g160/bench.period) ns (2.1) and $$(cat $(ECO2_BENCH)/g160_eco2/bench.period) ns (2.2)"; \
	  echo "sim is the project's simulator, verilator the bench as sign-off builds it"; \
	  echo "same-row failures name $$location, the delay line's same-row assertion"; echo; \
	  printf '%-10s %-8s %-11s %-8s %s\n' simulator release run failed 'failing seeds'; } > $$summary; \
	for pair in $(ECO2_RELEASE_NAMES); do \
	    release=$${pair%%:*}; name=$${pair#*:}; \
	    for simulator in $(ECO2_SIMULATORS); do \
	        for run in $(ECO2_RUNS); do \
	            seeds=; count=0; \
	            for seed in $(ECO2_SEEDS); do \
	                base=$(ECO2_BENCH)/$$release/$$simulator/$${run}_$$seed; \
	                if test -f $$base.status; then \
	                    verdict=$$($(call eco2_verdict,$$base.status,$$base.log,$$location)); \
	                else \
	                    verdict=other; \
	                fi; \
	                test "$$verdict" = pass && continue; \
	                seeds="$$seeds $$seed"; count=$$((count + 1)); \
	                echo "$$simulator $$name $$run $$seed $$verdict $$base.log" >> $$causes; \
	            done; \
	            printf '%-10s %-8s %-11s %-8s %s\n' $$simulator $$name $$run "$$count/$(words $(ECO2_SEEDS))" \
	                "$${seeds:- none}" >> $$summary; \
	        done; \
	    done; \
	done; \
	{ echo; echo "Failing runs and their causes"; \
	  if test -s $$causes; then awk '{ print "  " $$0 }' $$causes; else echo "  none"; fi; } >> $$summary; \
	cat $$summary; failed=0; \
	awk '$$2 == "2.2" { print "FAIL eco2_seeds: release 2.2 fails " $$1 " " $$3 " seed " $$4 " (" $$5 "), see " $$6 }' $$causes; \
	awk '$$2 == "2.2" { exit 1 }' $$causes || failed=1; \
	for known in $(ECO2_KNOWN_FAILURES); do \
	    set -- $$(echo $$known | tr ':' ' '); \
	    awk -v simulator=$$1 -v run=$$2 -v seed=$$3 \
	        '$$1 == simulator && $$2 == "2.1" && $$3 == run && $$4 == seed && $$5 ~ /same-row/ { found = 1 } END { exit !found }' \
	        $$causes || { echo "FAIL eco2_seeds: release 2.1 does not meet the same-row assertion at $$1 $$2 seed $$3"; failed=1; }; \
	done; \
	for simulator in $(ECO2_SIMULATORS); do \
	    awk -v simulator=$$simulator '$$1 == simulator && $$2 == "2.1" && $$5 ~ /same-row/ { found = 1 } END { exit !found }' $$causes \
	        || { echo "FAIL eco2_seeds: no run of release 2.1 meets the same-row assertion in $$simulator"; failed=1; }; \
	done; \
	others=$$(awk '$$2 == "2.1" && $$5 ~ /other/' $$causes | wc -l); \
	shown=$$(awk '$$2 == "2.1"' $$causes | wc -l); \
	total=$$(( $(words $(ECO2_SEEDS)) * $(words $(ECO2_RUNS)) * $(words $(ECO2_SIMULATORS)) )); \
	test $$failed -eq 0 && echo "PASS eco2_seeds: all $$total runs of release 2.2 pass; release 2.1 fails $$shown," \
	    "$$others of them with a cause other than the same-row assertion"; \
	exit $$failed

# Same-row monitor in netlist simulation
# The wrapper's assertion is not in a netlist, so a monitor bound to the
# two-port RAM checks its pins instead, in one run of the bench on the netlist
# without delays for each seed. The seeds are those at which the project's
# simulator meets the fault on release 2.1's RTL in the seed sweep. Verilator
# meets it at 5 and 6 instead, but a netlist's outputs stay at 0 there with the
# kit's cell models.
MONITOR_NETLIST ?= $(G160E2_PD)/final.v
MONITOR_BAD_NETLIST ?= $(G160S_PD)/final.v
MONITOR_RUN ?= groups
MONITOR_SEEDS ?= 28 74
MONITOR_FIRES := FAIL two_port_monitor: ports A and B enabled on row 254

# $(call monitor_runs,FOLDER,NETLIST,DESIGN_JSON): the netlist under the bench
# of DESIGN_JSON with the monitor bound, one log a seed
monitor_runs = mkdir -p $(1) && \
    { printf '%s\n' $(CHECK_MODELS) $(2); \
      python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" $(3); \
      echo tests/monitors/two_port_monitor.sv; } > $(1)/bench.f && \
    top=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" $(3)) && \
    period=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" $(3)) && \
    for seed in $(MONITOR_SEEDS); do \
        start=$$(date +%s); \
        timeout $(ECO2_TIMEOUT) $(call SIM_BENCH_OWN_LANES,$(1)/bench.f,$$top) $(SIM_NETLIST_OPTIONS) \
            +test=$(MONITOR_RUN) +seed=$$seed +period_ns=$$period < /dev/null > $(1)/$(MONITOR_RUN)_$$seed.log 2>&1; \
        echo $$? > $(1)/$(MONITOR_RUN)_$$seed.status; \
        echo "$(MONITOR_RUN) seed $$seed on $(2): $$(( $$(date +%s) - start )) s"; \
    done

# Every run must pass with the monitor's closing line from exactly one RAM,
# which saw both ports enabled and never on one row. The monitor prints that
# line after the bench's pass line.
check-two-port-monitor: $(MONITOR_NETLIST) $(G160E2)/design.json tests/monitors/two_port_monitor.sv
	@$(call monitor_runs,$(ECO2_MONITOR)/good,$(MONITOR_NETLIST),$(G160E2)/design.json) || exit 1; \
	failed=0; \
	for seed in $(MONITOR_SEEDS); do \
	    log=$(ECO2_MONITOR)/good/$(MONITOR_RUN)_$$seed.log; \
	    status=$$(cat $(ECO2_MONITOR)/good/$(MONITOR_RUN)_$$seed.status); \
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

# Release 2.1's routed netlist meets the fault at every seed.
check-two-port-monitor-negative: $(MONITOR_BAD_NETLIST) $(G160)/design.json tests/monitors/two_port_monitor.sv
	@$(call monitor_runs,$(ECO2_MONITOR)/bad,$(MONITOR_BAD_NETLIST),$(G160)/design.json) || exit 1; \
	failed=0; \
	for seed in $(MONITOR_SEEDS); do \
	    log=$(ECO2_MONITOR)/bad/$(MONITOR_RUN)_$$seed.log; \
	    (exit $$(cat $(ECO2_MONITOR)/bad/$(MONITOR_RUN)_$$seed.status)); $(call check_failed,$$log,$(MONITOR_FIRES)) \
	        || { echo "FAIL two_port_monitor: no expected failure at $(MONITOR_RUN) seed $$seed, see $$log"; failed=1; }; \
	done; \
	exit $$failed
