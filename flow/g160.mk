# Release 2.0: the 160 MHz grade, a new layout of release 1.1's function
#
# The grade's sources are a copy of release 1.1's (the RTL with the patches of
# eco/eco1/) with the grade's own patches of grade/g160/ applied on top. Its
# stages run release 1.0's stage scripts with the grade's settings, or the
# grade's own script where a stage differs, and write to $(G160)/pd.

G160_SRC := $(G160)/src
G160_PATCHES ?= $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard grade/g160/*.patch))
G160_PD := $(G160)/pd

.PHONY: g160-src g160-synth g160-floorplan g160-place g160-cts g160-route g160-final g160-gds

g160-src: $(G160)/design.json

# Patched copy, whose design description names the copy's files
$(G160)/design.json: $(ECO_SOURCES) $(G160_PATCHES)
	rm -rf $(G160_SRC)
	mkdir -p $(G160_SRC)
	cp -r --parents $(ECO_SOURCES) $(G160_SRC)/
	for patch in $(G160_PATCHES); do patch -p1 -s -d $(G160_SRC) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('$(G160_SRC)/design.json')); \
	    fix = lambda paths: ['$(G160_SRC)/' + p for p in paths]; \
	    d['files'] = fix(d['files']); d['bench']['files'] = fix(d['bench']['files']); \
	    d['model'] = '$(G160_SRC)/' + d['model']; json.dump(d, open('$@', 'w'), indent=2)"

G160_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G160)/design.json'))['files']))")

# Synthesis
# The frozen synthesis script at the grade's period
g160-synth: $(G160)/synth/nembus_aoa.v

ifneq ($(SYNTH_DIR),$(G160)/synth)
$(G160)/synth.inputs: $(G160)/design.json tools/synth.tcl constraints/g160/func.sdc FORCE
	@sha256sum $(G160_RTL) tools/synth.tcl constraints/g160/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(G160)/synth/nembus_aoa.v: $(G160)/synth.inputs
	$(MAKE) --no-print-directory synth $(G160_SYNTH_VARS)
endif

# The synthesis recipe's own variables for the grade, for the calls that
# reuse its netlist
G160_SYNTH_VARS = SYNTH_DIR=$(G160)/synth RTL_FILES="$(G160_RTL)" SYNTH_CONSTRAINTS=constraints/g160/func.sdc

# $(call g160_stage,SCRIPT,LOG)
define g160_stage
	G160_DIR=$(G160) $(PNR) $(1) > $(G160_PD)/$(2).log 2>&1 || { tail -n 30 $(G160_PD)/$(2).log; exit 1; }
endef

G160_SETTINGS := flow/settings.tcl flow/g160/settings.tcl flow/g160/grade.tcl

g160-floorplan: $(G160_PD)/3_pdn.odb
g160-place: $(G160_PD)/4_place.odb
g160-cts: $(G160_PD)/5_cts.odb
g160-route: $(G160_PD)/6_2_route.odb
g160-final: $(G160_PD)/final.odb
g160-gds: $(G160_PD)/final.gds

$(G160_PD)/floorplan.inputs: $(G160)/synth/nembus_aoa.v $(G160_SETTINGS) flow/floorplan.tcl flow/g160/floorplan.tcl FORCE
	$(inputs)
$(G160_PD)/1_floorplan.odb: $(G160_PD)/floorplan.inputs
	$(call g160_stage,flow/g160/floorplan.tcl,floorplan)

$(G160_PD)/scan.inputs: $(G160_PD)/1_floorplan.odb $(G160_SETTINGS) flow/scan.tcl flow/g160/scan.tcl FORCE
	$(inputs)
$(G160_PD)/2_scan.odb: $(G160_PD)/scan.inputs
	$(call g160_stage,flow/g160/scan.tcl,scan)

$(G160_PD)/pdn.inputs: $(G160_PD)/2_scan.odb $(G160_SETTINGS) flow/pdn.tcl flow/g160/pdn.tcl FORCE
	$(inputs)
$(G160_PD)/3_pdn.odb: $(G160_PD)/pdn.inputs
	$(call g160_stage,flow/g160/pdn.tcl,pdn)

$(G160_PD)/place.inputs: $(G160_PD)/3_pdn.odb $(G160_SETTINGS) flow/place.tcl flow/g160/place.tcl \
    flow/port_registers.tcl flow/scan_stitch.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160_PD)/4_place.odb: $(G160_PD)/place.inputs
	$(call g160_stage,flow/g160/place.tcl,place)

$(G160_PD)/cts.inputs: $(G160_PD)/4_place.odb $(G160_SETTINGS) flow/cts.tcl flow/g160/cts.tcl flow/timing_reports.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160_PD)/5_cts.odb: $(G160_PD)/cts.inputs
	$(call g160_stage,flow/g160/cts.tcl,cts)

$(G160_PD)/route.inputs: $(G160_PD)/5_cts.odb $(G160_SETTINGS) flow/route.tcl flow/g160/route.tcl flow/timing_reports.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160_PD)/6_2_route.odb: $(G160_PD)/route.inputs
	$(call g160_stage,flow/g160/route.tcl,route)

$(G160_PD)/final.inputs: $(G160_PD)/6_2_route.odb $(G160_SETTINGS) flow/final.tcl flow/g160/final.tcl flow/timing_reports.tcl \
    constraints/g160/func.sdc FORCE
	$(inputs)
$(G160_PD)/final.odb: $(G160_PD)/final.inputs
	$(call g160_stage,flow/g160/final.tcl,final)
$(G160_PD)/final.def $(G160_PD)/final.v $(G160_PD)/final.spef: $(G160_PD)/final.odb ;

$(G160_PD)/gds.inputs: $(G160_PD)/final.def flow/gds.py FORCE
	$(inputs)
$(G160_PD)/final.gds: $(G160_PD)/gds.inputs
	$(call stream_gds,$(G160_PD))

# Starting point: release 1.1's routed block under the grade's constraints,
# its failing setup endpoints sorted by class
.PHONY: g160-baseline
g160-baseline: $(G160)/baseline/classes.rpt

$(G160)/baseline/classes.rpt: views-eco1 flow/g160/classes.tcl constraints/g160/func.sdc
	@mkdir -p $(@D)
	CLASS_NETLIST=$(ECO)/views/nembus_aoa.v CLASS_SPEF=$(ECO)/views/nembus_aoa_slow.spef \
	    CLASS_SDC=constraints/g160/func.sdc CLASS_REPORT=$@ \
	    timeout 900 sta -no_splash -threads 4 -exit flow/g160/classes.tcl > $(G160)/baseline/classes.log 2>&1 \
	    || { tail -n 20 $(G160)/baseline/classes.log; exit 1; }
	@cat $@

# The same classes on the grade's own views
.PHONY: g160-classes
g160-classes: views-g160 flow/g160/classes.tcl constraints/g160/func.sdc
	@mkdir -p $(G160)/classes
	CLASS_NETLIST=$(G160_VIEWS)/nembus_aoa.v CLASS_SPEF=$(G160_VIEWS)/nembus_aoa_slow.spef \
	    CLASS_SDC=constraints/g160/func.sdc CLASS_REPORT=$(G160)/classes/classes.rpt \
	    timeout 900 sta -no_splash -threads 4 -exit flow/g160/classes.tcl > $(G160)/classes/classes.log 2>&1 \
	    || { tail -n 20 $(G160)/classes/classes.log; exit 1; }
	@cat $(G160)/classes/classes.rpt

# Views and own checks of release 2.0
# The rules of release 1.0, pointed at the grade's database and constraints,
# with their own output folders.
G160_VIEWS := $(G160)/views
# Two 2.0 neighbours may differ by 0.30 ns at their clk pins (nembus-aoa
# integration notes), which their stream slacks must cover.
G160_VIEW_VARS := VIEWS=$(G160_VIEWS) VIEWS_DB=$(G160_PD) VIEW_CHECKS=$(G160)/checks/views CHECKS=$(G160)/checks \
    LEF_ANTENNA_CHECKS=$(G160)/checks/lef_antenna SDC_DIR=constraints/g160 ABUT_SKEW_NS=0.30

G160_CHECK_INPUTS := XCHECK_NETLIST=$(G160_PD)/final.v SCAN_NETLIST=$(G160_PD)/final.v CLOCK_DEF=$(G160_PD)/final.def \
    CLOCK_SPEF_SLOW=$(G160_VIEWS)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(G160_VIEWS)/nembus_aoa_fast.spef \
    PINS_DEF=$(G160_PD)/final.def PINS_LEF=$(G160_VIEWS)/nembus_aoa.lef UTILISATION_DEF=$(G160_PD)/4_2_scan.def \
    FLOORPLAN_PD=$(G160_PD)

G160_CHECKS := check-floorplan check-utilisation check-xcheck check-xcheck-netlist check-scan check-clock-tree \
    check-stream-pins check-views check-abutment check-abutment-flat check-lef-antenna check-handoff-sdc \
    check-scan-enable $(SIGNOFF_NEGATIVE_CHECKS)

.PHONY: views-g160 checks-g160 equivalence-g160 picture-g160

views-g160: $(G160_PD)/final.gds
	$(MAKE) --no-print-directory views $(G160_VIEW_VARS)

# The 2.0 hand-off netlist against the grade's RTL
equivalence-g160: views-g160
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160_VIEWS)/nembus_aoa.v EQ_DIR=$(G160)/equivalence \
	    $(G160_SYNTH_VARS)

checks-g160: views-g160
	@for step in $(G160_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160_VIEW_VARS) $(G160_CHECK_INPUTS) CHECK_RTL="$(G160_RTL)" \
	        || { echo "signoff: own check $$step on 2.0 failed"; exit 1; }; \
	done

# Picture of the routed layout of release 2.0
picture-g160: doc/layout_g160.png

$(G160_PD)/picture_routed.inputs: $(G160_PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout_g160.png: $(G160_PD)/picture_routed.inputs
	PICTURE_DEF=$(G160_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(G160_PD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(G160_PD)/picture_routed.log; exit 1; }

# Every own check of release 2.0, before its sign-off
# Besides the checks of the earlier releases, the grade's LEF is compared with
# 1.1's, its hand-off netlist with the routed database's, its views are timed
# over every path at 6.25 ns, and its RTL and hand-off netlist run in lockstep
# with release 1.1's RTL. Each of these also runs on its bad inputs.
G160_OWN_CHECKS := check-lef-compare-g160 check-lef-compare-g160-negative check-netlist-match \
    check-netlist-match-negative check-view-setup check-view-setup-negative check-lockstep-rtl \
    check-lockstep-netlist check-lockstep-negative

.PHONY: signoff-checks-g160
signoff-checks-g160: checks-g160 equivalence-g160
	@for step in $(G160_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || { echo "signoff: own check $$step on 2.0 failed"; exit 1; }; \
	done

# Continuous integration of the grade
# Its lock, design and bench checks on the grade's copy, its flow through
# placement with the floorplan check and the early constraint check, and the
# placed netlist proved equal to the grade's RTL.
.PHONY: ci-g160 early-g160 check-floorplan-g160 ci-equivalence-g160

ci-g160: $(G160)/design.json
	signoff run signoff/nembus_aoa_g160.toml --only lock,design,bench --out build/signoff/ci_g160 -j 4

early-g160: $(G160_PD)/4_place.odb
	signoff run signoff/nembus_aoa_g160.toml --early $(G160_PD)/4_place.def

check-floorplan-g160: $(G160_PD)/4_place.odb
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_PD=$(G160_PD)

ci-equivalence-g160: $(G160_PD)/4_place.odb
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160_PD)/4_place.v EQ_DIR=$(G160)/equivalence_place \
	    $(G160_SYNTH_VARS)

# Arrival at every RAM clock pin against its read registers, routed
.PHONY: g160-ram-clock
g160-ram-clock: $(G160_PD)/reports/route_ram_clock.rpt

$(G160_PD)/reports/route_ram_clock.rpt: $(G160_PD)/final.odb $(G160_VIEWS)/nembus_aoa_slow.spef $(G160_SETTINGS) \
    flow/g160/ram_clock.tcl flow/g160/ram_clock_report.tcl
	G160_DIR=$(G160) RAM_CLOCK_SPEF=$(G160_VIEWS)/nembus_aoa_slow.spef \
	    $(PNR) flow/g160/ram_clock_report.tcl > $(G160_PD)/ram_clock_report.log 2>&1 \
	    || { tail -n 20 $(G160_PD)/ram_clock_report.log; exit 1; }
