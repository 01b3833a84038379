# Views and own checks of release 3.0, included by the top-level Makefile

G160C_CHECKS := $(G160C)/checks

# Views and the grade's checks
# The grade's rules, pointed at the 3.0 database, with their own folders and
# 2.4's bounds. Two 3.0 neighbours abut one another, so their stream slacks must
# cover 2.4's 0.36 ns. The utilisation and floorplan checks take their target,
# tolerance and aspect range from 3.0's settings.
G160C_SETTINGS_FILE := flow/g160_compact/settings.tcl

G160C_VIEW_VARS := VIEWS=$(G160C_VIEWS) VIEWS_DB=$(G160C_PD) VIEW_CHECKS=$(G160C_CHECKS)/views CHECKS=$(G160C_CHECKS) \
    LEF_ANTENNA_CHECKS=$(G160C_CHECKS)/lef_antenna SDC_DIR=constraints/g160 ABUT_SKEW_NS=0.36

G160C_CHECK_INPUTS := XCHECK_NETLIST=$(G160C_PD)/final.v SCAN_NETLIST=$(G160C_PD)/final.v CLOCK_DEF=$(G160C_PD)/final.def \
    CLOCK_SPEF_SLOW=$(G160C_VIEWS)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(G160C_VIEWS)/nembus_aoa_fast.spef \
    PINS_DEF=$(G160C_PD)/final.def PINS_LEF=$(G160C_VIEWS)/nembus_aoa.lef UTILISATION_DEF=$(G160C_PD)/4_2_scan.def \
    FLOORPLAN_PD=$(G160C_PD) FLOORPLAN_SETTINGS=$(G160C_SETTINGS_FILE)

G160C_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G160C)/design.json'))['files']))")

.PHONY: views-g160c checks-g160c equivalence-g160c g160c-ram-clock

views-g160c: $(G160C_PD)/final.gds
	$(MAKE) --no-print-directory views $(G160C_VIEW_VARS)

# The scan-enable check's bad input is the at-edge switch at the fast corner,
# as for 2.3 and 2.4.
checks-g160c: views-g160c $(G160C)/design.json
	@for step in $(G160R_GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160C_VIEW_VARS) $(G160C_CHECK_INPUTS) CHECK_RTL="$(G160C_RTL)" \
	        || { echo "signoff: own check $$step on 3.0 failed"; exit 1; }; \
	done

# The 3.0 hand-off netlist against 2.4's RTL, which 3.0 shares, with the
# spares taken out. The reference comes from 2.4's synthesis.
equivalence-g160c: views-g160c scripts/strip_spares.py
	@mkdir -p $(G160C)/equivalence_netlist
	$(G160S_STRIP) $(G160C_VIEWS)/nembus_aoa.v --out $(G160C)/equivalence_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160C)/equivalence_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160C)/equivalence $(G160P_SYNTH_VARS)

# Arrival at every RAM clock pin against its read registers, routed
g160c-ram-clock: $(G160C_PD)/reports/route_ram_clock.rpt

$(G160C_PD)/reports/route_ram_clock.rpt: $(G160C_PD)/final.odb $(G160C_VIEWS)/nembus_aoa_slow.spef $(G160_SETTINGS) \
    flow/g160/ram_clock.tcl flow/g160/ram_clock_report.tcl
	G160_DIR=$(G160C) RAM_CLOCK_SPEF=$(G160C_VIEWS)/nembus_aoa_slow.spef \
	    $(PNR) flow/g160/ram_clock_report.tcl > $(G160C_PD)/ram_clock_report.log 2>&1 \
	    || { tail -n 20 $(G160C_PD)/ram_clock_report.log; exit 1; }

# Abstract against release 2.4
# The outline is new, so the size and the pins' offsets change. Everything else
# must equal 2.4's: the pins with their directions, uses, layers and widths,
# their order along each edge, and each west stream pin at its east partner's
# offset. The antenna figures follow the new wires and are held by the LEF
# antenna check.
G160C_LEF_CHECKS := $(G160C_CHECKS)/lef_compare
G160C_LEF_BEFORE := $(G160P_VIEWS)/nembus_aoa.lef
G160C_LEF_AFTER := $(G160C_VIEWS)/nembus_aoa.lef

.PHONY: check-lef-compare-g160c check-lef-compare-g160c-negative

check-lef-compare-g160c: scripts/compare_lef.py
	@mkdir -p $(G160C_LEF_CHECKS)
	$(G160_LEF_COMPARE) --new-outline $(G160C_LEF_BEFORE) $(G160C_LEF_AFTER) > $(G160C_LEF_CHECKS)/compare.log 2>&1; \
	    $(call check_passed,$(G160C_LEF_CHECKS)/compare.log,PASS lef_compare) \
	    || { grep -h '^DIFF\|^lef_compare:' $(G160C_LEF_CHECKS)/compare.log | head -n 40; exit 1; }
	@grep -h '^INFO SIZE\|^INFO .* edge\|^INFO .* offsets\|^INFO stream\|^lef_compare:' $(G160C_LEF_CHECKS)/compare.log

# Bad copies of the 3.0 abstract, each against 2.4's
# Two west pins in each other's places, a south pin moved to the north edge,
# a missing result pin, an east stream pin a grid step off its partner, a pin a
# grid step wider, a pin on its edge's other layer and a Metal3 shape in the
# keep-out must each fail. The 3.0 abstract itself must fail the comparison
# of a new layout, which holds the outline.
G160C_LEF_CASES := $(G160C_LEF_CHECKS)/cases

# $(call g160c_lef_case,NAME,MESSAGE)
g160c_lef_case = $(G160_LEF_COMPARE) --new-outline $(G160C_LEF_BEFORE) $(G160C_LEF_CASES)/$(1).lef \
        > $(G160C_LEF_CASES)/$(1).log 2>&1; \
    $(call check_failed,$(G160C_LEF_CASES)/$(1).log,$(2))

check-lef-compare-g160c-negative: scripts/compare_lef.py tests/cases/lef_new_outline_cases.py \
    tests/cases/lef_new_layout_cases.py tests/cases/lef_compare_cases.py
	rm -rf $(G160C_LEF_CASES)
	mkdir -p $(G160C_LEF_CASES)
	python3 tests/cases/lef_new_outline_cases.py --lef $(G160C_LEF_AFTER) --out $(G160C_LEF_CASES)
	$(call g160c_lef_case,pin_order_changed,FAIL lef_compare: .*pin order on the west edge)
	$(call g160c_lef_case,pin_on_other_edge,FAIL lef_compare: 2 differences in pin order on the south edge$(g160r_comma) pin order on the north edge)
	$(call g160c_lef_case,pin_missing,FAIL lef_compare: .* in pin res_first)
	$(call g160c_lef_case,partner_moved,FAIL lef_compare: 1 difference in stream pin pairs)
	$(call g160c_lef_case,pin_widened,FAIL lef_compare: 2 differences in shapes of sum_data\[3\])
	$(call g160c_lef_case,pin_relayered,FAIL lef_compare: 2 differences in shapes of mbist_addr\[0\])
	$(call g160c_lef_case,keepout_metal3,FAIL lef_compare: 1 difference in keep-out on Metal3 after)
	$(G160_LEF_COMPARE) --new-layout $(G160C_LEF_BEFORE) $(G160C_LEF_AFTER) > $(G160C_LEF_CASES)/new_layout.log 2>&1; \
	    $(call check_failed,$(G160C_LEF_CASES)/new_layout.log,FAIL lef_compare: .* in outline)

# Checks of the shared RTL under 3.0's folder
# 3.0 keeps 2.4's sources, so its copy of the design description names 2.4's
# patched copy. The copy is made again on every call, so the seed sweep's
# inputs are its content and the files that it names.
G160C_BENCH := $(G160C_CHECKS)/bench
G160C_SWEEP := $(G160C_BENCH)/g160_compact
G160C_MONITOR := $(G160C_CHECKS)/monitor
G160C_LINT := $(G160C_CHECKS)/lint

.PHONY: lint-g160c lint-g160c-negative g160c-seeds g160c-seed-runs-sim g160c-seed-runs-verilator \
    check-gate-assertions-g160c-negative check-two-port-monitor-g160c check-two-port-monitor-g160c-negative \
    check-lockstep-rtl-g160c check-lockstep-netlist-g160c check-lockstep-g160c-negative

# Lint, with 2.4's waivers, and 2.3's copy as the bad input
lint-g160c: G160P_LINT := $(G160C_LINT)
lint-g160c: $(G160C)/design.json
	@$(call g160p_lint,$<,release_3_0); $(call check_passed,$(G160C_LINT)/release_3_0.log,PASS lint: )

lint-g160c-negative: G160P_LINT := $(G160C_LINT)
lint-g160c-negative:
	@test -f $(G160R)/design.json || { echo "FAIL lint: no copy of release 2.3's sources in $(G160R)"; exit 1; }
	@$(call g160p_lint,$(G160R)/design.json,release_2_3); \
	    $(call check_failed,$(G160C_LINT)/release_2_3.log,MULTIDRIVEN: .*aoa_config.sv:.*u_config.active_stored)

# Seed sweep: 2.4's runs, seeds and verdicts
G160C_RUNS ?= $(ECO2_RUNS)
G160C_SEEDS ?= $(ECO2_SEEDS)
G160C_STATUS = $(foreach run,$(G160C_RUNS),$(foreach seed,$(G160C_SEEDS),$(G160C_SWEEP)/$(1)/$(run)_$(seed).status))

$(G160C_BENCH)/%: ECO2_BENCH := $(G160C_BENCH)
$(G160C_BENCH)/%.status: SIM_THREADS := 1

$(G160C_SWEEP)/design.inputs: $(G160C)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $< $$(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    print(' '.join(d['files'] + d['bench']['files']))" $<) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(G160C_SWEEP)/bench.f: $(G160C_SWEEP)/design.inputs
	$(call g160r_bench_list,$(G160C)/design.json)
$(G160C_SWEEP)/verilator/obj/bench: $(G160C_SWEEP)/bench.f
	@$(call g160p_bench_build,$(G160C_SWEEP))
$(G160C_SWEEP)/sim/%.status: $(G160C_SWEEP)/bench.f
	$(call eco2_sim_run,g160_compact)
$(G160C_SWEEP)/verilator/%.status: $(G160C_SWEEP)/verilator/obj/bench
	$(call eco2_verilator_run,g160_compact)

g160c-seed-runs-sim: $(call G160C_STATUS,sim)
g160c-seed-runs-verilator: $(call G160C_STATUS,verilator)

# Runs, then a table of failing seeds by simulator and run. A run that is
# missing or did not finish fails.
g160c-seeds: $(G160C_SWEEP)/bench.f
	@echo $$(date +%s) > $(G160C_SWEEP)/start
	$(MAKE) --no-print-directory -j1 $(G160C_SWEEP)/verilator/obj/bench
	$(MAKE) --no-print-directory -j$$(($(ECO2_CORES) / $(SIM_CORES_PER_RUN))) g160c-seed-runs-sim
	$(MAKE) --no-print-directory -j$(ECO2_CORES) g160c-seed-runs-verilator
	@folder=$(G160C_SWEEP); summary=$$folder/seeds.txt; causes=$$folder/causes.txt; : > $$causes; \
	{ echo "Bench runs of release 3.0 at seeds $(firstword $(G160C_SEEDS)) to $(lastword $(G160C_SEEDS))," \
	      "8 lanes, clock $$(cat $$folder/bench.period) ns"; \
	  echo "sim is the project's simulator, verilator the bench as sign-off builds it"; echo; \
	  printf '%-10s %-11s %-8s %s\n' simulator run failed 'failing seeds'; } > $$summary; \
	for simulator in sim verilator; do \
	    for run in $(G160C_RUNS); do \
	        seeds=; count=0; \
	        for seed in $(G160C_SEEDS); do \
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
	        printf '%-10s %-11s %-8s %s\n' $$simulator $$run "$$count/$(words $(G160C_SEEDS))" "$${seeds:- none}" >> $$summary; \
	    done; \
	done; \
	{ echo; echo "Failing runs and their causes"; \
	  if test -s $$causes; then awk '{ print "  " $$0 }' $$causes; else echo "  none"; fi; } >> $$summary; \
	total=$$(( $(words $(G160C_SEEDS)) * $(words $(G160C_RUNS)) * 2 )); \
	failed=$$(grep -c . $$causes); \
	echo "$$total runs in $$(( $$(date +%s) - $$(cat $$folder/start) )) s" >> $$summary; \
	cat $$summary; \
	awk '{ print "FAIL g160c_seeds: " $$1 " " $$2 " seed " $$3 " (" $$4 "), see " $$5 }' $$causes; \
	if test $$failed -eq 0; then \
	    echo "PASS g160c_seeds: all $$total runs of release 3.0 pass"; \
	else \
	    echo "FAIL g160c_seeds: $$failed of $$total runs of release 3.0 fail"; exit 1; \
	fi

# Gates one cycle late: 2.4's bad copies of the shared sources, run here
check-gate-assertions-g160c-negative:
	@$(MAKE) --no-print-directory check-gate-assertions-g160p-negative G160P_LATE=$(G160C_CHECKS)/late_gates

# Same-row monitor on the 3.0 hand-off netlist, at the seeds of the 2.2 check,
# and release 2.1's routed netlist as its bad input
G160C_MONITOR_NETLIST ?= $(G160C_VIEWS)/nembus_aoa.v

check-two-port-monitor-g160c: $(G160C)/design.json tests/monitors/two_port_monitor.sv
	@test -f $(G160C_MONITOR_NETLIST) || { echo "FAIL two_port_monitor: no netlist $(G160C_MONITOR_NETLIST)"; exit 1; }
	@$(call monitor_runs,$(G160C_MONITOR)/good,$(G160C_MONITOR_NETLIST),$(G160C)/design.json) || exit 1; \
	failed=0; \
	for seed in $(MONITOR_SEEDS); do \
	    log=$(G160C_MONITOR)/good/$(MONITOR_RUN)_$$seed.log; \
	    status=$$(cat $(G160C_MONITOR)/good/$(MONITOR_RUN)_$$seed.status); \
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

check-two-port-monitor-g160c-negative:
	@$(MAKE) --no-print-directory -o $(G160)/design.json -o $(MONITOR_BAD_NETLIST) check-two-port-monitor-negative \
	    ECO2_MONITOR=$(G160C_MONITOR)

# Lockstep against release 1.1's records, on the shared RTL and on the 3.0
# hand-off netlist, which is read as it stands
G160C_LOCKSTEP_NETLIST ?= $(G160C_VIEWS)/nembus_aoa.v
G160C_LOCKSTEP_VARS = -o $(LOCKSTEP_REFERENCE) LOCKSTEP_DESIGN=$(G160C)/design.json LOCKSTEP_DESIGN_SRC=$(G160P_SRC) \
    LOCKSTEP_DIR=$(G160C_CHECKS)/lockstep

check-lockstep-rtl-g160c: $(G160C)/design.json
	@$(MAKE) --no-print-directory check-lockstep-rtl $(G160C_LOCKSTEP_VARS)

check-lockstep-netlist-g160c: $(G160C)/design.json
	@test -f $(G160C_LOCKSTEP_NETLIST) || { echo "FAIL lockstep_netlist: no netlist $(G160C_LOCKSTEP_NETLIST)"; exit 1; }
	@$(MAKE) --no-print-directory check-lockstep-netlist $(G160C_LOCKSTEP_VARS) LOCKSTEP_NETLIST=$(G160C_LOCKSTEP_NETLIST)

# The shared sources with the result words one cycle late
check-lockstep-g160c-negative: $(G160C)/design.json
	@$(MAKE) --no-print-directory check-lockstep-negative $(G160C_LOCKSTEP_VARS)

# Every own check of release 3.0, before its sign-off
# 2.4's checks on the 3.0 layout and views, with 2.4's bounds: its LEF against
# 2.4's in the new outline, its hand-off netlist against its routed database
# (2.4's views must fail), whole-path setup, lockstep with 1.1's records, the
# spares and their pin sites, the reset check's 2.3 mode, the tree's skew,
# spread and RAM leads, the stream hold of two 3.0 instances (2.1's layout must
# fail those), 2.4's placed database against 3.0's utilisation and floorplan
# targets, and the seed sweep, the gates' assertions, the two-port monitor and
# lint on the shared RTL and the 3.0 netlist. 2.4's views are the bad input of
# several, so they are built first.
G160C_OWN_VARS := G160_CHECK_DIR=$(G160C_CHECKS) NETLIST_VIEW=$(G160C_VIEWS)/nembus_aoa.v NETLIST_DB=$(G160C_PD)/final.v \
    NETLIST_CHECKS=$(G160C_CHECKS)/netlist_match VIEW_SETUP_NETLIST=$(G160C_VIEWS)/nembus_aoa.v \
    VIEW_SETUP_SPEF=$(G160C_VIEWS)/nembus_aoa_slow.spef VIEW_SETUP_CHECKS=$(G160C_CHECKS)/view_setup \
    SPARES_DIR=$(G160C) G160R_CLOCK_DEF=$(G160C_PD)/final.def G160R_CHECK_VIEWS=$(G160C_VIEWS) \
    G160R_BOUNDS_CHECKS=$(G160C_CHECKS)/bounds LEAD_G160R_VIEWS=$(G160C_VIEWS) \
    LEAD_G160R_DIR=$(G160C_CHECKS)/reset_lead LEAD_G160R_CASES=$(G160C_CHECKS)/reset_lead_cases \
    SPARE_ACCESS_CHECKS=$(G160C_CHECKS)/spare_access G160R_SPARE_PD=$(G160C_PD)

G160C_OWN_CHECKS := check-lef-compare-g160c check-lef-compare-g160c-negative check-netlist-match \
    check-netlist-match-g160c-negative check-view-setup check-lockstep-rtl-g160c check-lockstep-netlist-g160c \
    check-lockstep-g160c-negative check-spares check-spares-negative check-spare-access-g160r \
    check-spare-access-negative check-reset-lead-g160r check-reset-lead-g160r-negative check-clock-tree-g160r \
    check-clock-tree-g160r-negative check-abutment-g160r check-abutment-g160r-negative check-abutment-flat-g160r \
    check-abutment-flat-g160r-negative check-utilisation-g160c-negative check-floorplan-g160c-negative g160c-seeds \
    check-gate-assertions-g160c-negative check-two-port-monitor-g160c check-two-port-monitor-g160c-negative \
    lint-g160c lint-g160c-negative

.PHONY: signoff-checks-g160c check-netlist-match-g160c-negative
signoff-checks-g160c: checks-g160c equivalence-g160c g160c-ram-clock views-g160p
	@for step in $(G160C_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160C_OWN_VARS) \
	        || { echo "signoff: own check $$step on 3.0 failed"; exit 1; }; \
	done

# Release 2.4's hand-off netlist must not match the 3.0 routed database.
check-netlist-match-g160c-negative: scripts/compare_netlists.py
	@mkdir -p $(G160C_CHECKS)/netlist_match
	$(NETLIST_COMPARE) $(G160P_VIEWS)/nembus_aoa.v $(G160C_PD)/final.v > $(G160C_CHECKS)/netlist_match/release_2_4.log 2>&1; \
	    $(call check_failed,$(G160C_CHECKS)/netlist_match/release_2_4.log,FAIL netlist_match: [0-9]* differences .* between)
