# Release 2.3: the grade's next base
#
# The sources are the grade's copy with the patches of grade/g160_respin/ on
# top (the read port's enable and address at reset). The copy is synthesized at
# the grade's period and laid out again with 2.1's floorplan and spare step, an
# own clock-tree step and a hold target on the stream inputs. The build folder
# is build/g160_respin.

G160R := build/g160_respin
G160R_SRC := $(G160R)/src
G160R_PATCHES := $(G160_PATCHES) $(sort $(wildcard grade/g160_respin/*.patch))
G160R_PD := $(G160R)/pd
G160R_VIEWS := $(G160R)/views

.PHONY: g160r-src g160r-synth

g160r-src: $(G160R)/design.json

# Patched copy, whose design description names the copy's files
$(G160R)/design.json: $(ECO_SOURCES) $(G160R_PATCHES)
	rm -rf $(G160R_SRC)
	mkdir -p $(G160R_SRC)
	cp -r --parents $(ECO_SOURCES) $(G160R_SRC)/
	for patch in $(G160R_PATCHES); do patch -p1 -s -d $(G160R_SRC) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('$(G160R_SRC)/design.json')); \
	    fix = lambda paths: ['$(G160R_SRC)/' + p for p in paths]; \
	    d['files'] = fix(d['files']); d['bench']['files'] = fix(d['bench']['files']); \
	    d['model'] = '$(G160R_SRC)/' + d['model']; json.dump(d, open('$@', 'w'), indent=2)"

G160R_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G160R)/design.json'))['files']))")

# Synthesis
# The frozen synthesis script at the grade's period
g160r-synth: $(G160R)/synth/nembus_aoa.v

G160R_SYNTH_VARS = SYNTH_DIR=$(G160R)/synth RTL_FILES="$(G160R_RTL)" SYNTH_CONSTRAINTS=constraints/g160/func.sdc

ifneq ($(SYNTH_DIR),$(G160R)/synth)
$(G160R)/synth.inputs: $(G160R)/design.json tools/synth.tcl constraints/g160/func.sdc FORCE
	@sha256sum $(G160R_RTL) tools/synth.tcl constraints/g160/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(G160R)/synth/nembus_aoa.v: $(G160R)/synth.inputs
	$(MAKE) --no-print-directory synth $(G160R_SYNTH_VARS)
endif

# $(call g160r_stage,SCRIPT,LOG)
define g160r_stage
	G160_DIR=$(G160R) $(PNR) $(1) > $(G160R_PD)/$(2).log 2>&1 || { tail -n 30 $(G160R_PD)/$(2).log; exit 1; }
endef

G160R_SETTINGS := $(G160_SETTINGS) flow/g160_respin/settings.tcl flow/g160_respin/respin.tcl

.PHONY: g160r-floorplan g160r-place g160r-cts g160r-route g160r-final g160r-gds
g160r-floorplan: $(G160R_PD)/3_pdn.odb
g160r-place: $(G160R_PD)/4_place.odb
g160r-cts: $(G160R_PD)/5_cts.odb
g160r-route: $(G160R_PD)/6_2_route.odb
g160r-final: $(G160R_PD)/final.odb
g160r-gds: $(G160R_PD)/final.gds

# Floorplan, scan and grid: the grade's stages
$(G160R_PD)/floorplan.inputs: $(G160R)/synth/nembus_aoa.v $(G160_SETTINGS) flow/floorplan.tcl flow/g160/floorplan.tcl FORCE
	$(inputs)
$(G160R_PD)/1_floorplan.odb: $(G160R_PD)/floorplan.inputs
	$(call g160r_stage,flow/g160/floorplan.tcl,floorplan)

$(G160R_PD)/scan.inputs: $(G160R_PD)/1_floorplan.odb $(G160_SETTINGS) flow/scan.tcl flow/g160/scan.tcl FORCE
	$(inputs)
$(G160R_PD)/2_scan.odb: $(G160R_PD)/scan.inputs
	$(call g160r_stage,flow/g160/scan.tcl,scan)

$(G160R_PD)/pdn.inputs: $(G160R_PD)/2_scan.odb $(G160_SETTINGS) flow/pdn.tcl flow/g160/pdn.tcl FORCE
	$(inputs)
$(G160R_PD)/3_pdn.odb: $(G160R_PD)/pdn.inputs
	$(call g160r_stage,flow/g160/pdn.tcl,pdn)

# Placement with 2.1's spare step
$(G160R_PD)/place.inputs: $(G160R_PD)/3_pdn.odb $(G160S_SETTINGS) flow/place.tcl flow/g160/place.tcl \
    flow/g160_spares/place.tcl flow/g160_spares/spares.tcl flow/port_registers.tcl flow/scan_stitch.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160R_PD)/4_place.odb: $(G160R_PD)/place.inputs
	$(call g160r_stage,flow/g160_spares/place.tcl,place)
$(G160R_PD)/spares.csv $(G160R_PD)/spare_units.csv $(G160R_PD)/4_2_scan.def: $(G160R_PD)/4_place.odb ;

# Clock tree: 2.3's own step
$(G160R_PD)/cts.inputs: $(G160R_PD)/4_place.odb $(G160R_SETTINGS) flow/cts.tcl flow/g160_respin/cts.tcl \
    flow/g160_respin/ram_branch.tcl flow/g160_respin/stream_hold.tcl flow/g160_respin/tree_report.tcl \
    flow/g160/ram_clock.tcl flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160R_PD)/5_cts.odb: $(G160R_PD)/cts.inputs
	$(call g160r_stage,flow/g160_respin/cts.tcl,cts)

# Routing with the spare pins' sites held and the stream target
$(G160R_PD)/route.inputs: $(G160R_PD)/5_cts.odb $(G160R_SETTINGS) flow/route.tcl flow/g160_respin/route.tcl \
    flow/g160_respin/stream_hold.tcl flow/g160_respin/spare_access.tcl flow/timing_reports.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160R_PD)/6_2_route.odb: $(G160R_PD)/route.inputs
	$(call g160r_stage,flow/g160_respin/route.tcl,route)

$(G160R_PD)/final.inputs: $(G160R_PD)/6_2_route.odb $(G160_SETTINGS) flow/final.tcl flow/g160/final.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160R_PD)/final.odb: $(G160R_PD)/final.inputs
	$(call g160r_stage,flow/g160/final.tcl,final)
$(G160R_PD)/final.def $(G160R_PD)/final.v $(G160R_PD)/final.spef: $(G160R_PD)/final.odb ;

$(G160R_PD)/gds.inputs: $(G160R_PD)/final.def flow/gds.py FORCE
	$(inputs)
$(G160R_PD)/final.gds: $(G160R_PD)/gds.inputs
	$(call stream_gds,$(G160R_PD))

# Views and own checks of release 2.3
# The grade's rules, pointed at the 2.3 database, with their own folders. The
# abutment checks hold 2.3's stream hold bound of 0.36 ns.
G160R_VIEW_VARS := VIEWS=$(G160R_VIEWS) VIEWS_DB=$(G160R_PD) VIEW_CHECKS=$(G160R)/checks/views CHECKS=$(G160R)/checks \
    LEF_ANTENNA_CHECKS=$(G160R)/checks/lef_antenna SDC_DIR=constraints/g160 ABUT_SKEW_NS=0.36

G160R_CHECK_INPUTS := XCHECK_NETLIST=$(G160R_PD)/final.v SCAN_NETLIST=$(G160R_PD)/final.v CLOCK_DEF=$(G160R_PD)/final.def \
    CLOCK_SPEF_SLOW=$(G160R_VIEWS)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(G160R_VIEWS)/nembus_aoa_fast.spef \
    PINS_DEF=$(G160R_PD)/final.def PINS_LEF=$(G160R_VIEWS)/nembus_aoa.lef UTILISATION_DEF=$(G160R_PD)/4_2_scan.def \
    FLOORPLAN_PD=$(G160R_PD)

.PHONY: views-g160r checks-g160r equivalence-g160r picture-g160r g160r-ram-clock

views-g160r: $(G160R_PD)/final.gds
	$(MAKE) --no-print-directory views $(G160R_VIEW_VARS)

# The 2.3 views take a switch of scan_en at the clk edge itself at the slow
# corner (their window opens just below 0 ns), so their bad input for the
# scan-enable check is that switch at the fast corner.
G160R_GRADE_CHECKS := $(patsubst check-scan-enable-negative,check-scan-enable-fast-negative,$(G160_CHECKS))

checks-g160r: views-g160r $(G160R)/design.json
	@for step in $(G160R_GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160R_VIEW_VARS) $(G160R_CHECK_INPUTS) CHECK_RTL="$(G160R_RTL)" \
	        || { echo "signoff: own check $$step on 2.3 failed"; exit 1; }; \
	done

# The 2.3 hand-off netlist against the 2.3 RTL, with the 576 spares taken out
# of a copy as for 2.1
equivalence-g160r: views-g160r scripts/strip_spares.py
	@mkdir -p $(G160R)/equivalence_netlist
	$(G160S_STRIP) $(G160R_VIEWS)/nembus_aoa.v --out $(G160R)/equivalence_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160R)/equivalence_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160R)/equivalence $(G160R_SYNTH_VARS)

# Picture of the routed layout of release 2.3
picture-g160r: doc/layout_g160_respin.png

$(G160R_PD)/picture_routed.inputs: $(G160R_PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout_g160_respin.png: $(G160R_PD)/picture_routed.inputs
	PICTURE_DEF=$(G160R_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(G160R_PD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(G160R_PD)/picture_routed.log; exit 1; }

# Arrival at every RAM clock pin against its read registers, routed
g160r-ram-clock: $(G160R_PD)/reports/route_ram_clock.rpt

$(G160R_PD)/reports/route_ram_clock.rpt: $(G160R_PD)/final.odb $(G160R_VIEWS)/nembus_aoa_slow.spef $(G160_SETTINGS) \
    flow/g160/ram_clock.tcl flow/g160/ram_clock_report.tcl
	G160_DIR=$(G160R) RAM_CLOCK_SPEF=$(G160R_VIEWS)/nembus_aoa_slow.spef \
	    $(PNR) flow/g160/ram_clock_report.tcl > $(G160R_PD)/ram_clock_report.log 2>&1 \
	    || { tail -n 20 $(G160R_PD)/ram_clock_report.log; exit 1; }

# Every own check of release 2.3, before its sign-off
# Besides the grade's checks on the 2.3 views, its LEF is compared with 2.1's
# as a new layout, its hand-off netlist with the 2.3 routed database's (2.2's
# views must fail that), its views are timed over every path at 6.25 ns, and
# its RTL and hand-off netlist run in lockstep with release 1.1's records. The
# spare check and the count of spare pins without a Via1 site read the routed
# layout, the reset check reads the read port of the delay line, the clock-tree
# check holds 2.3's skew, spread and RAM lead bounds (2.1's tree must fail
# them, as its stream hold must fail 2.3's abutment bound), and the seed sweep
# and the two-port monitor run on the 2.3 RTL and netlist.
G160R_OWN_VARS := G160_CHECK_DIR=$(G160R)/checks LEF_BEFORE=$(G160S_VIEWS)/nembus_aoa.lef \
    LEF_AFTER=$(G160R_VIEWS)/nembus_aoa.lef NETLIST_VIEW=$(G160R_VIEWS)/nembus_aoa.v NETLIST_DB=$(G160R_PD)/final.v \
    NETLIST_CHECKS=$(G160R)/checks/netlist_match VIEW_SETUP_NETLIST=$(G160R_VIEWS)/nembus_aoa.v \
    VIEW_SETUP_SPEF=$(G160R_VIEWS)/nembus_aoa_slow.spef VIEW_SETUP_CHECKS=$(G160R)/checks/view_setup \
    SPARES_DIR=$(G160R)

G160R_OWN_CHECKS := check-lef-compare-g160 check-netlist-match check-netlist-match-g160r-negative check-view-setup \
    check-lockstep-rtl-g160r check-lockstep-netlist-g160r check-lockstep-g160r-negative check-spares \
    check-spares-negative check-spare-access-g160r check-spare-access-negative check-reset-lead-g160r \
    check-reset-lead-g160r-negative check-clock-tree-g160r check-clock-tree-g160r-negative \
    check-abutment-g160r-negative check-abutment-flat-g160r-negative g160r-seeds g160r-seeds-negative \
    check-two-port-monitor-g160r check-two-port-monitor-g160r-negative

.PHONY: signoff-checks-g160r check-netlist-match-g160r-negative
signoff-checks-g160r: checks-g160r equivalence-g160r g160r-ram-clock
	@for step in $(G160R_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160R_OWN_VARS) \
	        || { echo "signoff: own check $$step on 2.3 failed"; exit 1; }; \
	done

# Release 2.2's hand-off netlist must not match the 2.3 routed database.
check-netlist-match-g160r-negative: scripts/compare_netlists.py
	@mkdir -p $(G160R)/checks/netlist_match
	$(NETLIST_COMPARE) $(G160E2_VIEWS)/nembus_aoa.v $(G160R_PD)/final.v > $(G160R)/checks/netlist_match/release_2_2.log 2>&1; \
	    $(call check_failed,$(G160R)/checks/netlist_match/release_2_2.log,FAIL netlist_match: [0-9]* differences .* between)

# Continuous integration of release 2.3
# Its lock, design and bench checks, the flow through placement with the
# spare step, the floorplan and early checks on it, and the placed netlist
# proved equal to the 2.3 RTL.
.PHONY: check-floorplan-g160r ci-equivalence-g160r early-g160r

check-floorplan-g160r: $(G160R_PD)/4_place.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_PD=$(G160R_PD)

early-g160r: $(G160R_PD)/4_place.odb
	signoff run signoff/nembus_aoa_g160_respin.toml --early $(G160R_PD)/4_place.def

ci-equivalence-g160r: $(G160R_PD)/4_place.odb scripts/strip_spares.py
	@mkdir -p $(G160R)/equivalence_place_netlist
	$(G160S_STRIP) $(G160R_PD)/4_place.v --out $(G160R)/equivalence_place_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160R)/equivalence_place_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160R)/equivalence_place $(G160R_SYNTH_VARS)
