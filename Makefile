# nembus_aoa: synthesis, layout and checks

include tools/tools.mk
include scripts/checks.mk

PD := build/pd
OPENROAD := openroad -threads 8 -exit
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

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

# Continuous integration
# The function checks, the flow through placement, equivalence of the placed
# netlist, the early constraint check, and the floorplan and own checks with
# their bad inputs. Each step stops the run when it fails.
CI_STEPS := ci-function place ci-eqcheck early check-floorplan check-floorplan-fails \
    check-xcheck check-xcheck-negative check-scan check-scan-negative \
    check-utilisation check-utilisation-negative check-stream-pins check-stream-pins-negative

.PHONY: ci ci-function ci-eqcheck
ci:
	@for step in $(CI_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "ci: step $$step failed"; exit 1; }; \
	    echo "ci: step $$step passed"; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

ci-function:
	signoff run signoff/nembus_aoa.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci_function -j 8

ci-eqcheck: $(PD)/4_place.odb
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PD)/4_place.v EQ_DIR=build/eqcheck_place

# Clock tree, routing and the final layout
.PHONY: cts route final gds picture-routed

cts: $(PD)/5_cts.odb
route: $(PD)/6_2_route.odb
final: $(PD)/final.odb
gds: $(PD)/final.gds

$(PD)/cts.inputs: $(PD)/4_place.odb flow/settings.tcl flow/cts.tcl flow/timing_reports.tcl constraints/func.sdc FORCE
	$(inputs)
$(PD)/5_cts.odb: $(PD)/cts.inputs
	$(call run_stage,flow/cts.tcl,cts)
$(PD)/5_cts.def: $(PD)/5_cts.odb ;

$(PD)/route.inputs: $(PD)/5_cts.odb flow/settings.tcl flow/route.tcl flow/timing_reports.tcl constraints/func.sdc FORCE
	$(inputs)
$(PD)/6_2_route.odb: $(PD)/route.inputs
	$(call run_stage,flow/route.tcl,route)

$(PD)/final.inputs: $(PD)/6_2_route.odb flow/settings.tcl flow/final.tcl flow/timing_reports.tcl constraints/func.sdc FORCE
	$(inputs)
$(PD)/final.odb: $(PD)/final.inputs
	$(call run_stage,flow/final.tcl,final)
$(PD)/final.def $(PD)/final.v $(PD)/final.spef: $(PD)/final.odb ;

# GDS
# The routed DEF is streamed with the open flow's layer map for the kit, the
# kit's cell and RAM layouts, and the same LEFs that the layout was made with.
# The RAM layouts hold a few empty placeholder cells, which are allowed.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
RAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(PD)/gds.inputs: $(PD)/final.def flow/gds.py FORCE
	$(inputs)
$(PD)/final.gds: $(PD)/gds.inputs
	$(KLAYOUT_PYTHON) flow/gds.py --def $(PD)/final.def --out $@ --top nembus_aoa \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach ram,$(RAMS),--lef $(KIT_REF)/sg13g2_sram/lef/$(ram).lef --gds $(KIT_REF)/sg13g2_sram/gds/$(ram).gds) \
	    --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --allow-empty '$(RAM_EMPTY_CELLS)' > $(PD)/gds.log 2>&1 || { tail -n 20 $(PD)/gds.log; exit 1; }
	@grep '^gds:' $(PD)/gds.log

# Picture of the routed layout
picture-routed: doc/layout.png

$(PD)/picture_routed.inputs: $(PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout.png: $(PD)/picture_routed.inputs
	PICTURE_DEF=$(PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(PD)/picture_routed.log 2>&1 || { tail -n 20 $(PD)/picture_routed.log; exit 1; }
