# Release 2.3's bounds on the clock tree and the stream's hold, in the own checks

# Inputs, each a make variable
# The routed 2.3 block and its views by default. The files are not
# prerequisites, so that pointing the checks at an older release never starts
# its build. A missing file fails the check.
G160R_CLOCK_DEF ?= build/g160_respin/pd/final.def
G160R_CHECK_VIEWS ?= build/g160_respin/views
G160R_BOUNDS_CHECKS ?= build/g160_respin/checks/bounds
G160R_CHECK_SDC ?= constraints/g160/func.sdc

# 2.1's routed block and views, which must fail the same bounds
G160R_OLD_DEF ?= build/g160_spares/pd/final.def
G160R_OLD_VIEWS ?= build/g160_spares/views

# Bounds of 2.3
# Skew, register spread and the RAM lead window hold at the slow corner, where
# they were derived. The fast corner's figures are reported without a bound.
G160R_SKEW_LIMIT_NS := 0.450
G160R_SPREAD_LIMIT_NS := 0.150
G160R_RAM_LEAD_MIN_NS := 0.300
G160R_NEIGHBOUR_SKEW_NS := 0.360
G160R_SLOW_BOUNDS := CLOCK_SKEW_LIMIT_NS=$(G160R_SKEW_LIMIT_NS) CLOCK_SPREAD_LIMIT_NS=$(G160R_SPREAD_LIMIT_NS) \
    CLOCK_RAM_LEAD_MIN_NS=$(G160R_RAM_LEAD_MIN_NS) CLOCK_RAM_LEADS=window
G160R_FAST_BOUNDS := CLOCK_RAM_LEADS=report

# A comma inside an argument of call
g160r_comma := ,

.PHONY: check-clock-tree-g160r check-clock-tree-g160r-negative check-abutment-g160r check-abutment-g160r-negative \
    check-abutment-flat-g160r check-abutment-flat-g160r-negative

# $(call g160r_clock_tree,DEF,VIEWS,CORNER,BOUNDS,LOG)
g160r_clock_tree = CHECK_DEF=$(1) CHECK_SPEF=$(2)/nembus_aoa_$(3).spef CHECK_SDC=$(G160R_CHECK_SDC) CLOCK_CORNER=$(3) $(4) \
    $(CHECK_LAYOUT) scripts/check_clock_tree.tcl > $(5) 2>&1

# $(call g160r_abutment,VIEWS,CORNER,LOG)
g160r_abutment = ABUT_CORNER=$(2) ABUT_MODEL=$(1)/nembus_aoa_func_$(2).lib ABUT_NETLIST=tests/cases/abutted_pair.v \
    ABUT_SDC=$(G160R_CHECK_SDC) ABUT_SKEW_NS=$(G160R_NEIGHBOUR_SKEW_NS) $(CHECK_STA) scripts/check_abutment.tcl > $(3) 2>&1

# $(call g160r_abutment_flat,VIEWS,CORNER,LOG)
g160r_abutment_flat = ABUT_CORNER=$(2) ABUT_NETLIST=$(1)/nembus_aoa.v ABUT_SPEF=$(1)/nembus_aoa_$(2).spef \
    ABUT_PAIR=tests/cases/abutted_pair_flat.v ABUT_SDC=$(G160R_CHECK_SDC) ABUT_SKEW_NS=$(G160R_NEIGHBOUR_SKEW_NS) \
    $(CHECK_STA) scripts/check_abutment_flat.tcl > $(3) 2>&1

# Clock tree
check-clock-tree-g160r: scripts/check_clock_tree.tcl $(G160R_CHECK_SDC)
	@mkdir -p $(G160R_BOUNDS_CHECKS)
	$(call g160r_clock_tree,$(G160R_CLOCK_DEF),$(G160R_CHECK_VIEWS),slow,$(G160R_SLOW_BOUNDS),$(G160R_BOUNDS_CHECKS)/clock_tree_slow.log); \
	    $(call check_passed,$(G160R_BOUNDS_CHECKS)/clock_tree_slow.log,PASS clock_tree); slow=$$?; \
	$(call g160r_clock_tree,$(G160R_CLOCK_DEF),$(G160R_CHECK_VIEWS),fast,$(G160R_FAST_BOUNDS),$(G160R_BOUNDS_CHECKS)/clock_tree_fast.log); \
	    $(call check_passed,$(G160R_BOUNDS_CHECKS)/clock_tree_fast.log,PASS clock_tree) && test $$slow -eq 0

# 2.1's tree must miss each bound: the skew with all of them, the spread alone,
# and the lead window, where the delay line's and both sums RAMs' leads of 0.39
# to 0.40 ns pass their ceilings.
G160R_OLD_CHECKS = $(G160R_BOUNDS_CHECKS)/release_2_1

check-clock-tree-g160r-negative: scripts/check_clock_tree.tcl $(G160R_CHECK_SDC)
	@mkdir -p $(G160R_OLD_CHECKS)
	$(call g160r_clock_tree,$(G160R_OLD_DEF),$(G160R_OLD_VIEWS),slow,$(G160R_SLOW_BOUNDS),$(G160R_OLD_CHECKS)/clock_tree_slow.log); \
	    $(call check_failed,$(G160R_OLD_CHECKS)/clock_tree_slow.log,FAIL clock_tree: skew [0-9.]* ns at slow is over the $(G160R_SKEW_LIMIT_NS) ns bound)
	$(call g160r_clock_tree,$(G160R_OLD_DEF),$(G160R_OLD_VIEWS),slow,CLOCK_SPREAD_LIMIT_NS=$(G160R_SPREAD_LIMIT_NS),$(G160R_OLD_CHECKS)/clock_spread_slow.log); \
	    $(call check_failed,$(G160R_OLD_CHECKS)/clock_spread_slow.log,FAIL clock_tree: register spread [0-9.]* ns at slow is over the $(G160R_SPREAD_LIMIT_NS) ns bound)
	$(call g160r_clock_tree,$(G160R_OLD_DEF),$(G160R_OLD_VIEWS),slow,CLOCK_SKEW_LIMIT_NS=$(G160R_SKEW_LIMIT_NS) \
	    CLOCK_RAM_LEAD_MIN_NS=$(G160R_RAM_LEAD_MIN_NS) CLOCK_RAM_LEADS=window,$(G160R_OLD_CHECKS)/clock_leads_slow.log); \
	    $(call check_failed,$(G160R_OLD_CHECKS)/clock_leads_slow.log,FAIL clock_tree: u_sums_0.u_ram/A_CLK leads its read registers by [0-9.]* ns at slow$(g160r_comma) over its ceiling)

# Two abutted instances on the models
check-abutment-g160r: scripts/check_abutment.tcl tests/cases/abutted_pair.v $(G160R_CHECK_SDC)
	@mkdir -p $(G160R_BOUNDS_CHECKS)
	@failed=0; for corner in slow fast; do \
	    $(call g160r_abutment,$(G160R_CHECK_VIEWS),$$corner,$(G160R_BOUNDS_CHECKS)/abutment_$$corner.log); \
	    $(call check_passed,$(G160R_BOUNDS_CHECKS)/abutment_$$corner.log,PASS abutment) || failed=1; \
	done; exit $$failed

# 2.1's models keep 0.326 ns of stream hold at the fast corner.
check-abutment-g160r-negative: scripts/check_abutment.tcl tests/cases/abutted_pair.v $(G160R_CHECK_SDC)
	@mkdir -p $(G160R_OLD_CHECKS)
	$(call g160r_abutment,$(G160R_OLD_VIEWS),fast,$(G160R_OLD_CHECKS)/abutment_fast.log); \
	    $(call check_failed,$(G160R_OLD_CHECKS)/abutment_fast.log,FAIL abutment: hold slack [0-9.]* ns at the fast corner on .*$(g160r_comma) below the $(G160R_NEIGHBOUR_SKEW_NS) ns of skew)

# Two abutted instances timed flat
check-abutment-flat-g160r: scripts/check_abutment_flat.tcl tests/cases/abutted_pair_flat.v $(G160R_CHECK_SDC)
	@mkdir -p $(G160R_BOUNDS_CHECKS)
	@failed=0; for corner in slow fast; do \
	    $(call g160r_abutment_flat,$(G160R_CHECK_VIEWS),$$corner,$(G160R_BOUNDS_CHECKS)/abutment_flat_$$corner.log); \
	    $(call check_passed,$(G160R_BOUNDS_CHECKS)/abutment_flat_$$corner.log,PASS abutment_flat) || failed=1; \
	done; exit $$failed

# 2.1's pair keeps 0.321 ns of stream hold flat at the fast corner.
check-abutment-flat-g160r-negative: scripts/check_abutment_flat.tcl tests/cases/abutted_pair_flat.v $(G160R_CHECK_SDC)
	@mkdir -p $(G160R_OLD_CHECKS)
	$(call g160r_abutment_flat,$(G160R_OLD_VIEWS),fast,$(G160R_OLD_CHECKS)/abutment_flat_fast.log); \
	    $(call check_failed,$(G160R_OLD_CHECKS)/abutment_flat_fast.log,FAIL abutment_flat: hold slack [0-9.]* ns at the fast corner on .*$(g160r_comma) below the $(G160R_NEIGHBOUR_SKEW_NS) ns of skew)

# Tree-stage figures of 2.0 and 2.1
# The tree report on their built trees, read and never written, gives the
# figures that 2.3's tree stage is compared with.
G160R_TREE_TRIAL ?= build/g160_respin/tree_trial

.PHONY: g160r-tree-trial

# $(call g160r_tree_report,GRADE_FOLDER,NAME)
g160r_tree_report = G160_DIR=$(1) TREE_REPORT_DB=$(1)/pd/5_cts.odb TREE_REPORT=$(G160R_TREE_TRIAL)/$(2).rpt \
    $(PNR) flow/g160_respin/tree_report.tcl > $(G160R_TREE_TRIAL)/$(2).log 2>&1 \
    || { tail -n 20 $(G160R_TREE_TRIAL)/$(2).log; exit 1; }

g160r-tree-trial: flow/g160_respin/tree_report.tcl
	@mkdir -p $(G160R_TREE_TRIAL)
	$(call g160r_tree_report,build/g160,release_2_0)
	$(call g160r_tree_report,build/g160_spares,release_2_1)
	@head -n 22 $(G160R_TREE_TRIAL)/release_2_0.rpt $(G160R_TREE_TRIAL)/release_2_1.rpt
