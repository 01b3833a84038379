# Spare report of release 2.1: register distances to the spares and free tracks around each group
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

SPARE_GCELLS := $(SPARE_REPORTS)/spare_gcells.csv
SPARE_REPORT := $(SPARE_REPORTS)/spares.rpt
SPARE_REPORT_RUN = python3 scripts/spare_report.py --plan $(SPARE_PLAN) --units $(SPARE_UNITS) \
    --lef $(SPARE_CELL_LEF) --gcells $(SPARE_GCELLS) --window-gcells $(SPARE_WINDOW_GCELLS) \
    --router "the router's last global route in $(SPARE_GRT_DB)"

.PHONY: spare-report spare-report-negative

spare-report: scripts/spare_report.py scripts/spare_tracks.tcl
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
