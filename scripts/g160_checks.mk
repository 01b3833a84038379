# Own checks of the release 2.0 views: abstract, netlist and whole-path setup
#
# The views are read as they stand and are never prerequisites, so that a
# check cannot start a rebuild of any release. A missing view fails the check.

G160 ?= build/g160
G160_CHECK_DIR ?= $(G160)/checks

.PHONY: check-lef-compare-g160 check-lef-compare-g160-negative check-netlist-match check-netlist-match-negative \
    check-view-setup check-view-setup-negative

# Abstract against release 1.1
# A new layout changes the pins' antenna figures, which the LEF antenna check
# holds against the grade's own cells. Everything else must equal 1.1's, and
# the pins must keep their order along each edge. The 1.1 comparison gives
# LEF_BEFORE and LEF_AFTER its own defaults, so the grade's apply here unless
# the variables are given on the command line.
G160_LEF_CHECKS := $(G160_CHECK_DIR)/lef_compare
G160_LEF_BEFORE := $(if $(filter command line environment%,$(origin LEF_BEFORE)),$(LEF_BEFORE),build/eco1/views/nembus_aoa.lef)
G160_LEF_AFTER := $(if $(filter command line environment%,$(origin LEF_AFTER)),$(LEF_AFTER),$(G160)/views/nembus_aoa.lef)
G160_LEF_COMPARE = python3 scripts/compare_lef.py --macro nembus_aoa --keepout-um 120

check-lef-compare-g160: scripts/compare_lef.py
	@mkdir -p $(G160_LEF_CHECKS)
	$(G160_LEF_COMPARE) --new-layout $(G160_LEF_BEFORE) $(G160_LEF_AFTER) > $(G160_LEF_CHECKS)/compare.log 2>&1; \
	    $(call check_passed,$(G160_LEF_CHECKS)/compare.log,PASS lef_compare) \
	    || { grep -h '^DIFF\|^lef_compare:' $(G160_LEF_CHECKS)/compare.log | head -n 40; exit 1; }
	@grep -h '^INFO .* edge\|^lef_compare:' $(G160_LEF_CHECKS)/compare.log

# Bad copies of the 1.1 abstract
# A stream pin moved by one grid step, two west pins in each other's places and
# a missing power pin must fail. Antenna figures that all differ must pass, and
# must fail the 1.1 comparison, which compares them.
G160_LEF_CASES := $(G160_LEF_CHECKS)/cases

check-lef-compare-g160-negative: scripts/compare_lef.py tests/cases/lef_new_layout_cases.py tests/cases/lef_compare_cases.py
	rm -rf $(G160_LEF_CASES)
	mkdir -p $(G160_LEF_CASES)
	python3 tests/cases/lef_new_layout_cases.py --lef $(G160_LEF_BEFORE) --out $(G160_LEF_CASES)
	$(G160_LEF_COMPARE) --new-layout $(G160_LEF_BEFORE) $(G160_LEF_CASES)/pin_moved.lef > $(G160_LEF_CASES)/pin_moved.log 2>&1; \
	    $(call check_failed,$(G160_LEF_CASES)/pin_moved.log,FAIL lef_compare: 2 differences in shapes of sin_data\[2\])
	$(G160_LEF_COMPARE) --new-layout $(G160_LEF_BEFORE) $(G160_LEF_CASES)/pin_order_changed.lef \
	    > $(G160_LEF_CASES)/pin_order_changed.log 2>&1; \
	    $(call check_failed,$(G160_LEF_CASES)/pin_order_changed.log,FAIL lef_compare: .*pin order on the west edge)
	$(G160_LEF_COMPARE) --new-layout $(G160_LEF_BEFORE) $(G160_LEF_CASES)/supply_missing.lef \
	    > $(G160_LEF_CASES)/supply_missing.log 2>&1; \
	    $(call check_failed,$(G160_LEF_CASES)/supply_missing.log,FAIL lef_compare: .*supply_missing.lef has no POWER pin)
	$(G160_LEF_COMPARE) --new-layout $(G160_LEF_BEFORE) $(G160_LEF_CASES)/antenna_rerouted.lef \
	    > $(G160_LEF_CASES)/antenna_rerouted.log 2>&1; \
	    $(call check_passed,$(G160_LEF_CASES)/antenna_rerouted.log,PASS lef_compare)
	$(G160_LEF_COMPARE) $(G160_LEF_BEFORE) $(G160_LEF_CASES)/antenna_rerouted.lef \
	    > $(G160_LEF_CASES)/antenna_rerouted_1.1.log 2>&1; \
	    $(call check_failed,$(G160_LEF_CASES)/antenna_rerouted_1.1.log,FAIL lef_compare: [0-9]* differences in antenna figures of clk)

# Hand-off netlist against the routed database's
# Both are written from the same database by the same command, so they must
# agree in every port, wire, cell, master and pin connection.
NETLIST_VIEW ?= $(G160)/views/nembus_aoa.v
NETLIST_DB ?= $(G160)/pd/final.v
NETLIST_CHECKS ?= $(G160_CHECK_DIR)/netlist_match
NETLIST_COMPARE = python3 scripts/compare_netlists.py

check-netlist-match: scripts/compare_netlists.py
	@mkdir -p $(NETLIST_CHECKS)
	$(NETLIST_COMPARE) $(NETLIST_VIEW) $(NETLIST_DB) > $(NETLIST_CHECKS)/compare.log 2>&1; \
	    $(call check_passed,$(NETLIST_CHECKS)/compare.log,PASS netlist_match) \
	    || { grep -h '^DIFF\|^netlist_match:' $(NETLIST_CHECKS)/compare.log; exit 1; }
	@grep -h '^netlist_match:\|^INFO' $(NETLIST_CHECKS)/compare.log

# Bad copies of the database netlist
# One cell with another master, one pin on another net, one cell taken out and
# a statement that a routed netlist never holds must each fail, and so must
# release 1.1's hand-off netlist against release 1.0's routed one. The copy
# written in another order, with an escaped name and comments, must pass.
NETLIST_CASES := $(NETLIST_CHECKS)/cases
NETLIST_CASES_SOURCE ?= $(NETLIST_DB)
NETLIST_RELEASE_VIEW ?= build/eco1/views/nembus_aoa.v
NETLIST_RELEASE_DB ?= build/pd/final.v

check-netlist-match-negative: scripts/compare_netlists.py tests/cases/netlist_match_cases.py
	rm -rf $(NETLIST_CASES)
	mkdir -p $(NETLIST_CASES)
	python3 tests/cases/netlist_match_cases.py --netlist $(NETLIST_CASES_SOURCE) --out $(NETLIST_CASES)
	$(NETLIST_COMPARE) $(NETLIST_CASES)/master_changed.v $(NETLIST_CASES_SOURCE) > $(NETLIST_CASES)/master_changed.log 2>&1; \
	    $(call check_failed,$(NETLIST_CASES)/master_changed.log,FAIL netlist_match: 1 difference (masters 1))
	$(NETLIST_COMPARE) $(NETLIST_CASES)/pin_moved.v $(NETLIST_CASES_SOURCE) > $(NETLIST_CASES)/pin_moved.log 2>&1; \
	    $(call check_failed,$(NETLIST_CASES)/pin_moved.log,FAIL netlist_match: 1 difference (connections 1))
	$(NETLIST_COMPARE) $(NETLIST_CASES)/cell_removed.v $(NETLIST_CASES_SOURCE) > $(NETLIST_CASES)/cell_removed.log 2>&1; \
	    $(call check_failed,$(NETLIST_CASES)/cell_removed.log,FAIL netlist_match: 1 difference (instances 1))
	$(NETLIST_COMPARE) $(NETLIST_CASES)/unparsed_statement.v $(NETLIST_CASES_SOURCE) \
	    > $(NETLIST_CASES)/unparsed_statement.log 2>&1; \
	    $(call check_failed,$(NETLIST_CASES)/unparsed_statement.log,FAIL netlist_match: .* cannot parse .reg. in module)
	$(NETLIST_COMPARE) $(NETLIST_CASES)/absent.v $(NETLIST_CASES_SOURCE) > $(NETLIST_CASES)/absent.log 2>&1; \
	    $(call check_failed,$(NETLIST_CASES)/absent.log,FAIL netlist_match: cannot read .*absent.v)
	$(NETLIST_COMPARE) $(NETLIST_RELEASE_VIEW) $(NETLIST_RELEASE_DB) > $(NETLIST_CASES)/release.log 2>&1; \
	    $(call check_failed,$(NETLIST_CASES)/release.log,FAIL netlist_match: [0-9]* differences .* between)
	$(NETLIST_COMPARE) $(NETLIST_CASES)/rewritten.v $(NETLIST_CASES_SOURCE) > $(NETLIST_CASES)/rewritten.log 2>&1; \
	    $(call check_passed,$(NETLIST_CASES)/rewritten.log,PASS netlist_match)

# Setup of the hand-off views over every path
VIEW_SETUP_NETLIST ?= $(G160)/views/nembus_aoa.v
VIEW_SETUP_SPEF ?= $(G160)/views/nembus_aoa_slow.spef
VIEW_SETUP_SDC ?= constraints/g160/func.sdc
VIEW_SETUP_CHECKS ?= $(G160_CHECK_DIR)/view_setup

# $(call view_setup,NETLIST,SPEF,SDC,NAME)
view_setup = VIEW_SETUP_NETLIST=$(1) VIEW_SETUP_SPEF=$(2) VIEW_SETUP_SDC=$(3) \
    VIEW_SETUP_REPORT=$(VIEW_SETUP_CHECKS)/$(4).rpt \
    timeout $(CHECK_TIMEOUT) sta -no_splash -threads 4 -exit scripts/check_view_setup.tcl > $(VIEW_SETUP_CHECKS)/$(4).log 2>&1

check-view-setup: scripts/check_view_setup.tcl $(VIEW_SETUP_SDC)
	@mkdir -p $(VIEW_SETUP_CHECKS)
	$(call view_setup,$(VIEW_SETUP_NETLIST),$(VIEW_SETUP_SPEF),$(VIEW_SETUP_SDC),setup); \
	    $(call check_passed,$(VIEW_SETUP_CHECKS)/setup.log,PASS view_setup); \
	    status=$$?; grep -h '^view_setup_' $(VIEW_SETUP_CHECKS)/setup.log; exit $$status

# Release 1.1's views must fail at 6.25 ns and pass at 1.0's 7.518 ns, and its
# netlist with 1.0's parasitics must fail for want of them.
VIEW_SETUP_RELEASE_NETLIST ?= build/eco1/views/nembus_aoa.v
VIEW_SETUP_RELEASE_SPEF ?= build/eco1/views/nembus_aoa_slow.spef
VIEW_SETUP_RELEASE_SDC ?= constraints/func.sdc
VIEW_SETUP_OTHER_SPEF ?= build/views/nembus_aoa_slow.spef

check-view-setup-negative: scripts/check_view_setup.tcl constraints/g160/func.sdc $(VIEW_SETUP_RELEASE_SDC)
	@mkdir -p $(VIEW_SETUP_CHECKS)
	$(call view_setup,$(VIEW_SETUP_RELEASE_NETLIST),$(VIEW_SETUP_RELEASE_SPEF),constraints/g160/func.sdc,release_fast); \
	    $(call check_failed,$(VIEW_SETUP_CHECKS)/release_fast.log,FAIL view_setup: worst setup slack -[0-9.]* ns)
	@grep -h '^view_setup_' $(VIEW_SETUP_CHECKS)/release_fast.log
	$(call view_setup,$(VIEW_SETUP_RELEASE_NETLIST),$(VIEW_SETUP_OTHER_SPEF),constraints/g160/func.sdc,other_spef); \
	    $(call check_failed,$(VIEW_SETUP_CHECKS)/other_spef.log,FAIL view_setup: [0-9]* drivers of .* lack parasitics)
	$(call view_setup,$(VIEW_SETUP_RELEASE_NETLIST),$(VIEW_SETUP_RELEASE_SPEF),$(VIEW_SETUP_RELEASE_SDC),release); \
	    $(call check_passed,$(VIEW_SETUP_CHECKS)/release.log,PASS view_setup)
	@grep -h '^view_setup_' $(VIEW_SETUP_CHECKS)/release.log
