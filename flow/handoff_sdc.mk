# Hand-off constraints

# Each mode gets one SDC per corner, in which every port budget is a plain delay
# from clk that already holds the clock's arrival at that corner. Nothing in
# them is sourced.
HANDOFF_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/nembus_aoa_$(mode)_%.sdc))
HANDOFF_WORK := $(VIEWS)/handoff_work
HANDOFF_CHECKS := $(CHECKS)/handoff_sdc
HANDOFF_STA = sta -no_splash -threads 2 -exit

# $(call port_slacks,CORNER,SDC,TABLE): every port's slacks of the routed block under one SDC
port_slacks = SLACK_CORNER=$(1) SLACK_SDC=$(2) SLACK_NETLIST=$(VIEWS)/nembus_aoa.v \
    SLACK_SPEF=$(VIEWS)/nembus_aoa_$(1).spef SLACK_TABLE=$(3) \
    $(CHECK_STA) scripts/port_slacks.tcl > $(3:.txt=.log) 2>&1 || { tail -n 5 $(3:.txt=.log); exit 1; }

define handoff_corner
$(VIEW_MODES:%=$(VIEWS)/nembus_aoa_%_$(1).sdc): $(VIEWS)/nembus_aoa_%_$(1).sdc: $(SDC_DIR)/%.sdc \
    $(VIEWS)/nembus_aoa.v $(VIEWS)/nembus_aoa_$(1).spef flow/settings.tcl flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_CORNER=$(1) HANDOFF_SDC=$$< HANDOFF_NETLIST=$(VIEWS)/nembus_aoa.v \
	    HANDOFF_SPEF=$(VIEWS)/nembus_aoa_$(1).spef HANDOFF_OUT=$$@ \
	    $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$$*_$(1).log 2>&1 \
	    || { tail -n 5 $(HANDOFF_WORK)/$$*_$(1).log; exit 1; }
	@grep '^handoff_sdc:' $(HANDOFF_WORK)/$$*_$(1).log

$(VIEW_MODES:%=$(HANDOFF_CHECKS)/%_$(1)_project.txt): $(HANDOFF_CHECKS)/%_$(1)_project.txt: $(SDC_DIR)/%.sdc \
    $(VIEWS)/nembus_aoa.v $(VIEWS)/nembus_aoa_$(1).spef flow/settings.tcl scripts/port_slacks.tcl
	@mkdir -p $$(@D)
	$$(call port_slacks,$(1),$$<,$$@)

$(VIEW_MODES:%=$(HANDOFF_CHECKS)/%_$(1)_handoff.txt): $(HANDOFF_CHECKS)/%_$(1)_handoff.txt: \
    $(VIEWS)/nembus_aoa_%_$(1).sdc flow/settings.tcl scripts/port_slacks.tcl
	@mkdir -p $$(@D)
	$$(call port_slacks,$(1),$$<,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Hand-off SDCs against the project's
# The routed block is timed in every mode at both corners, once under each SDC,
# and every port's setup and hold slacks must agree within 1 ps.
.PHONY: check-handoff-sdc check-handoff-sdc-negative
HANDOFF_TABLES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(HANDOFF_CHECKS)/$(mode)_$(corner)_project.txt $(HANDOFF_CHECKS)/$(mode)_$(corner)_handoff.txt))

check-handoff-sdc: $(HANDOFF_TABLES) scripts/check_handoff_sdc.tcl
	CHECK_TABLES=$(HANDOFF_CHECKS) CHECK_CORNERS="$(VIEW_CORNERS)" CHECK_MODES="$(VIEW_MODES)" \
	    tclsh scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECKS)/check_handoff_sdc.log 2>&1; \
	    $(call check_passed,$(HANDOFF_CHECKS)/check_handoff_sdc.log,PASS handoff_sdc)

# The functional SDC of the slow corner with the sin_valid input budget 10 ps
# longer must fail.
SHIFTED_BUDGET := $(HANDOFF_CHECKS)/shifted_budget

check-handoff-sdc-negative: $(HANDOFF_CHECKS)/func_slow_project.txt $(VIEWS)/nembus_aoa_func_slow.sdc \
    tests/cases/shifted_budget.tcl scripts/port_slacks.tcl scripts/check_handoff_sdc.tcl
	rm -rf $(SHIFTED_BUDGET)
	mkdir -p $(SHIFTED_BUDGET)
	cp $(HANDOFF_CHECKS)/func_slow_project.txt $(SHIFTED_BUDGET)/
	tclsh tests/cases/shifted_budget.tcl $(VIEWS)/nembus_aoa_func_slow.sdc $(SHIFTED_BUDGET)/func_slow.sdc \
	    sin_valid max 0.010
	$(call port_slacks,slow,$(SHIFTED_BUDGET)/func_slow.sdc,$(SHIFTED_BUDGET)/func_slow_handoff.txt)
	CHECK_TABLES=$(SHIFTED_BUDGET) CHECK_CORNERS=slow CHECK_MODES=func \
	    tclsh scripts/check_handoff_sdc.tcl > $(SHIFTED_BUDGET)/check_handoff_sdc.log 2>&1; \
	    $(call check_failed,$(SHIFTED_BUDGET)/check_handoff_sdc.log,FAIL handoff_sdc: sin_valid setup_rise at slow func differs by)
