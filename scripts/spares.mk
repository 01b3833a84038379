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

# The plan is also held to the specification's table of the spare group.
SPARES_SPEC ?= doc/spec.rst
SPARE_CHECK_OPTIONS = --spec $(SPARES_SPEC) $(SPARE_LEFS)

# The GDS is read with the layout viewer's Python.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_SPARES = timeout $(CHECK_TIMEOUT) python3 scripts/check_spares.py --plan $(SPARES_PLAN) $(SPARE_CHECK_OPTIONS)
CHECK_SPARES_GDS = timeout $(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) scripts/check_spares.py --plan $(SPARES_PLAN) $(SPARE_CHECK_OPTIONS)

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
# flop's clock on the clock port's net, a spare flop behind an odd number of
# inverters and a tie-net Metal1 wire outside the cells. From the netlist: a
# spare removed and an input left open. From the GDS: a spare reference removed
# and a tie-net Metal1 bar outside the cells. Each must fail, and so must a
# missing DEF and release 2.0's DEF, netlist and GDS.
SPARE_CHECK_CASES := $(SPARE_CHECKS)/cases

# The inverted leaf takes the buffer that drives one spare flop's clock leaf
# and puts in the inverter of the same drive. In 2.3 that leaf clocks the flop
# alone and hangs below a pair of inverters, so the flop ends up behind three.
SPARE_INVERTED_FLOP ?= spare_lane0_1_flop
SPARE_INVERTED_FAILS = FAIL flop $(SPARE_INVERTED_FLOP): CLK is on .*, behind [0-9]* inverters from clk, inverted

# The same swap on the net at the flop's scan enable, since the repairs may
# buffer scan_en through pairs of inverters as well
SPARE_SCAN_INVERTED_FAILS = FAIL flop $(SPARE_INVERTED_FLOP).SCE: on .*, behind [0-9]* inverters from scan_en, inverted

# $(call spare_case,MODE,FILE,LOG,MESSAGE)
spare_case = $(if $(filter gds,$(1)),$(CHECK_SPARES_GDS),$(CHECK_SPARES)) --$(1) $(2) \
    > $(SPARE_CHECK_CASES)/$(3).log 2>&1; $(call check_failed,$(SPARE_CHECK_CASES)/$(3).log,$(4))

check-spares-negative: scripts/check_spares.py tests/cases/spare_cases.py tests/cases/spare_clock_inverted.py
	rm -rf $(SPARE_CHECK_CASES)
	mkdir -p $(SPARE_CHECK_CASES)
	python3 tests/cases/spare_cases.py --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --out $(SPARE_CHECK_CASES)
	$(KLAYOUT_PYTHON) tests/cases/spare_cases.py --gds $(SPARES_GDS) --out $(SPARE_CHECK_CASES)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/spare_removed.def,spare_removed_def,FAIL missing spare_lane3_1_delay:)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/input_open.def,input_open_def,FAIL tie spare_lane3_1_nand20.A: open)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/spare_moved.def,spare_moved,FAIL place spare_lane3_1_oai21: at)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/output_loaded.def,output_loaded,FAIL open spare_lane3_1_buf.X: drives)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/flop_unclocked.def,flop_unclocked,FAIL flop spare_lane3_1_flop: CLK is on clk)
	python3 tests/cases/spare_clock_inverted.py --def $(SPARES_DEF) --flop $(SPARE_INVERTED_FLOP) \
	    --out $(SPARE_CHECK_CASES)/flop_inverted.def
	$(call spare_case,def,$(SPARE_CHECK_CASES)/flop_inverted.def,flop_inverted,$(SPARE_INVERTED_FAILS))
	python3 tests/cases/spare_clock_inverted.py --def $(SPARES_DEF) --flop $(SPARE_INVERTED_FLOP) --pin SCE \
	    --out $(SPARE_CHECK_CASES)/flop_scan_inverted.def
	$(call spare_case,def,$(SPARE_CHECK_CASES)/flop_scan_inverted.def,flop_scan_inverted,$(SPARE_SCAN_INVERTED_FAILS))
	$(call spare_case,def,$(SPARE_CHECK_CASES)/metal1_outside.def,metal1_outside_def,FAIL metal1 spare_lane3_1_low: Metal1 wire)
	$(call spare_case,def,$(SPARE_CHECK_CASES)/absent.def,absent_def,FAIL spares: cannot read DEF)
	$(call spare_case,netlist,$(SPARE_CHECK_CASES)/spare_removed.v,spare_removed_netlist,FAIL missing spare_lane3_1_delay:)
	$(call spare_case,netlist,$(SPARE_CHECK_CASES)/input_open.v,input_open_netlist,FAIL tie spare_lane3_1_nand20.A: open)
	$(call spare_case,gds,$(SPARE_CHECK_CASES)/spare_removed.gds,spare_removed_gds,FAIL missing spare_lane3_1_delay:)
	$(call spare_case,gds,$(SPARE_CHECK_CASES)/metal1_outside.gds,metal1_outside_gds,FAIL metal1 spare_lane3_1_low: Metal1 shape)
	$(call spare_case,def,$(SPARES_RELEASE_DEF),release_def,FAIL spares: .*missing [0-9]*)
	$(call spare_case,netlist,$(SPARES_RELEASE_NETLIST),release_netlist,FAIL spares: .*missing [0-9]*)
	$(if $(SPARES_RELEASE_GDS),$(call spare_case,gds,$(SPARES_RELEASE_GDS),release_gds,FAIL spares: .*missing [0-9]*),\
	    @echo "not run: release_gds, no GDS without spares is given")

# Release 2.2
# The metal-only change of 2.2 uses a few spares, and its record lists every
# signal pin of each with the net it is on after the change. The check holds
# those spares to the record and every other spare as in 2.1, against 2.1's
# plan. These targets take the same variables as check-spares, with 2.2's
# views as their defaults.
SPARES_ECO_DIR ?= build/g160_eco2
SPARES_USED ?= $(SPARES_ECO_DIR)/pd/eco_spares.csv

check-spares-g160e2 check-spares-g160e2-negative: SPARES_DEF = $(SPARES_ECO_DIR)/pd/final.def
check-spares-g160e2 check-spares-g160e2-negative: SPARES_NETLIST = $(SPARES_ECO_DIR)/views/nembus_aoa.v
check-spares-g160e2 check-spares-g160e2-negative: SPARES_GDS = $(SPARES_ECO_DIR)/views/nembus_aoa.gds
check-spares-g160e2 check-spares-g160e2-negative: SPARE_CHECKS = $(SPARES_ECO_DIR)/checks/spares

# Release 2.1's layout and views, in which every spare is untouched
SPARES_BASE_DEF ?= $(SPARES_DIR)/pd/final.def
SPARES_BASE_NETLIST ?= $(SPARES_DIR)/views/nembus_aoa.v
SPARES_BASE_GDS ?= $(SPARES_DIR)/views/nembus_aoa.gds

.PHONY: check-spares-g160e2 check-spares-g160e2-negative

# Routed DEF, hand-off netlist and hand-off GDS
check-spares-g160e2: scripts/check_spares.py
	@mkdir -p $(SPARE_CHECKS)
	$(CHECK_SPARES) --used $(SPARES_USED) --def $(SPARES_DEF) > $(SPARE_CHECKS)/def.log 2>&1; \
	    $(call check_passed,$(SPARE_CHECKS)/def.log,PASS spares: .* used as); layout=$$?; \
	$(CHECK_SPARES) --used $(SPARES_USED) --netlist $(SPARES_NETLIST) > $(SPARE_CHECKS)/netlist.log 2>&1; \
	    $(call check_passed,$(SPARE_CHECKS)/netlist.log,PASS spares: .* used as); netlist=$$?; \
	$(CHECK_SPARES_GDS) --used $(SPARES_USED) --gds $(SPARES_GDS) > $(SPARE_CHECKS)/gds.log 2>&1; \
	    $(call check_passed,$(SPARE_CHECKS)/gds.log,PASS spares: .* used as) && test $$layout -eq 0 && test $$netlist -eq 0
	@grep -h '^INFO specification\|^INFO record\|^INFO used \|^INFO used:\|^INFO untouched\|^INFO metal1' $(SPARE_CHECKS)/def.log
	@grep -h '^INFO metal1\|^INFO used gds' $(SPARE_CHECKS)/gds.log

# Bad inputs
# Copies of the plan with a group short of its XOR and a group with a third
# NAND, each in 2.2's and 2.1's mode. Copies of the 2.2 DEF with the used AND's
# input back on its tie net and an unused NAND's output on the AND's output
# net. The record with a spare added that the change passed over, a missing
# record, and 2.1's DEF, netlist and GDS with 2.2's record. The strip step of
# the equivalence proof with the record and the full count, and with a record
# naming a spare that the netlist lacks. Each must fail.
SPARE_ECO_CASES = $(SPARE_CHECKS)/cases

# $(call spare_eco_case,PLAN,MODE,FILE,RECORD,LOG,MESSAGE), without --used when RECORD is empty
spare_eco_case = timeout $(CHECK_TIMEOUT) $(if $(filter gds,$(2)),$(KLAYOUT_PYTHON),python3) scripts/check_spares.py \
    --plan $(1) $(SPARE_CHECK_OPTIONS) $(if $(4),--used $(4)) --$(2) $(3) > $(SPARE_ECO_CASES)/$(5).log 2>&1; \
    $(call check_failed,$(SPARE_ECO_CASES)/$(5).log,$(6))

check-spares-g160e2-negative: scripts/check_spares.py scripts/strip_spares.py tests/cases/spare_cases.py
	rm -rf $(SPARE_ECO_CASES)
	mkdir -p $(SPARE_ECO_CASES)
	python3 tests/cases/spare_cases.py --plan $(SPARES_PLAN) --eco-def $(SPARES_DEF) --record $(SPARES_USED) \
	    --out $(SPARE_ECO_CASES)
	$(call spare_eco_case,$(SPARE_ECO_CASES)/plan_missing_type.csv,def,$(SPARES_DEF),$(SPARES_USED),plan_missing_type,FAIL spec spare_lane3_1: 0 sg13g2_xor2_1)
	$(call spare_eco_case,$(SPARE_ECO_CASES)/plan_extra_cell.csv,def,$(SPARES_DEF),$(SPARES_USED),plan_extra_cell,FAIL spec spare_lane3_1: 3 sg13g2_nand2_2)
	$(call spare_eco_case,$(SPARE_ECO_CASES)/plan_missing_type.csv,def,$(SPARES_BASE_DEF),,plan_missing_type_2_1,FAIL spec spare_lane3_1: 0 sg13g2_xor2_1)
	$(call spare_eco_case,$(SPARE_ECO_CASES)/plan_extra_cell.csv,def,$(SPARES_BASE_DEF),,plan_extra_cell_2_1,FAIL spec spare_lane3_1: 3 sg13g2_nand2_2)
	$(call spare_eco_case,$(SPARES_PLAN),def,$(SPARE_ECO_CASES)/used_on_tie.def,$(SPARES_USED),used_on_tie,FAIL used spare_pilot_loop_0_and2.A: on spare_pilot_loop_0_high)
	$(call spare_eco_case,$(SPARES_PLAN),def,$(SPARE_ECO_CASES)/unused_loaded.def,$(SPARES_USED),unused_loaded,FAIL open spare_pilot_loop_0_nand20.Y: drives eco2_b_men)
	$(call spare_eco_case,$(SPARES_PLAN),def,$(SPARES_DEF),$(SPARE_ECO_CASES)/record_untouched.csv,record_untouched,FAIL used spare_pilot_loop_2_delay.A: on spare_pilot_loop_2_low)
	$(call spare_eco_case,$(SPARES_PLAN),def,$(SPARES_DEF),$(SPARE_ECO_CASES)/absent.csv,record_missing,FAIL spares: cannot read record)
	$(call spare_eco_case,$(SPARES_PLAN),def,$(SPARES_BASE_DEF),$(SPARES_USED),release_2_1_def,FAIL used spare_pilot_loop_0_and2.A: on spare_pilot_loop_0_high)
	$(call spare_eco_case,$(SPARES_PLAN),netlist,$(SPARES_BASE_NETLIST),$(SPARES_USED),release_2_1_netlist,FAIL used spare_pilot_loop_0_and2.A: on spare_pilot_loop_0_high)
	$(call spare_eco_case,$(SPARES_PLAN),gds,$(SPARES_BASE_GDS),$(SPARES_USED),release_2_1_gds,FAIL used spare_pilot_loop_0_and2.X: no shapes of eco2_b_men)
	python3 scripts/strip_spares.py --expect 576 --keep $(SPARES_USED) $(SPARES_NETLIST) --out $(SPARE_ECO_CASES)/strip_full_count.v \
	    > $(SPARE_ECO_CASES)/strip_full_count.log 2>&1; \
	    $(call check_failed,$(SPARE_ECO_CASES)/strip_full_count.log,FAIL strip_spares: [0-9]* spare cells to take out .* expected 576)
	python3 scripts/strip_spares.py --expect 571 --keep $(SPARE_ECO_CASES)/record_absent.csv $(SPARES_NETLIST) \
	    --out $(SPARE_ECO_CASES)/strip_absent.v > $(SPARE_ECO_CASES)/strip_absent.log 2>&1; \
	    $(call check_failed,$(SPARE_ECO_CASES)/strip_absent.log,FAIL strip_spares: 1 of the spares in .* such as spare_pilot_loop_4_and2)
