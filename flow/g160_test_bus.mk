# Release 3.1: the memory test bus's edges mended in 3.0's outline
#
# The sources are 2.4's copy with the patches of grade/g160_test_bus/ on top (the
# test bus's enable stages and strobes, and the bench's runs for them). The copy
# is synthesized at the grade's period and laid out with 3.0's floorplan and
# stage scripts, which read 3.0's settings, and then this release's own, if any.
# The build folder is build/g160_test_bus.

G160T := build/g160_test_bus
G160T_SRC := $(G160T)/src
G160T_PATCHES := $(G160P_PATCHES) $(sort $(wildcard grade/g160_test_bus/*.patch))
G160T_PD := $(G160T)/pd
G160T_VIEWS := $(G160T)/views
G160T_SETTINGS := $(G160C_SETTINGS) $(wildcard flow/g160_test_bus/settings.tcl)

.PHONY: g160t-src g160t-synth

g160t-src: $(G160T)/design.json

# Patched copy, whose design description names the copy's files
$(G160T)/design.json: $(ECO_SOURCES) $(G160T_PATCHES)
	rm -rf $(G160T_SRC)
	mkdir -p $(G160T_SRC)
	cp -r --parents $(ECO_SOURCES) $(G160T_SRC)/
	for patch in $(G160T_PATCHES); do patch -p1 -s -d $(G160T_SRC) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('$(G160T_SRC)/design.json')); \
	    fix = lambda paths: ['$(G160T_SRC)/' + p for p in paths]; \
	    d['files'] = fix(d['files']); d['bench']['files'] = fix(d['bench']['files']); \
	    d['model'] = '$(G160T_SRC)/' + d['model']; json.dump(d, open('$@', 'w'), indent=2)"

G160T_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(G160T)/design.json'))['files']))")

# Synthesis
# The frozen synthesis script at the grade's period
g160t-synth: $(G160T)/synth/nembus_aoa.v

G160T_SYNTH_VARS = SYNTH_DIR=$(G160T)/synth RTL_FILES="$(G160T_RTL)" SYNTH_CONSTRAINTS=constraints/g160/func.sdc

ifneq ($(SYNTH_DIR),$(G160T)/synth)
$(G160T)/synth.inputs: $(G160T)/design.json tools/synth.tcl constraints/g160/func.sdc FORCE
	@sha256sum $(G160T_RTL) tools/synth.tcl constraints/g160/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(G160T)/synth/nembus_aoa.v: $(G160T)/synth.inputs
	$(MAKE) --no-print-directory synth $(G160T_SYNTH_VARS)
endif

# $(call g160t_stage,SCRIPT,LOG)
# 3.0's stage scripts read a settings file named in G160C_TRIAL after their own.
define g160t_stage
	G160_DIR=$(G160T) G160C_TRIAL=$(wildcard flow/g160_test_bus/settings.tcl) $(PNR) $(1) \
	    > $(G160T_PD)/$(2).log 2>&1 || { tail -n 30 $(G160T_PD)/$(2).log; exit 1; }
endef

.PHONY: g160t-floorplan g160t-place g160t-cts g160t-route g160t-final g160t-gds
g160t-floorplan: $(G160T_PD)/3_pdn.odb
g160t-place: $(G160T_PD)/4_place.odb
g160t-cts: $(G160T_PD)/5_cts.odb
g160t-route: $(G160T_PD)/6_2_route.odb
g160t-final: $(G160T_PD)/final.odb
g160t-gds: $(G160T_PD)/final.gds

# Floorplan, scan, grid and placement: 3.0's stages
$(G160T_PD)/floorplan.inputs: $(G160T)/synth/nembus_aoa.v $(G160T_SETTINGS) flow/g160_compact/floorplan.tcl FORCE
	$(inputs)
$(G160T_PD)/1_floorplan.odb: $(G160T_PD)/floorplan.inputs
	$(call g160t_stage,flow/g160_compact/floorplan.tcl,floorplan)
$(G160T_PD)/1_floorplan.def: $(G160T_PD)/1_floorplan.odb ;

$(G160T_PD)/scan.inputs: $(G160T_PD)/1_floorplan.odb $(G160T_SETTINGS) flow/scan.tcl flow/g160/scan.tcl \
    flow/g160_compact/scan.tcl FORCE
	$(inputs)
$(G160T_PD)/2_scan.odb: $(G160T_PD)/scan.inputs
	$(call g160t_stage,flow/g160_compact/scan.tcl,scan)

$(G160T_PD)/pdn.inputs: $(G160T_PD)/2_scan.odb $(G160T_SETTINGS) flow/pdn.tcl flow/g160/pdn.tcl \
    flow/g160_compact/pdn.tcl FORCE
	$(inputs)
$(G160T_PD)/3_pdn.odb: $(G160T_PD)/pdn.inputs
	$(call g160t_stage,flow/g160_compact/pdn.tcl,pdn)

$(G160T_PD)/place.inputs: $(G160T_PD)/3_pdn.odb $(G160T_SETTINGS) $(G160S_SETTINGS) flow/place.tcl \
    flow/g160/place.tcl flow/g160_spares/place.tcl flow/g160_spares/spares.tcl flow/port_registers.tcl \
    flow/scan_stitch.tcl flow/g160_compact/place.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160T_PD)/4_place.odb: $(G160T_PD)/place.inputs
	$(call g160t_stage,flow/g160_compact/place.tcl,place)
$(G160T_PD)/spares.csv $(G160T_PD)/spare_units.csv $(G160T_PD)/4_2_scan.def $(G160T_PD)/4_place.def: $(G160T_PD)/4_place.odb ;

# Clock tree, routing and the final database: 3.0's stages
$(G160T_PD)/cts.inputs: $(G160T_PD)/4_place.odb $(G160T_SETTINGS) flow/cts.tcl flow/g160_power/cts.tcl \
    flow/g160_compact/cts.tcl flow/g160_power/ram_branch.tcl flow/g160_compact/ram_branch.tcl flow/g160_power/gate_feed.tcl \
    flow/g160_respin/stream_hold.tcl flow/g160_respin/tree_report.tcl flow/g160/ram_clock.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160T_PD)/5_cts.odb: $(G160T_PD)/cts.inputs
	$(call g160t_stage,flow/g160_compact/cts.tcl,cts)

$(G160T_PD)/route.inputs: $(G160T_PD)/5_cts.odb $(G160T_SETTINGS) flow/route.tcl flow/g160_power/route.tcl \
    flow/g160_compact/route.tcl flow/g160_power/ram_branch.tcl flow/g160_compact/ram_branch.tcl flow/g160_respin/stream_hold.tcl \
    flow/g160_respin/spare_access.tcl flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160T_PD)/6_2_route.odb: $(G160T_PD)/route.inputs
	$(call g160t_stage,flow/g160_compact/route.tcl,route)

$(G160T_PD)/final.inputs: $(G160T_PD)/6_2_route.odb $(G160T_SETTINGS) flow/final.tcl flow/g160_compact/final.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160T_PD)/final.odb: $(G160T_PD)/final.inputs
	$(call g160t_stage,flow/g160_compact/final.tcl,final)
$(G160T_PD)/final.def $(G160T_PD)/final.v $(G160T_PD)/final.spef: $(G160T_PD)/final.odb ;

$(G160T_PD)/gds.inputs: $(G160T_PD)/final.def flow/gds.py FORCE
	$(inputs)
$(G160T_PD)/final.gds: $(G160T_PD)/gds.inputs
	$(call stream_gds,$(G160T_PD))

# Picture of the routed layout
.PHONY: picture-g160t
picture-g160t: doc/layout_g160_test_bus.png

$(G160T_PD)/picture_routed.inputs: $(G160T_PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout_g160_test_bus.png: $(G160T_PD)/picture_routed.inputs
	PICTURE_DEF=$(G160T_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(G160T_PD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(G160T_PD)/picture_routed.log; exit 1; }
