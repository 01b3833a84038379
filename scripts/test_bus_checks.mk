# Views and own checks of release 3.1, included by the top-level Makefile

G160T_CHECKS := $(G160T)/checks

# Views and the grade's checks
# The grade's rules, pointed at the 3.1 database, with their own folders and
# 3.0's bounds and floorplan settings. Two 3.1 neighbours abut one another, so
# their stream slacks must cover 2.4's 0.36 ns.
G160T_FLOORPLAN_SETTINGS := flow/g160_compact/settings.tcl

G160T_VIEW_VARS := VIEWS=$(G160T_VIEWS) VIEWS_DB=$(G160T_PD) VIEW_CHECKS=$(G160T_CHECKS)/views CHECKS=$(G160T_CHECKS) \
    LEF_ANTENNA_CHECKS=$(G160T_CHECKS)/lef_antenna SDC_DIR=constraints/g160 ABUT_SKEW_NS=0.36

G160T_CHECK_INPUTS := XCHECK_NETLIST=$(G160T_PD)/final.v SCAN_NETLIST=$(G160T_PD)/final.v CLOCK_DEF=$(G160T_PD)/final.def \
    CLOCK_SPEF_SLOW=$(G160T_VIEWS)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(G160T_VIEWS)/nembus_aoa_fast.spef \
    PINS_DEF=$(G160T_PD)/final.def PINS_LEF=$(G160T_VIEWS)/nembus_aoa.lef UTILISATION_DEF=$(G160T_PD)/4_2_scan.def \
    FLOORPLAN_PD=$(G160T_PD) FLOORPLAN_SETTINGS=$(G160T_FLOORPLAN_SETTINGS)

.PHONY: views-g160t checks-g160t equivalence-g160t g160t-ram-clock check-floorplan-g160t check-utilisation-g160t \
    early-g160t ci-equivalence-g160t ci-g160t

views-g160t: $(G160T_PD)/final.gds
	$(MAKE) --no-print-directory views $(G160T_VIEW_VARS)

# The scan-enable check's bad input is the at-edge switch at the fast corner,
# as for 2.3 to 3.0.
checks-g160t: views-g160t $(G160T)/design.json
	@for step in $(G160R_GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160T_VIEW_VARS) $(G160T_CHECK_INPUTS) CHECK_RTL="$(G160T_RTL)" \
	        || { echo "signoff: own check $$step on 3.1 failed"; exit 1; }; \
	done

# The 3.1 hand-off netlist against its RTL, with the spares taken out
equivalence-g160t: views-g160t scripts/strip_spares.py
	@mkdir -p $(G160T)/equivalence_netlist
	$(G160S_STRIP) $(G160T_VIEWS)/nembus_aoa.v --out $(G160T)/equivalence_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160T)/equivalence_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160T)/equivalence $(G160T_SYNTH_VARS)

# Arrival at every RAM clock pin against its read registers, routed
g160t-ram-clock: $(G160T_PD)/reports/route_ram_clock.rpt

$(G160T_PD)/reports/route_ram_clock.rpt: $(G160T_PD)/final.odb $(G160T_VIEWS)/nembus_aoa_slow.spef $(G160_SETTINGS) \
    flow/g160/ram_clock.tcl flow/g160/ram_clock_report.tcl
	G160_DIR=$(G160T) RAM_CLOCK_SPEF=$(G160T_VIEWS)/nembus_aoa_slow.spef \
	    $(PNR) flow/g160/ram_clock_report.tcl > $(G160T_PD)/ram_clock_report.log 2>&1 \
	    || { tail -n 20 $(G160T_PD)/ram_clock_report.log; exit 1; }

# Placed layout against 3.0's floorplan settings
# The layout is made here, and the check's own make takes it as it is (-o), so
# that it does not walk the stages a second time.
check-floorplan-g160t: $(G160T_PD)/4_place.odb $(G160T_FLOORPLAN_SETTINGS)
	$(MAKE) --no-print-directory -o $(G160T_PD)/4_place.odb check-floorplan FLOORPLAN_PD=$(G160T_PD) \
	    FLOORPLAN_SETTINGS=$(G160T_FLOORPLAN_SETTINGS)

check-utilisation-g160t: $(G160T_PD)/4_2_scan.def $(G160T_FLOORPLAN_SETTINGS)
	$(MAKE) --no-print-directory -o $(G160T_PD)/4_2_scan.def check-utilisation UTILISATION_DEF=$(G160T_PD)/4_2_scan.def \
	    CHECKS=$(G160T_CHECKS) FLOORPLAN_SETTINGS=$(G160T_FLOORPLAN_SETTINGS)

# Constraints and taps of the placed layout
early-g160t: $(G160T_PD)/4_place.odb $(G160T)/design.json
	signoff run signoff/nembus_aoa_g160_test_bus.toml --early $(G160T_PD)/4_place.def

# The placed netlist against the 3.1 RTL, with the spares taken out. The
# checker's make takes the netlist as it is (-o), because its own rule goes by
# timestamps and would synthesize again after a fresh copy of the same sources.
ci-equivalence-g160t: $(G160T_PD)/4_place.odb scripts/strip_spares.py
	@mkdir -p $(G160T)/equivalence_place_netlist
	$(G160S_STRIP) $(G160T_PD)/4_place.v --out $(G160T)/equivalence_place_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory -o $(G160T)/synth/nembus_aoa.v equivalence \
	    EQ_NETLIST=$(G160T)/equivalence_place_netlist/nembus_aoa.v EQ_DIR=$(G160T)/equivalence_place $(G160T_SYNTH_VARS)

ci-g160t: $(G160T)/design.json
	signoff run signoff/nembus_aoa_g160_test_bus.toml --only lock,design,bench --out build/signoff/ci_g160t -j 4

# Memory test bus runs
# The mbist run's two added sequences, each alone, in both simulators: on the
# 3.1 sources they pass, and with 2.4's RTL under the 3.1 bench and model they
# must fail, on the row packet sampled at edge x-1 and on the BIST write cut by
# the reset.
G160T_BUS := $(G160T_CHECKS)/test_bus
G160T_BUS_RUNS := mbist_entry mbist_reset
G160T_BUS_SEED := 1

.PHONY: check-test-bus-runs check-test-bus-runs-negative

$(G160T_BUS)/good/bench.f: $(G160T)/design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call g160r_bench_list,$<)

# 2.4's RTL with the 3.1 bench and model
$(G160T_BUS)/release_2_4/bench.f: $(G160T)/design.json $(G160P)/design.json
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 -c "import json, sys; old = json.load(open(sys.argv[1])); new = json.load(open(sys.argv[2])); \
	    old['bench'] = new['bench']; old['model'] = new['model']; json.dump(old, open(sys.argv[3], 'w'), indent=2)" \
	    $(G160P)/design.json $(G160T)/design.json $(@D)/design.json
	$(call g160r_bench_list,$(@D)/design.json)

$(G160T_BUS)/%/verilator/obj/bench: $(G160T_BUS)/%/bench.f
	@$(call g160p_bench_build,$(G160T_BUS)/$*)

# $(call g160t_bus_runs,FOLDER): each run in both simulators, its log and exit status kept
g160t_bus_runs = folder=$(1); period=$$(cat $$folder/bench.period); top=$$(cat $$folder/bench.top); \
    for simulator in sim verilator; do \
        mkdir -p $$folder/$$simulator; \
        for run in $(G160T_BUS_RUNS); do \
            base=$$folder/$$simulator/$$run; arguments="+test=$$run +seed=$(G160T_BUS_SEED) +period_ns=$$period"; \
            if test $$simulator = sim; then \
                SIM_THREADS=1 timeout $(ECO2_TIMEOUT) $(call SIM_BENCH_OWN_LANES,$$folder/bench.f,$$top) $$arguments \
                    < /dev/null > $$base.log 2>&1; echo $$? > $$base.status; \
            else \
                timeout $(ECO2_TIMEOUT) $$folder/verilator/obj/bench +verilator+seed+1 +verilator+error+limit+1000 \
                    $$arguments < /dev/null > $$base.log 2>&1; echo $$? > $$base.status; \
            fi; \
        done; \
    done

check-test-bus-runs: SIM_THREADS := 1
check-test-bus-runs: $(G160T_BUS)/good/bench.f $(G160T_BUS)/good/verilator/obj/bench
	@$(call g160t_bus_runs,$(G160T_BUS)/good); \
	failed=0; \
	for simulator in sim verilator; do \
	    for run in $(G160T_BUS_RUNS); do \
	        base=$(G160T_BUS)/good/$$simulator/$$run; \
	        verdict=$$($(call g160p_verdict,$$base.status,$$base.log)); \
	        if test "$$verdict" = pass; then \
	            echo "PASS test_bus_runs: $$simulator $$run, $$(grep -h '^edges' $$base.log | cut -d, -f1,9)"; \
	        else \
	            echo "FAIL test_bus_runs: $$simulator $$run ($$verdict), see $$base.log"; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# Each run must fail in both simulators on its own message: the row of the
# packet at edge x-1, and a write before a reset, in each select.
check-test-bus-runs-negative: SIM_THREADS := 1
check-test-bus-runs-negative: $(G160T_BUS)/release_2_4/bench.f $(G160T_BUS)/release_2_4/verilator/obj/bench
	@$(call g160t_bus_runs,$(G160T_BUS)/release_2_4); \
	failed=0; \
	for simulator in sim verilator; do \
	    base=$(G160T_BUS)/release_2_4/$$simulator; \
	    if grep -q 'BENCH FAIL' $$base/mbist_entry.log && grep -q 'BENCH ERROR.*row packet at edge x-1: select 2 row' $$base/mbist_entry.log; then \
	        echo "expected failure seen: $$simulator mbist_entry, $$(grep -c 'row packet at edge x-1:' $$base/mbist_entry.log) rows of packets at edge x-1 lost"; \
	    else \
	        echo "FAIL test_bus_runs: 2.4's RTL passed $$simulator mbist_entry or failed on another message, see $$base/mbist_entry.log"; failed=1; \
	    fi; \
	    if grep -q 'BENCH FAIL' $$base/mbist_reset.log && grep -q 'BENCH ERROR.*write before a reset (.*): select 0 row 200' $$base/mbist_reset.log; then \
	        echo "expected failure seen: $$simulator mbist_reset, $$(grep -c 'write before a reset' $$base/mbist_reset.log) writes before a reset lost"; \
	    else \
	        echo "FAIL test_bus_runs: 2.4's RTL passed $$simulator mbist_reset or failed on another message, see $$base/mbist_reset.log"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# Abstract against release 3.0
# The same outline and pins, so only the antenna figures may change, and those
# are held by the LEF antenna check. The bad copies are 3.0's, as for 2.0
# against 1.1.
G160T_LEF_VARS := G160_CHECK_DIR=$(G160T_CHECKS) LEF_BEFORE=$(G160C_VIEWS)/nembus_aoa.lef LEF_AFTER=$(G160T_VIEWS)/nembus_aoa.lef

# Checks of the 3.1 sources
G160T_SWEEP := $(G160T_CHECKS)/bench/g160_test_bus
G160T_MONITOR := $(G160T_CHECKS)/monitor
G160T_LINT := $(G160T_CHECKS)/lint

.PHONY: lint-g160t lint-g160t-negative g160t-seeds g160t-seed-runs-sim g160t-seed-runs-verilator \
    check-gate-assertions-g160t-negative check-two-port-monitor-g160t check-two-port-monitor-g160t-negative \
    check-lockstep-rtl-g160t check-lockstep-netlist-g160t check-lockstep-g160t-negative

# Lint, with 2.4's waivers, and 2.3's copy as the bad input
lint-g160t: G160P_LINT := $(G160T_LINT)
lint-g160t: $(G160T)/design.json
	@$(call g160p_lint,$<,release_3_1); $(call check_passed,$(G160T_LINT)/release_3_1.log,PASS lint: )

lint-g160t-negative: G160P_LINT := $(G160T_LINT)
lint-g160t-negative:
	@test -f $(G160R)/design.json || { echo "FAIL lint: no copy of release 2.3's sources in $(G160R)"; exit 1; }
	@$(call g160p_lint,$(G160R)/design.json,release_2_3); \
	    $(call check_failed,$(G160T_LINT)/release_2_3.log,MULTIDRIVEN: .*aoa_config.sv:.*u_config.active_stored)

# Seed sweep: 2.4's runs, seeds and verdicts on the 3.1 sources
G160T_RUNS ?= $(ECO2_RUNS)
G160T_SEEDS ?= $(ECO2_SEEDS)
G160T_STATUS = $(foreach run,$(G160T_RUNS),$(foreach seed,$(G160T_SEEDS),$(G160T_SWEEP)/$(1)/$(run)_$(seed).status))

$(G160T_CHECKS)/bench/%: ECO2_BENCH := $(G160T_CHECKS)/bench
$(G160T_CHECKS)/bench/%.status: SIM_THREADS := 1

$(G160T_SWEEP)/design.inputs: $(G160T)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $< $$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    print(' '.join(d['files'] + d['bench']['files']))" $<) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(G160T_SWEEP)/bench.f: $(G160T_SWEEP)/design.inputs
	$(call g160r_bench_list,$(G160T)/design.json)
$(G160T_SWEEP)/verilator/obj/bench: $(G160T_SWEEP)/bench.f
	@$(call g160p_bench_build,$(G160T_SWEEP))
$(G160T_SWEEP)/sim/%.status: $(G160T_SWEEP)/bench.f
	$(call eco2_sim_run,g160_test_bus)
$(G160T_SWEEP)/verilator/%.status: $(G160T_SWEEP)/verilator/obj/bench
	$(call eco2_verilator_run,g160_test_bus)

g160t-seed-runs-sim: $(call G160T_STATUS,sim)
g160t-seed-runs-verilator: $(call G160T_STATUS,verilator)

# Runs, then a table of failing seeds by simulator and run. A run that is
# missing or did not finish fails.
g160t-seeds: $(G160T_SWEEP)/bench.f
	@echo $$(date +%s) > $(G160T_SWEEP)/start
	$(MAKE) --no-print-directory -j1 $(G160T_SWEEP)/verilator/obj/bench
	$(MAKE) --no-print-directory -j$$(($(ECO2_CORES) / $(SIM_CORES_PER_RUN))) g160t-seed-runs-sim
	$(MAKE) --no-print-directory -j$(ECO2_CORES) g160t-seed-runs-verilator
	@folder=$(G160T_SWEEP); summary=$$folder/seeds.txt; causes=$$folder/causes.txt; : > $$causes; \
	{ echo "Bench runs of release 3.1 at seeds $(firstword $(G160T_SEEDS)) to $(lastword $(G160T_SEEDS))," \
	      "8 lanes, clock $$(cat $$folder/bench.period) ns"; \
	  echo "sim is the project's simulator, verilator the bench as sign-off builds it"; echo; \
	  printf '%-10s %-11s %-8s %s\n' simulator run failed 'failing seeds'; } > $$summary; \
	for simulator in sim verilator; do \
	    for run in $(G160T_RUNS); do \
	        seeds=; count=0; \
	        for seed in $(G160T_SEEDS); do \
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
	        printf '%-10s %-11s %-8s %s\n' $$simulator $$run "$$count/$(words $(G160T_SEEDS))" "$${seeds:- none}" >> $$summary; \
	    done; \
	done; \
	{ echo; echo "Failing runs and their causes"; \
	  if test -s $$causes; then awk '{ print "  " $$0 }' $$causes; else echo "  none"; fi; } >> $$summary; \
	total=$$(( $(words $(G160T_SEEDS)) * $(words $(G160T_RUNS)) * 2 )); \
	failed=$$(grep -c . $$causes); \
	echo "$$total runs in $$(( $$(date +%s) - $$(cat $$folder/start) )) s" >> $$summary; \
	cat $$summary; \
	awk '{ print "FAIL g160t_seeds: " $$1 " " $$2 " seed " $$3 " (" $$4 "), see " $$5 }' $$causes; \
	if test $$failed -eq 0; then \
	    echo "PASS g160t_seeds: all $$total runs of release 3.1 pass"; \
	else \
	    echo "FAIL g160t_seeds: $$failed of $$total runs of release 3.1 fail"; exit 1; \
	fi

# Gates one cycle late on the 3.1 sources. The test bus's copy has its own
# patch, since its input gate's enable has a third stage in 3.1.
check-gate-assertions-g160t-negative:
	@$(MAKE) --no-print-directory check-gate-assertions-g160p-negative G160P_LATE=$(G160T_CHECKS)/late_gates \
	    G160P_LATE_SRC=$(G160T_SRC) G160P_LATE_DESIGN=$(G160T)/design.json \
	    G160P_LATE_PATCH_test_bus=tests/cases/g160t_late_test_bus.patch

# Same-row monitor on the 3.1 hand-off netlist, at the seeds of the 2.2 check,
# and release 2.1's routed netlist as its bad input
G160T_MONITOR_NETLIST ?= $(G160T_VIEWS)/nembus_aoa.v

check-two-port-monitor-g160t: $(G160T)/design.json tests/monitors/two_port_monitor.sv
	@test -f $(G160T_MONITOR_NETLIST) || { echo "FAIL two_port_monitor: no netlist $(G160T_MONITOR_NETLIST)"; exit 1; }
	@$(call monitor_runs,$(G160T_MONITOR)/good,$(G160T_MONITOR_NETLIST),$(G160T)/design.json) || exit 1; \
	failed=0; \
	for seed in $(MONITOR_SEEDS); do \
	    log=$(G160T_MONITOR)/good/$(MONITOR_RUN)_$$seed.log; \
	    status=$$(cat $(G160T_MONITOR)/good/$(MONITOR_RUN)_$$seed.status); \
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

check-two-port-monitor-g160t-negative:
	@$(MAKE) --no-print-directory -o $(G160)/design.json -o $(MONITOR_BAD_NETLIST) check-two-port-monitor-negative \
	    ECO2_MONITOR=$(G160T_MONITOR)

# Lockstep against release 1.1's records, on the 3.1 RTL and hand-off netlist.
# The mbist run's strobe at edge x+2 passes in 1.1 and not in 3.1, so that run
# must first differ on mbist_rdata, and is not compared after it.
G160T_LOCKSTEP_NETLIST ?= $(G160T_VIEWS)/nembus_aoa.v
G160T_LOCKSTEP_VARS = -o $(LOCKSTEP_REFERENCE) LOCKSTEP_DESIGN=$(G160T)/design.json LOCKSTEP_DESIGN_SRC=$(G160T_SRC) \
    LOCKSTEP_DIR=$(G160T_CHECKS)/lockstep LOCKSTEP_DIFFERING=test=mbist LOCKSTEP_DIFFERING_PORT=mbist_rdata

check-lockstep-rtl-g160t: $(G160T)/design.json
	@$(MAKE) --no-print-directory check-lockstep-rtl $(G160T_LOCKSTEP_VARS)

check-lockstep-netlist-g160t: $(G160T)/design.json
	@test -f $(G160T_LOCKSTEP_NETLIST) || { echo "FAIL lockstep_netlist: no netlist $(G160T_LOCKSTEP_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory check-lockstep-netlist $(G160T_LOCKSTEP_VARS) LOCKSTEP_NETLIST=$(G160T_LOCKSTEP_NETLIST)

# The 3.1 sources with the result words one cycle late
check-lockstep-g160t-negative: $(G160T)/design.json
	@$(MAKE) --no-print-directory check-lockstep-negative $(G160T_LOCKSTEP_VARS)

# Every own check of release 3.1, before its sign-off
# 3.0's checks on the 3.1 layout and views, with 3.0's bounds: its LEF against
# 3.0's (same outline and pins), its hand-off netlist against its routed
# database (3.0's views must fail), whole-path setup, lockstep with 1.1's
# records, the spares and their pin sites, the reset check's 2.3 mode, the
# tree's skew, spread and RAM leads, the stream hold of two 3.1 instances (2.1's
# layout must fail those), and the memory test bus runs, the seed sweep, the
# gates' assertions, the two-port monitor and lint on the 3.1 RTL and netlist.
# 3.0's views are the bad input of several, so they are built first.
G160T_OWN_VARS := $(G160T_LEF_VARS) NETLIST_VIEW=$(G160T_VIEWS)/nembus_aoa.v NETLIST_DB=$(G160T_PD)/final.v \
    NETLIST_CHECKS=$(G160T_CHECKS)/netlist_match VIEW_SETUP_NETLIST=$(G160T_VIEWS)/nembus_aoa.v \
    VIEW_SETUP_SPEF=$(G160T_VIEWS)/nembus_aoa_slow.spef VIEW_SETUP_CHECKS=$(G160T_CHECKS)/view_setup \
    SPARES_DIR=$(G160T) G160R_CLOCK_DEF=$(G160T_PD)/final.def G160R_CHECK_VIEWS=$(G160T_VIEWS) \
    G160R_BOUNDS_CHECKS=$(G160T_CHECKS)/bounds LEAD_G160R_VIEWS=$(G160T_VIEWS) \
    LEAD_G160R_DIR=$(G160T_CHECKS)/reset_lead LEAD_G160R_CASES=$(G160T_CHECKS)/reset_lead_cases \
    SPARE_ACCESS_CHECKS=$(G160T_CHECKS)/spare_access G160R_SPARE_PD=$(G160T_PD)

G160T_OWN_CHECKS := check-lef-compare-g160 check-lef-compare-g160-negative check-netlist-match \
    check-netlist-match-g160t-negative check-view-setup check-lockstep-rtl-g160t check-lockstep-netlist-g160t \
    check-lockstep-g160t-negative check-spares check-spares-negative check-spare-access-g160r \
    check-spare-access-negative check-reset-lead-g160r check-reset-lead-g160r-negative check-clock-tree-g160r \
    check-clock-tree-g160r-negative check-abutment-g160r check-abutment-g160r-negative check-abutment-flat-g160r \
    check-abutment-flat-g160r-negative check-test-bus-runs check-test-bus-runs-negative g160t-seeds \
    check-gate-assertions-g160t-negative check-two-port-monitor-g160t check-two-port-monitor-g160t-negative \
    lint-g160t lint-g160t-negative

.PHONY: signoff-checks-g160t check-netlist-match-g160t-negative
signoff-checks-g160t: checks-g160t equivalence-g160t g160t-ram-clock views-g160c
	@for step in $(G160T_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160T_OWN_VARS) \
	        || { echo "signoff: own check $$step on 3.1 failed"; exit 1; }; \
	done

# Release 3.0's hand-off netlist must not match the 3.1 routed database.
check-netlist-match-g160t-negative: scripts/compare_netlists.py
	@mkdir -p $(G160T_CHECKS)/netlist_match
	$(NETLIST_COMPARE) $(G160C_VIEWS)/nembus_aoa.v $(G160T_PD)/final.v > $(G160T_CHECKS)/netlist_match/release_3_0.log 2>&1; \
	    $(call check_failed,$(G160T_CHECKS)/netlist_match/release_3_0.log,FAIL netlist_match: [0-9]* differences .* between)
