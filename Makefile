# nembus_aoa: synthesis, layout and checks

include tools/tools.mk
include scripts/checks.mk

PD := build/pd
OPENROAD := openroad -threads 8 -exit

.PHONY: floorplan place check-floorplan check-floorplan-fails picture early
.DELETE_ON_ERROR:

floorplan: $(PD)/3_pdn.odb
place: $(PD)/4_place.odb

# Stage inputs
# Each stage has a list of its inputs' checksums, which is rewritten only when
# one of them changes. A stage depends on that list, so it runs again when the
# content of an input changes and not when a file is merely touched or rebuilt
# the same.
define inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	$(PNR) $(1) > $(PD)/$(2).log 2>&1 || { tail -n 30 $(PD)/$(2).log; exit 1; }
endef

FORCE:

$(PD)/floorplan.inputs: $(SYNTH_NETLIST) flow/settings.tcl flow/floorplan.tcl FORCE
	$(inputs)
$(PD)/1_floorplan.odb: $(PD)/floorplan.inputs
	$(call run_stage,flow/floorplan.tcl,floorplan)

$(PD)/scan.inputs: $(PD)/1_floorplan.odb flow/settings.tcl flow/scan.tcl FORCE
	$(inputs)
$(PD)/2_scan.odb: $(PD)/scan.inputs
	$(call run_stage,flow/scan.tcl,scan)

$(PD)/pdn.inputs: $(PD)/2_scan.odb flow/settings.tcl flow/pdn.tcl FORCE
	$(inputs)
$(PD)/3_pdn.odb: $(PD)/pdn.inputs
	$(call run_stage,flow/pdn.tcl,pdn)

$(PD)/place.inputs: $(PD)/3_pdn.odb flow/settings.tcl flow/place.tcl flow/port_registers.tcl flow/scan_stitch.tcl \
    constraints/func.sdc FORCE
	$(inputs)
$(PD)/4_place.odb: $(PD)/place.inputs
	$(call run_stage,flow/place.tcl,place)

# Floorplan and scan targets on the placed layout
check-floorplan: $(PD)/4_place.odb
	CHECK_DEF=$(PD)/4_place.def GLOBAL_DEF=$(PD)/4_2_scan.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(PD)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)|failed' $(PD)/check_floorplan.log; exit $$status

# The check must reject a layout with a stream pin off its partner and a cell
# in the keep-out.
check-floorplan-fails: $(PD)/4_place.odb
	@mkdir -p $(PD)/tests
	GOOD_DEF=$(PD)/4_place.def BAD_DEF=$(PD)/tests/misplaced.def \
	    $(OPENROAD) tests/cases/misplaced_floorplan.tcl > $(PD)/tests/misplaced_build.log 2>&1
	! CHECK_DEF=$(PD)/tests/misplaced.def GLOBAL_DEF=$(PD)/4_2_scan.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(PD)/tests/misplaced.log 2>&1
	grep '^FAIL stream_pairs' $(PD)/tests/misplaced.log
	grep '^FAIL keepout_cells' $(PD)/tests/misplaced.log

# Picture of the placed layout
picture: doc/layout_placed.png

$(PD)/picture.inputs: $(PD)/4_place.odb flow/picture.tcl FORCE
	$(inputs)
doc/layout_placed.png: $(PD)/picture.inputs
	PICTURE_DEF=$(PD)/4_place.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl > $(PD)/picture.log 2>&1 || { tail -n 20 $(PD)/picture.log; exit 1; }

# Constraints and taps of the placed layout against the specification's limits
early: $(PD)/4_place.odb
	signoff run signoff/nembus_aoa.toml --early $(PD)/4_place.def
