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
