# Release 2.1: release 2.0 laid out again with spare cells
#
# The netlist, constraints and every stage script are release 2.0's, run with
# the build folder build/g160_spares. Only placement differs: its own script
# runs 2.0's with the spare step after global placement
# (flow/g160_spares/settings.tcl says which settings a stage reads).

G160S := build/g160_spares
G160S_PD := $(G160S)/pd
G160S_VIEWS := $(G160S)/views

.PHONY: g160s-synth g160s-floorplan g160s-place g160s-cts g160s-route g160s-final g160s-gds

# Synthesis
# 2.1 has the grade's netlist, copied into its own folder, where 2.0's settings
# look for it.
g160s-synth: $(G160S)/synth/nembus_aoa.v

$(G160S)/synth/nembus_aoa.v: $(G160)/synth/nembus_aoa.v
	@mkdir -p $(@D)
	cp $< $@

# $(call g160s_stage,SCRIPT,LOG)
define g160s_stage
	G160_DIR=$(G160S) $(PNR) $(1) > $(G160S_PD)/$(2).log 2>&1 || { tail -n 30 $(G160S_PD)/$(2).log; exit 1; }
endef

G160S_SETTINGS := $(G160_SETTINGS) flow/g160_spares/settings.tcl

g160s-floorplan: $(G160S_PD)/3_pdn.odb
g160s-place: $(G160S_PD)/4_place.odb
g160s-cts: $(G160S_PD)/5_cts.odb
g160s-route: $(G160S_PD)/6_2_route.odb
g160s-final: $(G160S_PD)/final.odb
g160s-gds: $(G160S_PD)/final.gds

$(G160S_PD)/floorplan.inputs: $(G160S)/synth/nembus_aoa.v $(G160_SETTINGS) flow/floorplan.tcl flow/g160/floorplan.tcl FORCE
	$(inputs)
$(G160S_PD)/1_floorplan.odb: $(G160S_PD)/floorplan.inputs
	$(call g160s_stage,flow/g160/floorplan.tcl,floorplan)

$(G160S_PD)/scan.inputs: $(G160S_PD)/1_floorplan.odb $(G160_SETTINGS) flow/scan.tcl flow/g160/scan.tcl FORCE
	$(inputs)
$(G160S_PD)/2_scan.odb: $(G160S_PD)/scan.inputs
	$(call g160s_stage,flow/g160/scan.tcl,scan)

$(G160S_PD)/pdn.inputs: $(G160S_PD)/2_scan.odb $(G160_SETTINGS) flow/pdn.tcl flow/g160/pdn.tcl FORCE
	$(inputs)
$(G160S_PD)/3_pdn.odb: $(G160S_PD)/pdn.inputs
	$(call g160s_stage,flow/g160/pdn.tcl,pdn)

# Placement with the spare step
$(G160S_PD)/place.inputs: $(G160S_PD)/3_pdn.odb $(G160S_SETTINGS) flow/place.tcl flow/g160/place.tcl \
    flow/g160_spares/place.tcl flow/g160_spares/spares.tcl flow/port_registers.tcl flow/scan_stitch.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160S_PD)/4_place.odb: $(G160S_PD)/place.inputs
	$(call g160s_stage,flow/g160_spares/place.tcl,place)
$(G160S_PD)/spares.csv $(G160S_PD)/spare_units.csv $(G160S_PD)/4_2_scan.def: $(G160S_PD)/4_place.odb ;

$(G160S_PD)/cts.inputs: $(G160S_PD)/4_place.odb $(G160_SETTINGS) flow/cts.tcl flow/g160/cts.tcl flow/g160/ram_clock.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160S_PD)/5_cts.odb: $(G160S_PD)/cts.inputs
	$(call g160s_stage,flow/g160/cts.tcl,cts)

$(G160S_PD)/route.inputs: $(G160S_PD)/5_cts.odb $(G160_SETTINGS) flow/route.tcl flow/g160/route.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160S_PD)/6_2_route.odb: $(G160S_PD)/route.inputs
	$(call g160s_stage,flow/g160/route.tcl,route)

$(G160S_PD)/final.inputs: $(G160S_PD)/6_2_route.odb $(G160_SETTINGS) flow/final.tcl flow/g160/final.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160S_PD)/final.odb: $(G160S_PD)/final.inputs
	$(call g160s_stage,flow/g160/final.tcl,final)
$(G160S_PD)/final.def $(G160S_PD)/final.v $(G160S_PD)/final.spef: $(G160S_PD)/final.odb ;

$(G160S_PD)/gds.inputs: $(G160S_PD)/final.def flow/gds.py FORCE
	$(inputs)
$(G160S_PD)/final.gds: $(G160S_PD)/gds.inputs
	$(call stream_gds,$(G160S_PD))

# Views and own checks of release 2.1
# The grade's rules, pointed at the 2.1 database, with their own folders.
G160S_VIEW_VARS := VIEWS=$(G160S_VIEWS) VIEWS_DB=$(G160S_PD) VIEW_CHECKS=$(G160S)/checks/views CHECKS=$(G160S)/checks \
    LEF_ANTENNA_CHECKS=$(G160S)/checks/lef_antenna SDC_DIR=constraints/g160 ABUT_SKEW_NS=0.30

G160S_CHECK_INPUTS := XCHECK_NETLIST=$(G160S_PD)/final.v SCAN_NETLIST=$(G160S_PD)/final.v CLOCK_DEF=$(G160S_PD)/final.def \
    CLOCK_SPEF_SLOW=$(G160S_VIEWS)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(G160S_VIEWS)/nembus_aoa_fast.spef \
    PINS_DEF=$(G160S_PD)/final.def PINS_LEF=$(G160S_VIEWS)/nembus_aoa.lef UTILISATION_DEF=$(G160S_PD)/4_2_scan.def \
    FLOORPLAN_PD=$(G160S_PD)

.PHONY: views-g160s checks-g160s equivalence-g160s picture-g160s

views-g160s: $(G160S_PD)/final.gds
	$(MAKE) --no-print-directory views $(G160S_VIEW_VARS)

# The 2.1 hand-off netlist against the grade's RTL
# The spares have no partner in the RTL, and the proof's glitch rule stops at a
# register without one. They are taken out of a copy of the netlist, which must
# hold all 576, and the spare check holds them instead: their inputs tied, their
# outputs open and the flops' outputs only on the scan chains, which the proof
# holds off with scan_en low.
G160S_SPARE_COUNT := 576
G160S_STRIP = python3 scripts/strip_spares.py --expect $(G160S_SPARE_COUNT)

equivalence-g160s: views-g160s scripts/strip_spares.py
	@mkdir -p $(G160S)/equivalence_netlist
	$(G160S_STRIP) $(G160S_VIEWS)/nembus_aoa.v --out $(G160S)/equivalence_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160S)/equivalence_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160S)/equivalence $(G160_SYNTH_VARS)

checks-g160s: views-g160s
	@for step in $(G160_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160S_VIEW_VARS) $(G160S_CHECK_INPUTS) CHECK_RTL="$(G160_RTL)" \
	        || { echo "signoff: own check $$step on 2.1 failed"; exit 1; }; \
	done

# Picture of the routed layout of release 2.1
picture-g160s: doc/layout_g160_spares.png

$(G160S_PD)/picture_routed.inputs: $(G160S_PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout_g160_spares.png: $(G160S_PD)/picture_routed.inputs
	PICTURE_DEF=$(G160S_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(G160S_PD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(G160S_PD)/picture_routed.log; exit 1; }

# Picture of the spare groups on the placed cells
picture-g160s: doc/spares_g160s.png

$(G160S_PD)/picture_spares.inputs: $(G160S_PD)/final.def flow/settings.tcl flow/g160_spares/picture_spares.tcl FORCE
	$(inputs)
doc/spares_g160s.png: $(G160S_PD)/picture_spares.inputs
	PICTURE_DEF=$(G160S_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/g160_spares/picture_spares.tcl > $(G160S_PD)/picture_spares.log 2>&1 \
	    || { tail -n 20 $(G160S_PD)/picture_spares.log; exit 1; }

# Arrival at every RAM clock pin against its read registers, routed
.PHONY: g160s-ram-clock
g160s-ram-clock: $(G160S_PD)/reports/route_ram_clock.rpt

$(G160S_PD)/reports/route_ram_clock.rpt: $(G160S_PD)/final.odb $(G160S_VIEWS)/nembus_aoa_slow.spef $(G160_SETTINGS) \
    flow/g160/ram_clock.tcl flow/g160/ram_clock_report.tcl
	G160_DIR=$(G160S) RAM_CLOCK_SPEF=$(G160S_VIEWS)/nembus_aoa_slow.spef \
	    $(PNR) flow/g160/ram_clock_report.tcl > $(G160S_PD)/ram_clock_report.log 2>&1 \
	    || { tail -n 20 $(G160S_PD)/ram_clock_report.log; exit 1; }

# Every own check of release 2.1, before its sign-off
# Besides the grade's checks on the 2.1 views, its LEF is compared with 2.0's,
# its hand-off netlist with the 2.1 routed database's (and 2.0's views must
# fail that), its views are timed over every path at 6.25 ns, its hand-off
# netlist runs in lockstep with release 1.1's RTL, and the spare check reads
# the routed DEF, the hand-off netlist and the GDS.
G160S_OWN_VARS := G160_CHECK_DIR=$(G160S)/checks LEF_BEFORE=$(G160_VIEWS)/nembus_aoa.lef \
    LEF_AFTER=$(G160S_VIEWS)/nembus_aoa.lef NETLIST_VIEW=$(G160S_VIEWS)/nembus_aoa.v NETLIST_DB=$(G160S_PD)/final.v \
    NETLIST_CHECKS=$(G160S)/checks/netlist_match VIEW_SETUP_NETLIST=$(G160S_VIEWS)/nembus_aoa.v \
    VIEW_SETUP_SPEF=$(G160S_VIEWS)/nembus_aoa_slow.spef VIEW_SETUP_CHECKS=$(G160S)/checks/view_setup \
    LOCKSTEP_NETLIST=$(G160S_VIEWS)/nembus_aoa.v LOCKSTEP_DIR=$(G160S)/checks/lockstep

G160S_OWN_CHECKS := check-lef-compare-g160 check-netlist-match check-netlist-match-g160s-negative check-view-setup \
    check-lockstep-netlist check-spares check-spares-negative

.PHONY: signoff-checks-g160s check-netlist-match-g160s-negative
signoff-checks-g160s: checks-g160s equivalence-g160s g160s-ram-clock
	@for step in $(G160S_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160S_OWN_VARS) \
	        || { echo "signoff: own check $$step on 2.1 failed"; exit 1; }; \
	done

# Release 2.0's hand-off netlist must not match the 2.1 routed database.
check-netlist-match-g160s-negative: scripts/compare_netlists.py
	@mkdir -p $(G160S)/checks/netlist_match
	$(NETLIST_COMPARE) $(G160_VIEWS)/nembus_aoa.v $(G160S_PD)/final.v > $(G160S)/checks/netlist_match/release_2_0.log 2>&1; \
	    $(call check_failed,$(G160S)/checks/netlist_match/release_2_0.log,FAIL netlist_match: [0-9]* differences .* between)

# Continuous integration of release 2.1
# The grade's flow through placement with the spare step, the floorplan check
# on it and the placed netlist proved equal to the grade's RTL.
.PHONY: check-floorplan-g160s ci-equivalence-g160s early-g160s

check-floorplan-g160s: $(G160S_PD)/4_place.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_PD=$(G160S_PD)

early-g160s: $(G160S_PD)/4_place.odb
	signoff run signoff/nembus_aoa_g160_spares.toml --early $(G160S_PD)/4_place.def

ci-equivalence-g160s: $(G160S_PD)/4_place.odb scripts/strip_spares.py
	@mkdir -p $(G160S)/equivalence_place_netlist
	$(G160S_STRIP) $(G160S_PD)/4_place.v --out $(G160S)/equivalence_place_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160S)/equivalence_place_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160S)/equivalence_place $(G160_SYNTH_VARS)

# The spare check in CI, on the routed 2.1 database's netlist and GDS. CI does
# not route release 2.0, so release 1.0's placed DEF and netlist stand for the
# layout without spares, and the GDS without spares is left to make signoff.
G160S_CI_SPARES := SPARES_NETLIST=$(G160S_PD)/final.v SPARES_GDS=$(G160S_PD)/final.gds \
    SPARES_RELEASE_DEF=$(PD)/4_place.def SPARES_RELEASE_NETLIST=$(PD)/4_place.v SPARES_RELEASE_GDS=

.PHONY: ci-spares
ci-spares: $(G160S_PD)/final.gds $(PD)/4_place.odb
	$(MAKE) --no-print-directory check-spares $(G160S_CI_SPARES)
	$(MAKE) --no-print-directory check-spares-negative $(G160S_CI_SPARES)

# The grade's timing classes on the 2.1 views
.PHONY: g160s-classes
g160s-classes: views-g160s flow/g160/classes.tcl constraints/g160/func.sdc
	@mkdir -p $(G160S)/classes
	CLASS_NETLIST=$(G160S_VIEWS)/nembus_aoa.v CLASS_SPEF=$(G160S_VIEWS)/nembus_aoa_slow.spef \
	    CLASS_SDC=constraints/g160/func.sdc CLASS_REPORT=$(G160S)/classes/classes.rpt \
	    timeout 900 sta -no_splash -threads 4 -exit flow/g160/classes.tcl > $(G160S)/classes/classes.log 2>&1 \
	    || { tail -n 20 $(G160S)/classes/classes.log; exit 1; }
	@cat $(G160S)/classes/classes.rpt

# The spare report on the routed 2.1 layout
.PHONY: g160s-spare-report
g160s-spare-report: $(G160S_PD)/final.def $(G160S_PD)/6_2_route.odb
	$(MAKE) --no-print-directory spare-report
