# Lead of the delay line's read enable over its read address at reset
#
# The enable (B_MEN) must fall ahead of the first change at any B_ADDR bit by
# the enable's setup plus the address's hold, measured from the last pin that
# their reset paths share, at each corner with its own SPEF. The views are read
# as they stand and are never prerequisites, so that the check cannot start a
# rebuild of any release. A missing view fails the check.

LEAD_NETLIST ?= build/g160_eco2/views/nembus_aoa.v
LEAD_SPEF_SLOW ?= build/g160_eco2/views/nembus_aoa_slow.spef
LEAD_SPEF_FAST ?= build/g160_eco2/views/nembus_aoa_fast.spef
LEAD_DIR ?= build/g160_eco2/checks/reset_lead
LEAD_SDC ?= constraints/g160/func.sdc

# Release 2.1, whose read enable has no reset path
LEAD_BASE_VIEWS := build/g160_spares/views
LEAD_BASE_DIR := build/g160_eco2/checks/reset_lead_2_1

# $(call reset_lead,CORNER,NETLIST,SPEF)
reset_lead = LEAD_CORNER=$(1) LEAD_NETLIST=$(2) LEAD_SPEF=$(3) LEAD_SDC=$(LEAD_SDC) \
    $(CHECK_STA) scripts/reset_lead.tcl

# $(call reset_lead_table,LOG): the table and the figures below it
reset_lead_table = sed -n '/^Reset lead at/,/^$$/p' $(1); grep -h '^reset_lead_\(liberty\|address_from_common\|bound\|estimate\|lead\) ' $(1)

.PHONY: check-reset-lead check-reset-lead-negative

check-reset-lead: scripts/reset_lead.tcl $(LEAD_SDC)
	@mkdir -p $(LEAD_DIR)
	@failed=0; \
	$(call reset_lead,slow,$(LEAD_NETLIST),$(LEAD_SPEF_SLOW)) > $(LEAD_DIR)/slow.log 2>&1; \
	    $(call check_passed,$(LEAD_DIR)/slow.log,PASS reset_lead) || failed=1; \
	$(call reset_lead,fast,$(LEAD_NETLIST),$(LEAD_SPEF_FAST)) > $(LEAD_DIR)/fast.log 2>&1; \
	    $(call check_passed,$(LEAD_DIR)/fast.log,PASS reset_lead) || failed=1; \
	for corner in slow fast; do $(call reset_lead_table,$(LEAD_DIR)/$$corner.log); done; \
	exit $$failed

# Release 2.1 must fail at both corners. Its logs also estimate the lead that one
# AND at the common point would give, which sizes the delayed branches.
check-reset-lead-negative: scripts/reset_lead.tcl $(LEAD_SDC)
	@mkdir -p $(LEAD_BASE_DIR)
	@failed=0; \
	$(call reset_lead,slow,$(LEAD_BASE_VIEWS)/nembus_aoa.v,$(LEAD_BASE_VIEWS)/nembus_aoa_slow.spef) \
	    > $(LEAD_BASE_DIR)/slow.log 2>&1; \
	    $(call check_failed,$(LEAD_BASE_DIR)/slow.log,FAIL reset_lead: no reset path reaches .*/B_MEN at the slow corner) \
	    || failed=1; \
	$(call reset_lead,fast,$(LEAD_BASE_VIEWS)/nembus_aoa.v,$(LEAD_BASE_VIEWS)/nembus_aoa_fast.spef) \
	    > $(LEAD_BASE_DIR)/fast.log 2>&1; \
	    $(call check_failed,$(LEAD_BASE_DIR)/fast.log,FAIL reset_lead: no reset path reaches .*/B_MEN at the fast corner) \
	    || failed=1; \
	for corner in slow fast; do $(call reset_lead_table,$(LEAD_BASE_DIR)/$$corner.log); done; \
	exit $$failed

# Release 2.3: the read port at reset
#
# The same script with RESET_MODE=respin. B_MEN must fall with the reset through
# the reset tree and its gate, no clear arc or other reset path may reach any
# B_ADDR bit, and the hold slack into B_ADDR must be met, at each corner with
# its own SPEF. LEAD_G160R_SPEF_SLOW=none and LEAD_G160R_SPEF_FAST=none run it on
# a netlist before layout, with ideal wires and clock and the hold slack only
# reported, for example on build/g160_respin/synth/nembus_aoa.v.
LEAD_G160R_VIEWS ?= build/g160_respin/views
LEAD_G160R_NETLIST ?= $(LEAD_G160R_VIEWS)/nembus_aoa.v
LEAD_G160R_SPEF_SLOW ?= $(LEAD_G160R_VIEWS)/nembus_aoa_slow.spef
LEAD_G160R_SPEF_FAST ?= $(LEAD_G160R_VIEWS)/nembus_aoa_fast.spef
LEAD_G160R_DIR ?= build/g160_respin/checks/reset_lead
LEAD_G160R_SDC ?= constraints/g160/func.sdc

# Release 2.2, whose read address still moves through clear arcs, and 2.1
LEAD_G160R_ECO2_VIEWS := build/g160_eco2/views
LEAD_G160R_BASE_VIEWS := build/g160_spares/views
LEAD_G160R_CASES := build/g160_respin/checks/reset_lead_cases

# $(call reset_read_port,CORNER,NETLIST,SPEF)
reset_read_port = RESET_MODE=respin LEAD_CORNER=$(1) LEAD_NETLIST=$(2) LEAD_SPEF=$(3) LEAD_SDC=$(LEAD_G160R_SDC) \
    $(CHECK_STA) scripts/reset_lead.tcl

# $(call reset_read_port_table,LOG): the table and the figures below it
reset_read_port_table = sed -n '/^Read port at reset at/,/^$$/p' $(1); \
    grep -h '^reset_lead_\(unloaded_drivers\|common_point\|enable\|enable_in_reset\|address_clears\|address_hold\) ' $(1)

.PHONY: check-reset-lead-g160r check-reset-lead-g160r-negative

check-reset-lead-g160r: scripts/reset_lead.tcl $(LEAD_G160R_SDC)
	@mkdir -p $(LEAD_G160R_DIR)
	@failed=0; \
	$(call reset_read_port,slow,$(LEAD_G160R_NETLIST),$(LEAD_G160R_SPEF_SLOW)) > $(LEAD_G160R_DIR)/slow.log 2>&1; \
	    $(call check_passed,$(LEAD_G160R_DIR)/slow.log,PASS reset_lead: B_MEN falls) || failed=1; \
	$(call reset_read_port,fast,$(LEAD_G160R_NETLIST),$(LEAD_G160R_SPEF_FAST)) > $(LEAD_G160R_DIR)/fast.log 2>&1; \
	    $(call check_passed,$(LEAD_G160R_DIR)/fast.log,PASS reset_lead: B_MEN falls) || failed=1; \
	for corner in slow fast; do $(call reset_read_port_table,$(LEAD_G160R_DIR)/$$corner.log); done; \
	exit $$failed

# Release 2.2 must fail on the clear arcs into B_ADDR, with no fault of B_MEN,
# which would come first in the message. 2.1 must fail on its read enable. Both
# run at both corners.
check-reset-lead-g160r-negative: scripts/reset_lead.tcl $(LEAD_G160R_SDC)
	@mkdir -p $(LEAD_G160R_CASES)
	@failed=0; \
	for corner in slow fast; do \
	    $(call reset_read_port,$$corner,$(LEAD_G160R_ECO2_VIEWS)/nembus_aoa.v,$(LEAD_G160R_ECO2_VIEWS)/nembus_aoa_$$corner.spef) \
	        > $(LEAD_G160R_CASES)/2_2_$$corner.log 2>&1; \
	    $(call check_failed,$(LEAD_G160R_CASES)/2_2_$$corner.log,FAIL reset_lead: clear arcs reach .*/B_ADDR from [0-9]* registers) \
	        || failed=1; \
	    $(call reset_read_port,$$corner,$(LEAD_G160R_BASE_VIEWS)/nembus_aoa.v,$(LEAD_G160R_BASE_VIEWS)/nembus_aoa_$$corner.spef) \
	        > $(LEAD_G160R_CASES)/2_1_$$corner.log 2>&1; \
	    $(call check_failed,$(LEAD_G160R_CASES)/2_1_$$corner.log,FAIL reset_lead: no reset path reaches .*/B_MEN) \
	        || failed=1; \
	done; \
	for log in 2_2_slow 2_2_fast 2_1_slow 2_1_fast; do $(call reset_read_port_table,$(LEAD_G160R_CASES)/$$log.log); done; \
	exit $$failed
