# Power breakdown of a signed-off release, included by the top-level Makefile
#
# The breakdown reads a sign-off run's folder (its power table, clock groups,
# activity and report) and the hand-off netlist of the same layout. The run is
# read as it stands and never started from here.

POWER_BREAKDOWN := python3 scripts/power_breakdown.py
POWER_SOURCE_G160R ?= build/signoff/nembus_aoa_g160_respin
POWER_SOURCE_G160P ?= build/signoff/nembus_aoa_g160_power
POWER_SOURCE_G160C ?= build/signoff/nembus_aoa_g160_compact
POWER_SOURCE_G160T ?= build/signoff/nembus_aoa_g160_test_bus

.PHONY: power-breakdowns power-breakdown-g160r power-breakdown-g160p power-breakdown-g160c power-breakdown-g160t \
    power-breakdown-negative

# After the sign-off runs, since each breakdown and the bad inputs read them
power-breakdowns: power-breakdown-g160r power-breakdown-g160p power-breakdown-g160c power-breakdown-g160t \
    power-breakdown-negative

power-breakdown-g160r: scripts/power_breakdown.py
	@mkdir -p $(G160R)/power
	$(POWER_BREAKDOWN) --run build/signoff/nembus_aoa_g160_respin --netlist $(G160R_PD)/final.v \
	    --out $(G160R)/power/breakdown.txt --source "$(POWER_SOURCE_G160R)"

power-breakdown-g160p: scripts/power_breakdown.py
	@mkdir -p $(G160P)/power
	$(POWER_BREAKDOWN) --run build/signoff/nembus_aoa_g160_power --netlist $(G160P_PD)/final.v \
	    --out $(G160P)/power/breakdown.txt --source "$(POWER_SOURCE_G160P)"

power-breakdown-g160c: scripts/power_breakdown.py
	@mkdir -p $(G160C)/power
	$(POWER_BREAKDOWN) --run build/signoff/nembus_aoa_g160_compact --netlist $(G160C_PD)/final.v \
	    --out $(G160C)/power/breakdown.txt --source "$(POWER_SOURCE_G160C)"

power-breakdown-g160t: scripts/power_breakdown.py
	@mkdir -p $(G160T)/power
	$(POWER_BREAKDOWN) --run build/signoff/nembus_aoa_g160_test_bus --netlist $(G160T_PD)/final.v \
	    --out $(G160T)/power/breakdown.txt --source "$(POWER_SOURCE_G160T)"

# Bad inputs: 2.3's run against 2.2's netlist, and 2.3's run with a power
# table that lost its last hundred rows
POWER_BAD := $(G160R)/power/bad_input

power-breakdown-negative: scripts/power_breakdown.py
	@mkdir -p $(POWER_BAD)/run/power $(POWER_BAD)/run/activity
	$(POWER_BREAKDOWN) --run build/signoff/nembus_aoa_g160_respin --netlist $(G160E2_PD)/final.v \
	    --out $(POWER_BAD)/other_netlist.txt > $(POWER_BAD)/other_netlist.log 2>&1; \
	    $(call check_failed,$(POWER_BAD)/other_netlist.log,FAIL power_breakdown: [0-9]* netlist instances have no power row)
	head -n -100 build/signoff/nembus_aoa_g160_respin/power/instances.tsv > $(POWER_BAD)/run/power/instances.tsv
	cp build/signoff/nembus_aoa_g160_respin/power/clocks.log $(POWER_BAD)/run/power/
	cp build/signoff/nembus_aoa_g160_respin/activity/activity.tcl $(POWER_BAD)/run/activity/
	cp build/signoff/nembus_aoa_g160_respin/report.json $(POWER_BAD)/run/
	$(POWER_BREAKDOWN) --run $(POWER_BAD)/run --netlist $(G160R_PD)/final.v \
	    --out $(POWER_BAD)/short_table.txt > $(POWER_BAD)/short_table.log 2>&1; \
	    $(call check_failed,$(POWER_BAD)/short_table.log,FAIL power_breakdown: 100 netlist instances have no power row)
