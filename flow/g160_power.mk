# Release 2.4: power recovery on the grade's base
#
# The sources are 2.3's copy with the patches of grade/g160_power/ on top (the
# new clock gates). The copy is synthesized at the grade's period and laid out
# with 2.1's floorplan and spare step, 2.3's tree and stream hold steps built
# around the gates, and a sizing recovery stage after routing. The build folder
# is build/g160_power.

G160P := build/g160_power
G160P_SRC := $(G160P)/src
G160P_PATCHES := $(G160R_PATCHES) $(sort $(wildcard grade/g160_power/*.patch))
G160P_PD := $(G160P)/pd
G160P_VIEWS := $(G160P)/views

.PHONY: g160p-src g160p-synth

g160p-src: $(G160P)/design.json

# Patched copy, whose design description names the copy's files
$(G160P)/design.json: $(ECO_SOURCES) $(G160P_PATCHES)
	rm -rf $(G160P_SRC)
	mkdir -p $(G160P_SRC)
	cp -r --parents $(ECO_SOURCES) $(G160P_SRC)/
	for patch in $(G160P_PATCHES); do patch -p1 -s -d $(G160P_SRC) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('$(G160P_SRC)/design.json')); \
	    fix = lambda paths: ['$(G160P_SRC)/' + p for p in paths]; \
	    d['files'] = fix(d['files']); d['bench']['files'] = fix(d['bench']['files']); \
	    d['model'] = '$(G160P_SRC)/' + d['model']; json.dump(d, open('$@', 'w'), indent=2)"

G160P_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G160P)/design.json'))['files']))")

# Synthesis
# The frozen synthesis script at the grade's period
g160p-synth: $(G160P)/synth/nembus_aoa.v

G160P_SYNTH_VARS = SYNTH_DIR=$(G160P)/synth RTL_FILES="$(G160P_RTL)" SYNTH_CONSTRAINTS=constraints/g160/func.sdc

ifneq ($(SYNTH_DIR),$(G160P)/synth)
$(G160P)/synth.inputs: $(G160P)/design.json tools/synth.tcl constraints/g160/func.sdc FORCE
	@sha256sum $(G160P_RTL) tools/synth.tcl constraints/g160/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(G160P)/synth/nembus_aoa.v: $(G160P)/synth.inputs
	$(MAKE) --no-print-directory synth $(G160P_SYNTH_VARS)
endif


# $(call g160p_stage,SCRIPT,LOG)
define g160p_stage
	G160_DIR=$(G160P) $(PNR) $(1) > $(G160P_PD)/$(2).log 2>&1 || { tail -n 30 $(G160P_PD)/$(2).log; exit 1; }
endef

G160P_SETTINGS := $(G160_SETTINGS) flow/g160_respin/settings.tcl flow/g160_power/settings.tcl flow/g160_power/power.tcl

.PHONY: g160p-floorplan g160p-place g160p-cts g160p-route g160p-resize g160p-final g160p-gds
g160p-floorplan: $(G160P_PD)/3_pdn.odb
g160p-place: $(G160P_PD)/4_place.odb
g160p-cts: $(G160P_PD)/5_cts.odb
g160p-route: $(G160P_PD)/6_2_route.odb
g160p-resize: $(G160P_PD)/6_3_resize.odb
g160p-final: $(G160P_PD)/final.odb
g160p-gds: $(G160P_PD)/final.gds

# Floorplan, scan and grid: the grade's stages
$(G160P_PD)/floorplan.inputs: $(G160P)/synth/nembus_aoa.v $(G160_SETTINGS) flow/floorplan.tcl flow/g160/floorplan.tcl FORCE
	$(inputs)
$(G160P_PD)/1_floorplan.odb: $(G160P_PD)/floorplan.inputs
	$(call g160p_stage,flow/g160/floorplan.tcl,floorplan)

$(G160P_PD)/scan.inputs: $(G160P_PD)/1_floorplan.odb $(G160_SETTINGS) flow/scan.tcl flow/g160/scan.tcl FORCE
	$(inputs)
$(G160P_PD)/2_scan.odb: $(G160P_PD)/scan.inputs
	$(call g160p_stage,flow/g160/scan.tcl,scan)

$(G160P_PD)/pdn.inputs: $(G160P_PD)/2_scan.odb $(G160_SETTINGS) flow/pdn.tcl flow/g160/pdn.tcl FORCE
	$(inputs)
$(G160P_PD)/3_pdn.odb: $(G160P_PD)/pdn.inputs
	$(call g160p_stage,flow/g160/pdn.tcl,pdn)

# Placement with 2.1's spare step
$(G160P_PD)/place.inputs: $(G160P_PD)/3_pdn.odb $(G160S_SETTINGS) flow/place.tcl flow/g160/place.tcl \
    flow/g160_spares/place.tcl flow/g160_spares/spares.tcl flow/port_registers.tcl flow/scan_stitch.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160P_PD)/4_place.odb: $(G160P_PD)/place.inputs
	$(call g160p_stage,flow/g160_spares/place.tcl,place)
$(G160P_PD)/spares.csv $(G160P_PD)/spare_units.csv $(G160P_PD)/4_2_scan.def: $(G160P_PD)/4_place.odb ;

# Clock tree: 2.4's own step, with the gated branches and 2.3's RAM branches
$(G160P_PD)/cts.inputs: $(G160P_PD)/4_place.odb $(G160P_SETTINGS) flow/cts.tcl flow/g160_power/cts.tcl \
    flow/g160_power/ram_branch.tcl flow/g160_power/gate_feed.tcl flow/g160_respin/stream_hold.tcl \
    flow/g160_respin/tree_report.tcl flow/g160/ram_clock.tcl flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160P_PD)/5_cts.odb: $(G160P_PD)/cts.inputs
	$(call g160p_stage,flow/g160_power/cts.tcl,cts)

# Routing with the spare pins' sites held and the stream target
$(G160P_PD)/route.inputs: $(G160P_PD)/5_cts.odb $(G160P_SETTINGS) flow/route.tcl flow/g160_power/route.tcl \
    flow/g160_power/ram_branch.tcl flow/g160_respin/stream_hold.tcl flow/g160_respin/spare_access.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160P_PD)/6_2_route.odb: $(G160P_PD)/route.inputs
	$(call g160p_stage,flow/g160_power/route.tcl,route)

# Sizing recovery on the routed block
$(G160P_PD)/resize.inputs: $(G160P_PD)/6_2_route.odb $(G160P_SETTINGS) flow/g160_power/resize.tcl \
    flow/g160_respin/stream_hold.tcl flow/g160_respin/spare_access.tcl flow/timing_reports.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160P_PD)/6_3_resize.odb: $(G160P_PD)/resize.inputs
	$(call g160p_stage,flow/g160_power/resize.tcl,resize)

$(G160P_PD)/final.inputs: $(G160P_PD)/6_3_resize.odb $(G160P_SETTINGS) flow/final.tcl flow/g160_power/final.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160P_PD)/final.odb: $(G160P_PD)/final.inputs
	$(call g160p_stage,flow/g160_power/final.tcl,final)
$(G160P_PD)/final.def $(G160P_PD)/final.v $(G160P_PD)/final.spef: $(G160P_PD)/final.odb ;

$(G160P_PD)/gds.inputs: $(G160P_PD)/final.def flow/gds.py FORCE
	$(inputs)
$(G160P_PD)/final.gds: $(G160P_PD)/gds.inputs
	$(call stream_gds,$(G160P_PD))


# Views and own checks of release 2.4
# The grade's rules, pointed at the 2.4 database, with their own folders, and
# 2.3's bounds
G160P_VIEW_VARS := VIEWS=$(G160P_VIEWS) VIEWS_DB=$(G160P_PD) VIEW_CHECKS=$(G160P)/checks/views CHECKS=$(G160P)/checks \
    LEF_ANTENNA_CHECKS=$(G160P)/checks/lef_antenna SDC_DIR=constraints/g160 ABUT_SKEW_NS=0.36

G160P_CHECK_INPUTS := XCHECK_NETLIST=$(G160P_PD)/final.v SCAN_NETLIST=$(G160P_PD)/final.v CLOCK_DEF=$(G160P_PD)/final.def \
    CLOCK_SPEF_SLOW=$(G160P_VIEWS)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(G160P_VIEWS)/nembus_aoa_fast.spef \
    PINS_DEF=$(G160P_PD)/final.def PINS_LEF=$(G160P_VIEWS)/nembus_aoa.lef UTILISATION_DEF=$(G160P_PD)/4_2_scan.def \
    FLOORPLAN_PD=$(G160P_PD)

.PHONY: views-g160p checks-g160p equivalence-g160p picture-g160p g160p-ram-clock g160p-spare-report

views-g160p: $(G160P_PD)/final.gds
	$(MAKE) --no-print-directory views $(G160P_VIEW_VARS)

# The scan-enable check's bad input is the at-edge switch at the fast corner,
# as for 2.3.
checks-g160p: views-g160p $(G160P)/design.json
	@for step in $(G160R_GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160P_VIEW_VARS) $(G160P_CHECK_INPUTS) CHECK_RTL="$(G160P_RTL)" \
	        || { echo "signoff: own check $$step on 2.4 failed"; exit 1; }; \
	done

# The 2.4 hand-off netlist against the 2.4 RTL, with the spares taken out
equivalence-g160p: views-g160p scripts/strip_spares.py
	@mkdir -p $(G160P)/equivalence_netlist
	$(G160S_STRIP) $(G160P_VIEWS)/nembus_aoa.v --out $(G160P)/equivalence_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160P)/equivalence_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160P)/equivalence $(G160P_SYNTH_VARS)

# Picture of the routed layout of release 2.4
picture-g160p: doc/layout_g160_power.png

$(G160P_PD)/picture_routed.inputs: $(G160P_PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout_g160_power.png: $(G160P_PD)/picture_routed.inputs
	PICTURE_DEF=$(G160P_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(G160P_PD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(G160P_PD)/picture_routed.log; exit 1; }

# Arrival at every RAM clock pin against its read registers, routed
g160p-ram-clock: $(G160P_PD)/reports/route_ram_clock.rpt

$(G160P_PD)/reports/route_ram_clock.rpt: $(G160P_PD)/final.odb $(G160P_VIEWS)/nembus_aoa_slow.spef $(G160_SETTINGS) \
    flow/g160/ram_clock.tcl flow/g160/ram_clock_report.tcl
	G160_DIR=$(G160P) RAM_CLOCK_SPEF=$(G160P_VIEWS)/nembus_aoa_slow.spef \
	    $(PNR) flow/g160/ram_clock_report.tcl > $(G160P_PD)/ram_clock_report.log 2>&1 \
	    || { tail -n 20 $(G160P_PD)/ram_clock_report.log; exit 1; }

g160p-spare-report:
	$(MAKE) --no-print-directory spare-report SPARE_PD=$(G160P_PD) SPARE_REPORTS=$(G160P)/reports \
	    SPARE_ACCESS_OPTIONS="--tech-lef $(SPARE_TECH_LEF)"

# Every own check of release 2.4, before its sign-off
# 2.3's checks on the 2.4 layout and views, with 2.3's bounds: its LEF against
# 2.3's, its hand-off netlist against its routed database (2.3's views must
# fail), whole-path setup, lockstep with 1.1's records, the spares and their
# pin sites, the reset check's 2.3 mode, the tree's skew, spread and RAM leads
# and the stream hold of two instances (2.1's layout must fail those), and the
# seed sweep, the gates' assertions and the two-port monitor on the 2.4 RTL
# and netlist.
G160P_OWN_VARS := G160_CHECK_DIR=$(G160P)/checks LEF_BEFORE=$(G160R_VIEWS)/nembus_aoa.lef \
    LEF_AFTER=$(G160P_VIEWS)/nembus_aoa.lef NETLIST_VIEW=$(G160P_VIEWS)/nembus_aoa.v NETLIST_DB=$(G160P_PD)/final.v \
    NETLIST_CHECKS=$(G160P)/checks/netlist_match VIEW_SETUP_NETLIST=$(G160P_VIEWS)/nembus_aoa.v \
    VIEW_SETUP_SPEF=$(G160P_VIEWS)/nembus_aoa_slow.spef VIEW_SETUP_CHECKS=$(G160P)/checks/view_setup \
    SPARES_DIR=$(G160P) G160R_CLOCK_DEF=$(G160P_PD)/final.def G160R_CHECK_VIEWS=$(G160P_VIEWS) \
    G160R_BOUNDS_CHECKS=$(G160P)/checks/bounds LEAD_G160R_VIEWS=$(G160P_VIEWS) \
    LEAD_G160R_DIR=$(G160P)/checks/reset_lead SPARE_ACCESS_CHECKS=$(G160P)/checks/spare_access \
    G160R_SPARE_PD=$(G160P_PD)

G160P_OWN_CHECKS := check-lef-compare-g160 check-netlist-match check-netlist-match-g160p-negative check-view-setup \
    check-lockstep-rtl-g160p check-lockstep-netlist-g160p check-lockstep-g160p-negative check-spares \
    check-spares-negative check-spare-access-g160r check-spare-access-negative check-reset-lead-g160r \
    check-reset-lead-g160r-negative check-clock-tree-g160r check-clock-tree-g160r-negative \
    check-abutment-g160r check-abutment-g160r-negative check-abutment-flat-g160r check-abutment-flat-g160r-negative \
    g160p-seeds check-gate-assertions-g160p-negative check-two-port-monitor-g160p \
    check-two-port-monitor-g160p-negative lint-g160p lint-g160p-negative

.PHONY: signoff-checks-g160p check-netlist-match-g160p-negative
signoff-checks-g160p: checks-g160p equivalence-g160p g160p-ram-clock
	@for step in $(G160P_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160P_OWN_VARS) \
	        || { echo "signoff: own check $$step on 2.4 failed"; exit 1; }; \
	done

# Release 2.3's hand-off netlist must not match the 2.4 routed database.
check-netlist-match-g160p-negative: scripts/compare_netlists.py
	@mkdir -p $(G160P)/checks/netlist_match
	$(NETLIST_COMPARE) $(G160R_VIEWS)/nembus_aoa.v $(G160P_PD)/final.v > $(G160P)/checks/netlist_match/release_2_3.log 2>&1; \
	    $(call check_failed,$(G160P)/checks/netlist_match/release_2_3.log,FAIL netlist_match: [0-9]* differences .* between)

# Continuous integration of release 2.4
# Its lock, design and bench checks, the flow through placement with the
# spare step, the floorplan and early checks on it, and the placed netlist
# proved equal to the 2.4 RTL.
.PHONY: check-floorplan-g160p ci-equivalence-g160p early-g160p

check-floorplan-g160p: $(G160P_PD)/4_place.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_PD=$(G160P_PD)

early-g160p: $(G160P_PD)/4_place.odb
	signoff run signoff/nembus_aoa_g160_power.toml --early $(G160P_PD)/4_place.def

ci-equivalence-g160p: $(G160P_PD)/4_place.odb scripts/strip_spares.py
	@mkdir -p $(G160P)/equivalence_place_netlist
	$(G160S_STRIP) $(G160P_PD)/4_place.v --out $(G160P)/equivalence_place_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160P)/equivalence_place_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160P)/equivalence_place $(G160P_SYNTH_VARS)
