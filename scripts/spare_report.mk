# Spare report: register distances to the spares, free tracks around each group and,
# from release 2.3 on, the spare pins without a Via1 site
#
# The layout is read as it stands and is never a prerequisite, so that the
# report cannot start a rebuild. A missing input fails.

G160S ?= build/g160_spares
SPARE_PD ?= $(G160S)/pd
SPARE_REPORTS ?= $(G160S)/reports
SPARE_PLAN ?= $(SPARE_PD)/spares.csv
SPARE_UNITS ?= $(SPARE_PD)/spare_units.csv
SPARE_DEF ?= $(SPARE_PD)/final.def
SPARE_GRT_DB ?= $(SPARE_PD)/6_1_grt.odb
SPARE_CELL_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_TIMEOUT ?= 600

# Two gcells (14.4 um) on each side of a group's cells take in the gcells that
# a fix's new wires cross first on their way out of the group, in every
# direction. One gcell would see little more than the group's own pin access.
SPARE_WINDOW_GCELLS ?= 2

# The route stage's database can only be read by the layout tool that wrote it.
SPARE_LAYOUT ?= timeout $(SPARE_TIMEOUT) $(firstword $(PNR)) -threads 4 -exit

# Release 2.1's report has no pin-access section; 2.3's passes the technology
# LEF, which adds it.
SPARE_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SPARE_ACCESS_OPTIONS ?=

SPARE_GCELLS := $(SPARE_REPORTS)/spare_gcells.csv
SPARE_REPORT := $(SPARE_REPORTS)/spares.rpt
SPARE_REPORT_RUN = python3 scripts/spare_report.py --plan $(SPARE_PLAN) --units $(SPARE_UNITS) \
    --lef $(SPARE_CELL_LEF) --gcells $(SPARE_GCELLS) --window-gcells $(SPARE_WINDOW_GCELLS) \
    --router "the router's last global route in $(SPARE_GRT_DB)" $(SPARE_ACCESS_OPTIONS)

.PHONY: spare-report spare-report-negative

spare-report: scripts/spare_report.py scripts/spare_tracks.tcl scripts/spare_access.py
	@for input in $(SPARE_PLAN) $(SPARE_UNITS) $(SPARE_DEF) $(SPARE_GRT_DB) $(SPARE_CELL_LEF); do \
	    test -r $$input || { echo "FAIL spare_report: missing $$input"; exit 1; }; \
	done
	@mkdir -p $(SPARE_REPORTS)
	rm -f $(SPARE_GCELLS) $(SPARE_REPORT)
	SPARE_GRT_DB=$(SPARE_GRT_DB) SPARE_GCELLS=$(SPARE_GCELLS) $(SPARE_LAYOUT) scripts/spare_tracks.tcl \
	    > $(SPARE_REPORTS)/spare_tracks.log 2>&1 || { tail -n 20 $(SPARE_REPORTS)/spare_tracks.log; exit 1; }
	@grep -h '^spare_tracks:' $(SPARE_REPORTS)/spare_tracks.log
	$(SPARE_REPORT_RUN) --def $(SPARE_DEF) --out $(SPARE_REPORT)

# Bad layouts
# A layout whose xor2 spares are unplaced, an empty layout and a database from
# before global routing must each fail the report.
SPARE_CASES := $(SPARE_REPORTS)/cases

spare-report-negative: scripts/spare_report.py scripts/spare_tracks.tcl
	@test -r $(SPARE_GCELLS) || { echo "FAIL spare_report: run spare-report first, $(SPARE_GCELLS) is missing"; exit 1; }
	rm -rf $(SPARE_CASES)
	mkdir -p $(SPARE_CASES)
	sed -E 's/^( *- spare_[^ ]*_xor2 [^ ]+) \+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) [A-Z]+ ;/\1 + UNPLACED ;/' \
	    $(SPARE_DEF) > $(SPARE_CASES)/xor2_unplaced.def
	$(SPARE_REPORT_RUN) --def $(SPARE_CASES)/xor2_unplaced.def --out $(SPARE_CASES)/xor2_unplaced.rpt \
	    > $(SPARE_CASES)/xor2_unplaced.log 2>&1; \
	    $(call check_failed,$(SPARE_CASES)/xor2_unplaced.log,FAIL spare_report: [0-9]* xor2 spares .* are unplaced)
	: > $(SPARE_CASES)/empty.def
	$(SPARE_REPORT_RUN) --def $(SPARE_CASES)/empty.def --out $(SPARE_CASES)/empty.rpt > $(SPARE_CASES)/empty.log 2>&1; \
	    $(call check_failed,$(SPARE_CASES)/empty.log,FAIL spare_report: .*empty.def has no UNITS)
	SPARE_GRT_DB=$(SPARE_PD)/5_cts.odb SPARE_GCELLS=$(SPARE_CASES)/cts_gcells.csv \
	    $(SPARE_LAYOUT) scripts/spare_tracks.tcl > $(SPARE_CASES)/cts_gcells.log 2>&1; \
	    $(call check_failed,$(SPARE_CASES)/cts_gcells.log,FAIL spare_tracks: .*5_cts.odb holds no gcell grid)

# Release 2.3
# The same report on the 2.3 layout, with the count of spare pins that have no
# Via1 site for a metal-only change. The report fails when that count is above
# zero, after writing the report.
G160R_SPARE_PD ?= build/g160_respin/pd
G160R_SPARE_REPORTS ?= build/g160_respin/reports

.PHONY: g160r-spare-report
g160r-spare-report:
	$(MAKE) --no-print-directory spare-report SPARE_PD=$(G160R_SPARE_PD) SPARE_REPORTS=$(G160R_SPARE_REPORTS) \
	    SPARE_ACCESS_OPTIONS="--tech-lef $(SPARE_TECH_LEF)"

# Spare pin access
# Every open output and tied input of a spare needs a Via1 site: the Via1's
# Metal1 pad inside the pin, and its cut and Metal2 pad clear of other nets.
ifeq ($(origin check_passed),undefined)
include scripts/checks.mk
endif

SPARE_ACCESS_CHECKS ?= build/g160_respin/checks/spare_access
# $(call spare_access_run,PLAN,DEF,NAME)
spare_access_run = timeout $(SPARE_TIMEOUT) python3 scripts/spare_access.py --plan $(1) --def $(2) \
    --tech-lef $(SPARE_TECH_LEF) --lef $(SPARE_CELL_LEF) --out $(SPARE_ACCESS_CHECKS)/$(3).rpt \
    > $(SPARE_ACCESS_CHECKS)/$(3).log 2>&1

.PHONY: check-spare-access-g160r check-spare-access-negative

check-spare-access-g160r: scripts/spare_access.py
	@mkdir -p $(SPARE_ACCESS_CHECKS)
	$(call spare_access_run,$(G160R_SPARE_PD)/spares.csv,$(G160R_SPARE_PD)/final.def,g160r); \
	    $(call check_passed,$(SPARE_ACCESS_CHECKS)/g160r.log,PASS spare_access: 0 of)

# Bad layouts
# Release 2.1's routed DEF, where a clock wire shuts the delay spare of the
# pilot loop's third group (and 29 more outputs). A copy of it with a Metal2
# blockage over a spare whose output has a site there, one cut off inside its
# nets, its DEF before routing and a missing DEF. Each must fail, and so must
# the route stage's release of the sites when they were kept only after
# routing, on 2.1's routed database.
SPARE_ACCESS_BASE ?= build/g160_spares/pd
SPARE_ACCESS_CASES = $(SPARE_ACCESS_CHECKS)/cases

# $(call spare_access_case,DEF,NAME,MESSAGE)
spare_access_case = $(call spare_access_run,$(SPARE_ACCESS_BASE)/spares.csv,$(1),cases/$(2)); \
    $(call check_failed,$(SPARE_ACCESS_CASES)/$(2).log,$(3))

check-spare-access-negative: scripts/spare_access.py tests/cases/spare_access_cases.py \
    flow/g160_respin/spare_access.tcl tests/cases/spare_access_routed.tcl
	rm -rf $(SPARE_ACCESS_CASES)
	mkdir -p $(SPARE_ACCESS_CASES)
	python3 tests/cases/spare_access_cases.py --def $(SPARE_ACCESS_BASE)/final.def --out $(SPARE_ACCESS_CASES)
	$(call spare_access_case,$(SPARE_ACCESS_BASE)/final.def,release_2_1,FAIL spare_access spare_pilot_loop_2_delay.X: no Via1 site (shut by clknet_leaf_159_clk))
	$(call spare_access_case,$(SPARE_ACCESS_CASES)/blocked.def,blocked,FAIL spare_access spare_lane3_1_buf.X: no Via1 site .shut by .*a Metal2 blockage)
	$(call spare_access_case,$(SPARE_ACCESS_CASES)/truncated.def,truncated,FAIL spare_access: .*truncated.def has no NETS section)
	$(call spare_access_case,$(SPARE_ACCESS_BASE)/5_cts.def,unrouted,FAIL spare_access: [0-9]* tie nets have no wiring)
	$(call spare_access_case,$(SPARE_ACCESS_CASES)/absent.def,absent,FAIL spare_access: no readable file)
	SPARE_ACCESS_DB=$(SPARE_ACCESS_BASE)/6_2_route.odb timeout $(SPARE_TIMEOUT) $(PNR) tests/cases/spare_access_routed.tcl \
	    > $(SPARE_ACCESS_CASES)/routed_release.log 2>&1; \
	    $(call check_failed,$(SPARE_ACCESS_CASES)/routed_release.log,spare_access: clknet_leaf_159_clk has a Metal2 wire in a kept site)
	@rm -f $(SPARE_ACCESS_CASES)/*.def
