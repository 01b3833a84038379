# Release 2.2: the delay line's read port at reset, a metal-only change on the
# routed 2.1 database
#
# The sources are the grade's copy with the patches of eco/eco2/ on top. The
# copy is synthesized with the frozen synthesis script at the grade's period
# for the sign-off's equivalence reference. The layout is not made again: the
# ECO stage in flow/g160_eco2/ rewires spare cells of the 2.1 routed, filled
# database in the metal layers alone.

G160E2 := build/g160_eco2
G160E2_SRC := $(G160E2)/src
G160E2_PATCHES := $(G160_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
G160E2_PD := $(G160E2)/pd
G160E2_VIEWS := $(G160E2)/views

.PHONY: g160e2-src g160e2-synth

g160e2-src: $(G160E2)/design.json

# Patched copy, whose design description names the copy's files
$(G160E2)/design.json: $(ECO_SOURCES) $(G160E2_PATCHES)
	rm -rf $(G160E2_SRC)
	mkdir -p $(G160E2_SRC)
	cp -r --parents $(ECO_SOURCES) $(G160E2_SRC)/
	for patch in $(G160E2_PATCHES); do patch -p1 -s -d $(G160E2_SRC) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('$(G160E2_SRC)/design.json')); \
	    fix = lambda paths: ['$(G160E2_SRC)/' + p for p in paths]; \
	    d['files'] = fix(d['files']); d['bench']['files'] = fix(d['bench']['files']); \
	    d['model'] = '$(G160E2_SRC)/' + d['model']; json.dump(d, open('$@', 'w'), indent=2)"

G160E2_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G160E2)/design.json'))['files']))")

# Resynthesis of the 2.2 copy with the frozen script, the reference of the
# sign-off's equivalence check
g160e2-synth: $(G160E2)/synth/nembus_aoa.v

G160E2_SYNTH_VARS = SYNTH_DIR=$(G160E2)/synth RTL_FILES="$(G160E2_RTL)" SYNTH_CONSTRAINTS=constraints/g160/func.sdc

ifneq ($(SYNTH_DIR),$(G160E2)/synth)
$(G160E2)/synth.inputs: $(G160E2)/design.json tools/synth.tcl constraints/g160/func.sdc FORCE
	@sha256sum $(G160E2_RTL) tools/synth.tcl constraints/g160/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(G160E2)/synth/nembus_aoa.v: $(G160E2)/synth.inputs
	$(MAKE) --no-print-directory synth $(G160E2_SYNTH_VARS)
endif

# ECO stage
# A scratch session rewires the spares on the 2.1 routed DEF and routes the
# changed nets alone, the splice puts them into the 2.1 DEF, and the final
# stage makes the database, its netlist, parasitics and reports.
.PHONY: g160e2-eco g160e2-final g160e2-gds

g160e2-eco: $(G160E2_PD)/eco.def
g160e2-final: $(G160E2_PD)/final.odb
g160e2-gds: $(G160E2_PD)/final.gds

G160E2_SETTINGS := flow/settings.tcl flow/g160_spares/settings.tcl flow/g160_eco2/settings.tcl

$(G160E2_PD)/eco.inputs: $(G160S_PD)/final.def $(G160E2_SETTINGS) flow/g160_eco2/eco.tcl FORCE
	$(inputs)
$(G160E2_PD)/eco_routed.def: $(G160E2_PD)/eco.inputs
	$(PNR) flow/g160_eco2/eco.tcl > $(G160E2_PD)/eco.log 2>&1 || { tail -n 30 $(G160E2_PD)/eco.log; exit 1; }
	@grep '^eco2:' $(G160E2_PD)/eco.log
$(G160E2_PD)/eco_spares.csv $(G160E2_PD)/eco_nets.txt: $(G160E2_PD)/eco_routed.def ;

$(G160E2_PD)/eco.def: $(G160E2_PD)/eco_routed.def $(G160E2_PD)/eco_nets.txt flow/g160_eco2/splice.py
	python3 flow/g160_eco2/splice.py --start $(G160S_PD)/final.def --routed $(G160E2_PD)/eco_routed.def \
	    --nets $(G160E2_PD)/eco_nets.txt --out $@

$(G160E2_PD)/final.inputs: $(G160E2_PD)/eco.def $(G160E2_PD)/eco_spares.csv flow/settings.tcl flow/g160_eco2/settings.tcl \
    flow/g160_eco2/final.tcl flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160E2_PD)/final.odb: $(G160E2_PD)/final.inputs
	$(PNR) flow/g160_eco2/final.tcl > $(G160E2_PD)/final.log 2>&1 || { tail -n 30 $(G160E2_PD)/final.log; exit 1; }
	@grep '^eco2 final:' $(G160E2_PD)/final.log
$(G160E2_PD)/final.def $(G160E2_PD)/final.v $(G160E2_PD)/final.spef: $(G160E2_PD)/final.odb ;

$(G160E2_PD)/gds.inputs: $(G160E2_PD)/final.def flow/gds.py FORCE
	$(inputs)
$(G160E2_PD)/final.gds: $(G160E2_PD)/gds.inputs
	$(call stream_gds,$(G160E2_PD))

# Views and own checks of release 2.2
# The grade's rules, pointed at the 2.2 database, with their own folders. 2.2
# has no placement stage of its own, so the floorplan and utilisation checks
# read 2.1's global placement, which the ECO leaves as it is, with the 2.2
# routed DEF.
G160E2_VIEW_VARS := VIEWS=$(G160E2_VIEWS) VIEWS_DB=$(G160E2_PD) VIEW_CHECKS=$(G160E2)/checks/views CHECKS=$(G160E2)/checks \
    LEF_ANTENNA_CHECKS=$(G160E2)/checks/lef_antenna SDC_DIR=constraints/g160 ABUT_SKEW_NS=0.30

G160E2_CHECK_INPUTS := XCHECK_NETLIST=$(G160E2_PD)/final.v SCAN_NETLIST=$(G160E2_PD)/final.v CLOCK_DEF=$(G160E2_PD)/final.def \
    CLOCK_SPEF_SLOW=$(G160E2_VIEWS)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(G160E2_VIEWS)/nembus_aoa_fast.spef \
    PINS_DEF=$(G160E2_PD)/final.def PINS_LEF=$(G160E2_VIEWS)/nembus_aoa.lef UTILISATION_DEF=$(G160S_PD)/4_2_scan.def

G160E2_CHECKS := $(filter-out check-floorplan,$(G160_CHECKS))

.PHONY: views-g160e2 checks-g160e2 equivalence-g160e2 check-floorplan-g160e2

views-g160e2: $(G160E2_PD)/final.gds
	$(MAKE) --no-print-directory views $(G160E2_VIEW_VARS)

check-floorplan-g160e2: $(G160E2_PD)/final.odb $(G160S_PD)/4_2_scan.def
	CHECK_DEF=$(G160E2_PD)/final.def GLOBAL_DEF=$(G160S_PD)/4_2_scan.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(G160E2_PD)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)|failed' $(G160E2_PD)/check_floorplan.log; exit $$status

checks-g160e2: views-g160e2 check-floorplan-g160e2 $(G160E2)/design.json
	@for step in $(G160E2_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160E2_VIEW_VARS) $(G160E2_CHECK_INPUTS) CHECK_RTL="$(G160E2_RTL)" \
	        || { echo "signoff: own check $$step on 2.2 failed"; exit 1; }; \
	done

# The 2.2 hand-off netlist against the 2.2 RTL's synthesis
# The used spares carry the change and stay in the netlist; the others are
# taken out as for 2.1, so the copy must hold 576 less the used ones.
G160E2_STRIP = python3 scripts/strip_spares.py --keep $(G160E2_PD)/eco_spares.csv \
    --expect $$(( $(G160S_SPARE_COUNT) - $$(cut -d, -f1 $(G160E2_PD)/eco_spares.csv | grep '^spare_' | sort -u | wc -l) ))

equivalence-g160e2: views-g160e2 $(G160E2)/synth/nembus_aoa.v scripts/strip_spares.py
	@mkdir -p $(G160E2)/equivalence_netlist
	$(G160E2_STRIP) $(G160E2_VIEWS)/nembus_aoa.v --out $(G160E2)/equivalence_netlist/nembus_aoa.v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(G160E2)/equivalence_netlist/nembus_aoa.v \
	    EQ_DIR=$(G160E2)/equivalence $(G160E2_SYNTH_VARS)

# Pictures of the routed 2.2 layout, and of the ECO's spares and nets on its RAMs
.PHONY: picture-g160e2
picture-g160e2: doc/layout_g160_eco2.png doc/eco_g160_eco2.png

$(G160E2_PD)/picture_eco.inputs: $(G160E2_PD)/final.def $(G160E2_PD)/eco_nets.txt $(G160E2_PD)/eco_spares.csv \
    flow/settings.tcl flow/g160_eco2/picture.tcl FORCE
	$(inputs)
doc/eco_g160_eco2.png: $(G160E2_PD)/picture_eco.inputs
	PICTURE_DEF=$(G160E2_PD)/final.def PICTURE_NETS=$(G160E2_PD)/eco_nets.txt PICTURE_SPARES=$(G160E2_PD)/eco_spares.csv \
	    PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/g160_eco2/picture.tcl > $(G160E2_PD)/picture_eco.log 2>&1 \
	    || { tail -n 20 $(G160E2_PD)/picture_eco.log; exit 1; }

$(G160E2_PD)/picture_routed.inputs: $(G160E2_PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout_g160_eco2.png: $(G160E2_PD)/picture_routed.inputs
	PICTURE_DEF=$(G160E2_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(G160E2_PD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(G160E2_PD)/picture_routed.log; exit 1; }

# Arrival at every RAM clock pin against its read registers, routed
.PHONY: g160e2-ram-clock
g160e2-ram-clock: $(G160E2_PD)/reports/route_ram_clock.rpt

$(G160E2_PD)/reports/route_ram_clock.rpt: $(G160E2_PD)/final.odb $(G160E2_VIEWS)/nembus_aoa_slow.spef $(G160_SETTINGS) \
    flow/g160/ram_clock.tcl flow/g160/ram_clock_report.tcl
	G160_DIR=$(G160E2) RAM_CLOCK_SPEF=$(G160E2_VIEWS)/nembus_aoa_slow.spef \
	    $(PNR) flow/g160/ram_clock_report.tcl > $(G160E2_PD)/ram_clock_report.log 2>&1 \
	    || { tail -n 20 $(G160E2_PD)/ram_clock_report.log; exit 1; }

# Every own check of release 2.2, before its sign-off
# Besides the grade's checks on the 2.2 views, its LEF must equal 2.1's, its
# hand-off netlist must match the 2.2 routed database's (and 2.1's views must
# fail that), its views are timed over every path at 6.25 ns, its hand-off
# netlist runs in lockstep with release 1.1's records, and the change itself is
# checked: the spares against the ECO's record, the masks against 2.1's GDS,
# the reset's lead at the read port, the two-port monitor in netlist
# simulation and the bench's seeds on the 2.1 and 2.2 RTL.
G160E2_OWN_VARS := LEF_BEFORE=$(G160S_VIEWS)/nembus_aoa.lef LEF_AFTER=$(G160E2_VIEWS)/nembus_aoa.lef \
    LEF_COMPARE_CHECKS=$(G160E2)/checks/lef_compare NETLIST_VIEW=$(G160E2_VIEWS)/nembus_aoa.v \
    NETLIST_DB=$(G160E2_PD)/final.v NETLIST_CHECKS=$(G160E2)/checks/netlist_match \
    VIEW_SETUP_NETLIST=$(G160E2_VIEWS)/nembus_aoa.v VIEW_SETUP_SPEF=$(G160E2_VIEWS)/nembus_aoa_slow.spef \
    VIEW_SETUP_CHECKS=$(G160E2)/checks/view_setup LOCKSTEP_NETLIST=$(G160E2_VIEWS)/nembus_aoa.v \
    LOCKSTEP_DIR=$(G160E2)/checks/lockstep

G160E2_OWN_CHECKS := check-lef-compare check-netlist-match check-netlist-match-g160e2-negative check-view-setup \
    check-lockstep-netlist check-spares-g160e2 check-spares-g160e2-negative check-mask-list check-mask-list-negative \
    check-reset-lead check-reset-lead-negative check-two-port-monitor check-two-port-monitor-negative eco2-seeds \
    check-eco-timing check-eco-timing-negative check-clock-same check-clock-same-negative

.PHONY: signoff-checks-g160e2 check-netlist-match-g160e2-negative
signoff-checks-g160e2: checks-g160e2 equivalence-g160e2 g160e2-ram-clock
	@for step in $(G160E2_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(G160E2_OWN_VARS) \
	        || { echo "signoff: own check $$step on 2.2 failed"; exit 1; }; \
	done

# Release 2.1's hand-off netlist must not match the 2.2 routed database.
check-netlist-match-g160e2-negative: scripts/compare_netlists.py
	@mkdir -p $(G160E2)/checks/netlist_match
	$(NETLIST_COMPARE) $(G160S_VIEWS)/nembus_aoa.v $(G160E2_PD)/final.v > $(G160E2)/checks/netlist_match/release_2_1.log 2>&1; \
	    $(call check_failed,$(G160E2)/checks/netlist_match/release_2_1.log,FAIL netlist_match: [0-9]* differences .* between)

# Timing of what the ECO touched, one corner a run: setup and hold at the RAM
# pins on the used spares' nets, and recovery and removal at the reset pins on
# them. Release 2.1's views, which have none of those nets, must fail it.
ECO_TIMING_CHECKS := $(G160E2)/checks/eco_timing

# $(call eco_timing,NETLIST,SPEF_PREFIX,CORNER,NAME)
eco_timing = ECO_TIMING_NETLIST=$(1) ECO_TIMING_SPEF=$(2)_$(3).spef ECO_TIMING_SDC=constraints/g160/func.sdc \
    ECO_TIMING_CORNER=$(3) ECO_TIMING_RECORD=$(G160E2_PD)/eco_spares.csv ECO_TIMING_REPORT=$(ECO_TIMING_CHECKS)/$(4).rpt \
    timeout $(CHECK_TIMEOUT) sta -no_splash -threads 2 -exit scripts/eco_timing.tcl > $(ECO_TIMING_CHECKS)/$(4).log 2>&1

.PHONY: check-eco-timing check-eco-timing-negative
check-eco-timing: scripts/eco_timing.tcl
	@mkdir -p $(ECO_TIMING_CHECKS)
	$(call eco_timing,$(G160E2_VIEWS)/nembus_aoa.v,$(G160E2_VIEWS)/nembus_aoa,slow,slow); \
	    $(call check_passed,$(ECO_TIMING_CHECKS)/slow.log,PASS eco_timing); slow=$$?; \
	$(call eco_timing,$(G160E2_VIEWS)/nembus_aoa.v,$(G160E2_VIEWS)/nembus_aoa,fast,fast); \
	    $(call check_passed,$(ECO_TIMING_CHECKS)/fast.log,PASS eco_timing) && test $$slow -eq 0
	@grep -h '^PASS eco_timing' $(ECO_TIMING_CHECKS)/slow.log $(ECO_TIMING_CHECKS)/fast.log

check-eco-timing-negative: scripts/eco_timing.tcl
	@mkdir -p $(ECO_TIMING_CHECKS)
	$(call eco_timing,$(G160S_VIEWS)/nembus_aoa.v,$(G160S_VIEWS)/nembus_aoa,slow,release_2_1); \
	    $(call check_failed,$(ECO_TIMING_CHECKS)/release_2_1.log,FAIL eco_timing: no net eco2_b_men)

# Continuous integration of release 2.2
# Its lock, design and bench checks on its copy of the sources, with the
# groups run at the seeds that failed on 2.1, and the mask list of the ECO
# against the routed 2.1 layout, its bad copies made from a 150 um square of
# the 2.1 layout to keep CI short.
.PHONY: ci-g160e2 ci-mask-list

ci-g160e2: $(G160E2)/design.json
	signoff run signoff/nembus_aoa_g160_eco2.toml --only lock,design,bench --out build/signoff/ci_g160e2 -j 4

ci-mask-list: $(G160E2_PD)/final.gds $(G160S_PD)/final.gds
	$(MAKE) --no-print-directory check-mask-list
	$(MAKE) --no-print-directory check-mask-list-negative MASK_CASE_CLIP_UM=150

# The clock tree as 2.1 has it
# A metal-only change keeps the tree's cells and wires, so the clock-tree
# check's insertion and skew at both corners and every RAM clock pin's arrival
# and lead must read exactly as on 2.1's views. 2.0's tree must fail it.
CLOCK_SAME_CHECKS := $(G160E2)/checks/clock_same

# $(call clock_tree_lines,DEF,VIEWS,NAME)
clock_tree_lines = $(MAKE) --no-print-directory check-clock-tree CHECKS=$(CLOCK_SAME_CHECKS)/$(3) CLOCK_DEF=$(1) \
    CLOCK_SPEF_SLOW=$(2)/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(2)/nembus_aoa_fast.spef SDC_DIR=constraints/g160 \
    > $(CLOCK_SAME_CHECKS)/$(3).log 2>&1 && grep -h '^PASS clock_tree' $(CLOCK_SAME_CHECKS)/$(3).log \
    > $(CLOCK_SAME_CHECKS)/$(3).txt && cat $(4) >> $(CLOCK_SAME_CHECKS)/$(3).txt

# $(call clock_same,BEFORE,AFTER)
clock_same = if cmp -s $(CLOCK_SAME_CHECKS)/$(1).txt $(CLOCK_SAME_CHECKS)/$(2).txt; then \
    echo "PASS clock_same: insertion, skew and RAM clock leads of $(2) equal $(1)'s"; \
    else diff $(CLOCK_SAME_CHECKS)/$(1).txt $(CLOCK_SAME_CHECKS)/$(2).txt | head -n 10; \
    echo "FAIL clock_same: the clock tree of $(2) differs from $(1)'s"; false; fi

.PHONY: check-clock-same check-clock-same-negative
check-clock-same: $(G160E2_PD)/reports/route_ram_clock.rpt $(G160S_PD)/reports/route_ram_clock.rpt
	@mkdir -p $(CLOCK_SAME_CHECKS)
	$(call clock_tree_lines,$(G160S_PD)/final.def,$(G160S_VIEWS),release_2_1,$(G160S_PD)/reports/route_ram_clock.rpt)
	$(call clock_tree_lines,$(G160E2_PD)/final.def,$(G160E2_VIEWS),release_2_2,$(G160E2_PD)/reports/route_ram_clock.rpt)
	$(call clock_same,release_2_1,release_2_2) > $(CLOCK_SAME_CHECKS)/compare.log; \
	    cat $(CLOCK_SAME_CHECKS)/compare.log; $(call check_passed,$(CLOCK_SAME_CHECKS)/compare.log,PASS clock_same)

check-clock-same-negative: $(G160_PD)/reports/route_ram_clock.rpt
	@mkdir -p $(CLOCK_SAME_CHECKS)
	$(call clock_tree_lines,$(G160_PD)/final.def,$(G160_VIEWS),release_2_0,$(G160_PD)/reports/route_ram_clock.rpt)
	$(call clock_same,release_2_0,release_2_2) > $(CLOCK_SAME_CHECKS)/release_2_0.log; \
	    $(call check_failed,$(CLOCK_SAME_CHECKS)/release_2_0.log,FAIL clock_same: the clock tree of release_2_2 differs)
