# Release 2.4 checks of the RTL, its gates and its netlist, included by the top-level Makefile

G160P_CHECKS := $(G160P)/checks
G160P_BENCH := $(G160P_CHECKS)/bench
G160P_MONITOR := $(G160P_CHECKS)/monitor
G160P_LINT := $(G160P_CHECKS)/lint
G160P_LATE := $(G160P_CHECKS)/late_gates

.PHONY: lint-g160p lint-g160p-negative g160p-seeds g160p-seed-runs-sim g160p-seed-runs-verilator \
    check-gate-assertions-g160p-negative check-two-port-monitor-g160p check-two-port-monitor-g160p-negative \
    check-lockstep-rtl-g160p check-lockstep-netlist-g160p check-lockstep-g160p-negative

# Lint
# Verilator with every warning on, and the project's simulator, compile the
# design files of a release's copy at the bench's timescale. Any warning fails.
# The kit's models are read with their own warnings off. Two waivers are by
# design: since release 2.3 the synchronised reset clears some registers at an
# edge and the rest as it asserts, and scan_en and scan_in reach the flops only
# when the chains are stitched in the layout.
G160P_LINT_WAIVERS := '`verilator_config' 'lint_off -file "$(CHECK_KIT)/*"' \
    'lint_off -rule SPECIFYIGN -file "$(CHECK_KIT)/*"' 'lint_off -rule SYNCASYNCNET' \
    'lint_off -rule UNUSEDSIGNAL -file "*/nembus_aoa.sv" -match "*scan_*"'

# $(call g160p_lint,DESIGN_JSON,NAME): both compilers on the copy's design
# files, each with its own log, and a verdict in NAME.log
g160p_lint = mkdir -p $(G160P_LINT) && printf '%s\n' $(G160P_LINT_WAIVERS) > $(G160P_LINT)/waivers.vlt && \
    { printf '%s\n' $(CHECK_MODELS); \
      python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" $(1); } > $(G160P_LINT)/$(2).f && \
    ( timeout $(CHECK_TIMEOUT) verilator --lint-only -Wall --timing --timescale 1ns/1ps -DFUNCTIONAL \
          --top-module nembus_aoa $(G160P_LINT)/waivers.vlt -f $(G160P_LINT)/$(2).f \
          > $(G160P_LINT)/$(2)_verilator.log 2>&1; echo $$? > $(G160P_LINT)/$(2)_verilator.status; \
      timeout $(CHECK_TIMEOUT) $(call SIM_BENCH_OWN_LANES,$(G160P_LINT)/$(2).f,nembus_aoa) $(SIM_ELABORATE_OPTIONS) \
          > $(G160P_LINT)/$(2)_sim.log 2>&1; echo $$? > $(G160P_LINT)/$(2)_sim.status; \
      failed=0; \
      for compiler in verilator sim; do \
          log=$(G160P_LINT)/$(2)_$$compiler.log; status=$$(cat $(G160P_LINT)/$(2)_$$compiler.status); \
          warnings=$$(grep -ciE 'warning[-:]' $$log); \
          if test "$$status" -eq 0 && test "$$warnings" -eq 0; then \
              echo "PASS lint $$compiler: $(1) compiles without a warning"; \
          else \
              echo "FAIL lint $$compiler: $(1) exits $$status with $$warnings warnings, see $$log"; \
              grep -iE '(^|[^a-z])(warning|error)' $$log | head -n 10; failed=1; \
          fi; \
      done; \
      if test $$failed -eq 0; then echo "PASS lint: $(1) in both compilers"; else echo "FAIL lint: $(1)"; exit 1; fi \
    ) > $(G160P_LINT)/$(2).log 2>&1

lint-g160p: $(G160P)/design.json
	@$(call g160p_lint,$<,release_2_4); $(call check_passed,$(G160P_LINT)/release_2_4.log,PASS lint: )

# Release 2.3's copy, read as it stands, writes the active DELAY field from a
# second process.
lint-g160p-negative:
	@test -f $(G160R)/design.json || { echo "FAIL lint: no copy of release 2.3's sources in $(G160R)"; exit 1; }
	@$(call g160p_lint,$(G160R)/design.json,release_2_3); \
	    $(call check_failed,$(G160P_LINT)/release_2_3.log,MULTIDRIVEN: .*aoa_config.sv:.*u_config.active_stored)

# Bench runs
# $(call g160p_bench_build,FOLDER): the bench as sign-off builds it, from
# FOLDER/bench.f, with the options of the 2.2 sweep
g160p_bench_build = rm -rf $(1)/verilator && mkdir -p $(1)/verilator && \
    MAKEFLAGS= timeout $(ECO2_TIMEOUT) verilator --binary -j $(ECO2_CORES) --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module $$(cat $(1)/bench.top) \
        -o bench --Mdir $(1)/verilator/obj -f $(1)/bench.f > $(1)/verilator/build.log 2>&1 \
    || { tail -n 20 $(1)/verilator/build.log; exit 1; }

# $(call g160p_verdict,STATUS_FILE,LOG): pass, or what failed: the gates'
# assertions that the log names, bench when the bench's own checks failed, and
# other when nothing is named. A run passes with exit status 0, the bench's
# pass line as its last line and no failure or error line. Verilator closes its
# log with lines that begin with "- ", which are not the bench's.
g160p_verdict = awk -v status="$$(cat $(1))" ' \
    !/^- / { last = $$0 } \
    /BENCH FAIL/ { bench = 1 } \
    /BENCH FAIL/ || tolower($$0) ~ /(^|[^a-z_])error([^a-z_]|$$)/ { failed = 1 } \
    match($$0, /[a-z]+_gate_([a-z]+_)?rule/) { name = substr($$0, RSTART, RLENGTH); \
        if (!(name in named)) { named[name] = 1; order = order (order == "" ? "" : ",") name } } \
    END { \
        if (status == 0 && last == "BENCH PASS" && !failed) { print "pass"; exit } \
        causes = order; if (bench) causes = causes (causes == "" ? "" : ",") "bench"; \
        print (causes == "" ? "other" : causes) }' $(2)

# Seed sweep
# Release 2.2's sweep of the runs that reset in mid-traffic, on the 2.4 copy of
# the RTL, in the project's simulator and in Verilator as sign-off builds the
# bench. Every run must pass. A failed assertion fails its run, and the gates'
# assertions are named in the table of causes.
G160P_RUNS ?= $(ECO2_RUNS)
G160P_SEEDS ?= $(ECO2_SEEDS)
G160P_SWEEP := $(G160P_BENCH)/g160_power

G160P_STATUS = $(foreach run,$(G160P_RUNS),$(foreach seed,$(G160P_SEEDS),$(G160P_SWEEP)/$(1)/$(run)_$(seed).status))

# The 2.2 sweep's run macros find a release's bench under ECO2_BENCH.
$(G160P_BENCH)/%: ECO2_BENCH := $(G160P_BENCH)
$(G160P_BENCH)/%.status: SIM_THREADS := 1

$(G160P_SWEEP)/bench.f: $(G160P)/design.json
	$(call g160r_bench_list,$<)
$(G160P_SWEEP)/verilator/obj/bench: $(G160P_SWEEP)/bench.f
	@$(call g160p_bench_build,$(G160P_SWEEP))
$(G160P_SWEEP)/sim/%.status: $(G160P_SWEEP)/bench.f
	$(call eco2_sim_run,g160_power)
$(G160P_SWEEP)/verilator/%.status: $(G160P_SWEEP)/verilator/obj/bench
	$(call eco2_verilator_run,g160_power)

g160p-seed-runs-sim: $(call G160P_STATUS,sim)
g160p-seed-runs-verilator: $(call G160P_STATUS,verilator)

# Runs, then a table of failing seeds by simulator and run. A run that is
# missing or did not finish fails.
g160p-seeds: $(G160P_SWEEP)/bench.f
	@echo $$(date +%s) > $(G160P_SWEEP)/start
	$(MAKE) --no-print-directory -j1 $(G160P_SWEEP)/verilator/obj/bench
	$(MAKE) --no-print-directory -j$$(($(ECO2_CORES) / $(SIM_CORES_PER_RUN))) g160p-seed-runs-sim
	$(MAKE) --no-print-directory -j$(ECO2_CORES) g160p-seed-runs-verilator
	@folder=$(G160P_SWEEP); summary=$$folder/seeds.txt; causes=$$folder/causes.txt; : > $$causes; \
	{ echo "Bench runs of release 2.4 at seeds $(firstword $(G160P_SEEDS)) to $(lastword $(G160P_SEEDS))," \
	      "8 lanes, clock $$(cat $$folder/bench.period) ns"; \
	  echo "sim is the project's simulator, verilator the bench as sign-off builds it"; echo; \
	  printf '%-10s %-11s %-8s %s\n' simulator run failed 'failing seeds'; } > $$summary; \
	for simulator in sim verilator; do \
	    for run in $(G160P_RUNS); do \
	        seeds=; count=0; \
	        for seed in $(G160P_SEEDS); do \
	            base=$$folder/$$simulator/$${run}_$$seed; \
	            if test -f $$base.status && test -f $$base.log; then \
	                verdict=$$($(call g160p_verdict,$$base.status,$$base.log)); \
	            else \
	                verdict=other; \
	            fi; \
	            test "$$verdict" = pass && continue; \
	            seeds="$$seeds $$seed"; count=$$((count + 1)); \
	            echo "$$simulator $$run $$seed $$verdict $$base.log" >> $$causes; \
	        done; \
	        printf '%-10s %-11s %-8s %s\n' $$simulator $$run "$$count/$(words $(G160P_SEEDS))" "$${seeds:- none}" >> $$summary; \
	    done; \
	done; \
	{ echo; echo "Failing runs and their causes"; \
	  if test -s $$causes; then awk '{ print "  " $$0 }' $$causes; else echo "  none"; fi; } >> $$summary; \
	total=$$(( $(words $(G160P_SEEDS)) * $(words $(G160P_RUNS)) * 2 )); \
	failed=$$(grep -c . $$causes); \
	echo "$$total runs in $$(( $$(date +%s) - $$(cat $$folder/start) )) s" >> $$summary; \
	cat $$summary; \
	awk '{ print "FAIL g160p_seeds: " $$1 " " $$2 " seed " $$3 " (" $$4 "), see " $$5 }' $$causes; \
	if test $$failed -eq 0; then \
	    echo "PASS g160p_seeds: all $$total runs of release 2.4 pass"; \
	else \
	    echo "FAIL g160p_seeds: $$failed of $$total runs of release 2.4 fail"; exit 1; \
	fi

# Gates one cycle late
# For each unit a copy of the 2.4 sources in which every new gate of the unit
# takes its enable through one more register, so that it opens one cycle after
# the load. Each run of a copy must fail in both simulators, the first gate
# assertion that it names must be one of the unit's, and every gate of the unit
# must fail its own assertion in some run. Other gates' assertions may fail
# later, on the unknown values that a lost load leaves behind.
G160P_LATE_UNITS := lane test_bus dwell_sums fit_engine
G160P_LATE_GATES_lane := hold_gate
G160P_LATE_GATES_test_bus := input_gate return_gate
G160P_LATE_GATES_dwell_sums := access_gate count_gate
G160P_LATE_GATES_fit_engine := memory_gate
G160P_LATE_RUNS_lane := groups
G160P_LATE_RUNS_test_bus := mbist
G160P_LATE_RUNS_dwell_sums := groups
G160P_LATE_RUNS_fit_engine := groups stalls
G160P_LATE_SEED := 1

# The copy of a unit's bad input, its design description and bench list. A
# later release runs the same units on its own sources (G160P_LATE_SRC and
# G160P_LATE_DESIGN), with its own patch for a unit that it changed
# (G160P_LATE_PATCH_unit).
G160P_LATE_SRC ?= $(G160P_SRC)
G160P_LATE_DESIGN ?= $(G160P)/design.json
G160P_LATE_PATCH = $(or $(G160P_LATE_PATCH_$(1)),tests/cases/g160p_late_$(1).patch)

$(G160P_LATE)/%/bench.f: $(G160P_LATE_DESIGN) tests/cases/g160p_late_%.patch $(foreach unit,$(G160P_LATE_UNITS),$(G160P_LATE_PATCH_$(unit)))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(G160P_LATE_SRC) $(@D)/src
	patch -p1 -s -d $(@D)/src < $(call G160P_LATE_PATCH,$*)
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    fix = lambda paths: [sys.argv[3] + path.removeprefix(sys.argv[2]) for path in paths]; \
	    d['files'] = fix(d['files']); d['bench']['files'] = fix(d['bench']['files']); \
	    json.dump(d, open(sys.argv[4], 'w'), indent=2)" $(G160P_LATE_DESIGN) $(G160P_LATE_SRC) $(@D)/src $(@D)/design.json
	$(call g160r_bench_list,$(@D)/design.json)

$(G160P_LATE)/%/verilator/obj/bench: $(G160P_LATE)/%/bench.f
	@$(call g160p_bench_build,$(G160P_LATE)/$*)

# Both simulators run each of the unit's runs, then each run is judged.
check-gate-assertions-g160p-negative: SIM_THREADS := 1
check-gate-assertions-g160p-negative: $(foreach unit,$(G160P_LATE_UNITS),$(G160P_LATE)/$(unit)/bench.f \
    $(G160P_LATE)/$(unit)/verilator/obj/bench)
	@failed=0; \
	for unit in $(G160P_LATE_UNITS); do \
	    case $$unit in \
	        lane) gates="$(G160P_LATE_GATES_lane)"; runs="$(G160P_LATE_RUNS_lane)";; \
	        test_bus) gates="$(G160P_LATE_GATES_test_bus)"; runs="$(G160P_LATE_RUNS_test_bus)";; \
	        dwell_sums) gates="$(G160P_LATE_GATES_dwell_sums)"; runs="$(G160P_LATE_RUNS_dwell_sums)";; \
	        fit_engine) gates="$(G160P_LATE_GATES_fit_engine)"; runs="$(G160P_LATE_RUNS_fit_engine)";; \
	    esac; \
	    folder=$(G160P_LATE)/$$unit; period=$$(cat $$folder/bench.period); top=$$(cat $$folder/bench.top); \
	    for simulator in sim verilator; do \
	        named=; \
	        for run in $$runs; do \
	            base=$$folder/$$simulator/$${run}_$(G160P_LATE_SEED); mkdir -p $$folder/$$simulator; \
	            arguments="+test=$$run +seed=$(G160P_LATE_SEED) +period_ns=$$period"; \
	            if test $$simulator = sim; then \
	                SIM_THREADS=1 timeout $(ECO2_TIMEOUT) $(call SIM_BENCH_OWN_LANES,$$folder/bench.f,$$top) $$arguments \
	                    < /dev/null > $$base.log 2>&1; echo $$? > $$base.status; \
	            else \
	                timeout $(ECO2_TIMEOUT) $$folder/verilator/obj/bench +verilator+seed+1 +verilator+error+limit+1000 \
	                    $$arguments < /dev/null > $$base.log 2>&1; echo $$? > $$base.status; \
	            fi; \
	            verdict=$$($(call g160p_verdict,$$base.status,$$base.log)); \
	            first=$${verdict%%,*}; \
	            if test "$$verdict" = pass || test "$$verdict" = other || test "$$first" = bench; then \
	                echo "FAIL late_gates: $$unit $$simulator $$run names no gate assertion ($$verdict), see $$base.log"; \
	                failed=1; continue; \
	            fi; \
	            own=0; for gate in $$gates; do case $$first in $${gate}_*) own=1;; esac; done; \
	            if test $$own -eq 0; then \
	                echo "FAIL late_gates: $$unit $$simulator $$run fails first on $$first, not on its own gates, see $$base.log"; \
	                failed=1; \
	            fi; \
	            named="$$named,$$verdict"; \
	            echo "$$unit $$simulator $$run: $$verdict"; \
	        done; \
	        for gate in $$gates; do \
	            case "$$named," in \
	                *,$${gate}_*) echo "PASS late_gates: $$unit $$simulator, $$gate fails its own assertion";; \
	                *) echo "FAIL late_gates: $$unit $$simulator, no run fails on an assertion of $$gate"; failed=1;; \
	            esac; \
	        done; \
	    done; \
	done; \
	if test $$failed -eq 0; then \
	    echo "PASS late_gates: every gate one cycle late fails its own assertion in both simulators"; \
	else \
	    echo "FAIL late_gates: a gate one cycle late passed or failed on another's assertion"; exit 1; \
	fi

# Same-row monitor in netlist simulation
# The 2.2 monitor on the 2.4 hand-off netlist, at the seeds of the 2.2 check.
# The netlist is read as it stands and is never a prerequisite, so the check
# cannot start a layout. Before the views exist, set G160P_MONITOR_NETLIST to
# the synthesized netlist.
G160P_MONITOR_NETLIST ?= $(G160P_VIEWS)/nembus_aoa.v

check-two-port-monitor-g160p: $(G160P)/design.json tests/monitors/two_port_monitor.sv
	@test -f $(G160P_MONITOR_NETLIST) || { echo "FAIL two_port_monitor: no netlist $(G160P_MONITOR_NETLIST)"; exit 1; }
	@$(call monitor_runs,$(G160P_MONITOR)/good,$(G160P_MONITOR_NETLIST),$(G160P)/design.json) || exit 1; \
	failed=0; \
	for seed in $(MONITOR_SEEDS); do \
	    log=$(G160P_MONITOR)/good/$(MONITOR_RUN)_$$seed.log; \
	    status=$$(cat $(G160P_MONITOR)/good/$(MONITOR_RUN)_$$seed.status); \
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
check-two-port-monitor-g160p-negative:
	@$(MAKE) --no-print-directory -o $(G160)/design.json -o $(MONITOR_BAD_NETLIST) check-two-port-monitor-negative \
	    ECO2_MONITOR=$(G160P_MONITOR)

# Lockstep against release 1.1
# Release 1.1's twelve recorded runs replayed on the 2.4 RTL, and on the 2.4
# hand-off netlist, which is read as it stands like the monitor's. Before the
# views exist, set G160P_LOCKSTEP_NETLIST to the synthesized netlist. The
# records are made here from 1.1's copy of the sources, which is never rebuilt.
G160P_LOCKSTEP_NETLIST ?= $(G160P_VIEWS)/nembus_aoa.v
G160P_LOCKSTEP_VARS = -o $(LOCKSTEP_REFERENCE) LOCKSTEP_DESIGN=$(G160P)/design.json LOCKSTEP_DESIGN_SRC=$(G160P_SRC) \
    LOCKSTEP_DIR=$(G160P_CHECKS)/lockstep

check-lockstep-rtl-g160p: $(G160P)/design.json
	@$(MAKE) --no-print-directory check-lockstep-rtl $(G160P_LOCKSTEP_VARS)

check-lockstep-netlist-g160p: $(G160P)/design.json
	@test -f $(G160P_LOCKSTEP_NETLIST) || { echo "FAIL lockstep_netlist: no netlist $(G160P_LOCKSTEP_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory check-lockstep-netlist $(G160P_LOCKSTEP_VARS) LOCKSTEP_NETLIST=$(G160P_LOCKSTEP_NETLIST)

# The 2.4 copy with the result words one cycle late
check-lockstep-g160p-negative: $(G160P)/design.json
	@$(MAKE) --no-print-directory check-lockstep-negative $(G160P_LOCKSTEP_VARS)
