# Spare cells of release 2.1 against the spare step's plan, in the routed DEF and the hand-off views
#
# The layout and the views are read as they stand and are never prerequisites,
# so that the check cannot start a rebuild of any release. A missing input fails.

# The pass and fail macros and the time limit of the project's checks, when
# this file is read on its own
ifeq ($(origin check_passed),undefined)
include scripts/checks.mk
endif

SPARES_DIR ?= build/g160_spares
SPARES_PLAN ?= $(SPARES_DIR)/pd/spares.csv
SPARE_CHECKS ?= $(SPARES_DIR)/checks/spares
SPARES_DEF ?= $(SPARES_DIR)/pd/final.def
SPARES_NETLIST ?= $(SPARES_DIR)/views/nembus_aoa.v
SPARES_GDS ?= $(SPARES_DIR)/views/nembus_aoa.gds

# Release 2.0's layout and views, which hold no spares
SPARES_RELEASE_DEF ?= build/g160/pd/final.def
SPARES_RELEASE_NETLIST ?= build/g160/views/nembus_aoa.v
SPARES_RELEASE_GDS ?= build/g160/views/nembus_aoa.gds

# Cell outlines and pins from the open flow's kit LEFs, the RAMs' from the kit.
# The RAMs' pins are needed because a pin that no LEF describes counts as a
# driver, which fails the clock-tree trace through the RAM clock nets.
SPARE_KIT_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SPARE_RAM_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SPARE_RAMS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SPARE_LEFS = --tech-lef $(SPARE_KIT_LEF)/sg13g2_tech.lef --lef $(SPARE_KIT_LEF)/sg13g2_stdcell.lef \
    $(foreach ram,$(SPARE_RAMS),--lef $(SPARE_RAM_LEF)/$(ram).lef)

# The GDS is read with the layout viewer's Python.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_SPARES = timeout $(CHECK_TIMEOUT) python3 scripts/check_spares.py --plan $(SPARES_PLAN) $(SPARE_LEFS)
CHECK_SPARES_GDS = timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/check_spares.py --plan $(SPARES_PLAN) $(SPARE_LEFS)

.PHONY: check-spares check-spares-negative

# Routed DEF, hand-off netlist and hand-off GDS
check-spares: scripts/check_spares.py
	@mkdir -p $(SPARE_CHECKS)
	$(CHECK_SPARES) --def $(SPARES_DEF) > $(SPARE_CHECKS)/def.log 2>&1; \
	    $(call check_passed,$(SPARE_CHECKS)/def.log,PASS spares:); layout=$$?; \
	$(CHECK_SPARES) --netlist $(SPARES_NETLIST) > $(SPARE_CHECKS)/netlist.log 2>&1; \
	    $(call check_passed,$(SPARE_CHECKS)/netlist.log,PASS spares:); netlist=$$?; \
	$(CHECK_SPARES_GDS) --gds $(SPARES_GDS) > $(SPARE_CHECKS)/gds.log 2>&1; \
	    $(call check_passed,$(SPARE_CHECKS)/gds.log,PASS spares:) && test $$layout -eq 0 && test $$netlist -eq 0
	@grep -h '^INFO type\|^INFO chains\|^INFO metal1' $(SPARE_CHECKS)/def.log
	@grep -h '^INFO metal1' $(SPARE_CHECKS)/gds.log

# Bad copies
# From the 2.1 DEF: a spare removed with its pins, a spare input taken off its
# tie net, a spare moved by one site, a spare output on a tie net, the spare
# flop's clock on the clock port's net and a tie-net Metal1 wire outside the
# cells. From the netlist: a spare removed and an input left open. From the
# GDS: a spare reference removed and a tie-net Metal1 bar outside the cells.
# Each must fail, and so must a missing DEF and release 2.0's DEF, netlist and GDS.
SPARE_CHECK_CASES := $(SPARE_CHECKS)/cases

# $(call spare_case,MODE,FILE,LOG,MESSAGE)
spare_case = $(if $(filter gds,$(1)),$(CHECK_SPARES_GDS),$(CHECK_SPARES)) --$(1) $(2) \
    > $(SPARE_CHECK_CASES)/$(3).log 2>&1; $(call check_failed,$(SPARE_CHECK_CASES)/$(3).log,$(4))

check-spares-negative: scripts/check_spares.py tests/cases/spare_cases.py
	rm -rf $(SPARE_CHECK_CASES)
	mkdir -p $(SPARE_CHECK_CASES)
	python3 tests/cases/spare_cases.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --out $(SPARE_CHECK_CASES)
	$(KLAYOUT_PYTHON) tests/cases/spare_cases.py --gds $(SPARES_GDS) --out $(SPARE_CHECK_CASES)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/spare_removed.def,spare_removed_def,FAIL missing spare_lane3_1_delay:)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/input_open.def,input_open_def,FAIL tie spare_lane3_1_nand20.A: open)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/spare_moved.def,spare_moved,FAIL place spare_lane3_1_oai21: at)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/output_loaded.def,output_loaded,FAIL open spare_lane3_1_buf.X: drives)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/flop_unclocked.def,flop_unclocked,FAIL flop spare_lane3_1_flop: CLK is on clk)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/metal1_outside.def,metal1_outside_def,FAIL metal1 spare_lane3_1_low: Metal1 wire)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/absent.def,absent_def,FAIL spares: cannot read DEF)
	$(call spare_case,netlist,$(SPARE_CHECK_CASES)/spare_removed.v,spare_removed_netlist,FAIL missing spare_lane3_1_delay:)
	$(call spare_case,netlist,$(SPARE_CHECK_CASES)/input_open.v,input_open_netlist,FAIL tie spare_lane3_1_nand20.A: open)
	$(call spare_case,gds,$(SPARE_CHECK_CASES)/spare_removed.gds,spare_removed_gds,FAIL missing spare_lane3_1_delay:)
	$(call spare_case,gds,$(SPARE_CHECK_CASES)/metal1_outside.gds,metal1_outside_gds,FAIL metal1 spare_lane3_1_low: Metal1 shape)
	$(call spare_case,def,$(SPARES_RELEASE_DEF),release_def,FAIL spares: .*missing 576)
	$(call spare_case,netlist,$(SPARES_RELEASE_NETLIST),release_netlist,FAIL spares: .*missing 576)
	$(call spare_case,gds,$(SPARES_RELEASE_GDS),release_gds,FAIL spares: .*missing 576)
