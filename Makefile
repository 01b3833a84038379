# nembus_aoa: synthesis, layout and checks

# Every result, from the committed files
.DEFAULT_GOAL := all

# The layout, and the database and folder of the hand-off views, which make
# can point at another release's database.
PD := build/pd
ECO := build/eco1
G160 := build/g160
VIEWS ?= build/views
VIEWS_DB ?= $(PD)

# Another release's views need its database named too, and the other way
# round. Otherwise make would build them from 1.0's database, or write them
# over 1.0's views, without a word.
ifneq ($(abspath $(VIEWS)),$(abspath build/views))
ifeq ($(origin VIEWS_DB),file)
$(error VIEWS is $(VIEWS) but VIEWS_DB is not given: name the routed database of these views as well)
endif
endif
ifneq ($(abspath $(VIEWS_DB)),$(abspath $(PD)))
ifeq ($(origin VIEWS),file)
$(error VIEWS_DB is $(VIEWS_DB) but VIEWS is not given: name the folder of these views as well)
endif
endif

# The constraints that the views and their checks are made with, one SDC a mode
SDC_DIR ?= constraints

include tools/tools.mk
include scripts/checks.mk
include scripts/lef_compare.mk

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
FLOORPLAN_PD ?= $(PD)

check-floorplan: $(FLOORPLAN_PD)/4_place.odb
	CHECK_DEF=$(FLOORPLAN_PD)/4_place.def GLOBAL_DEF=$(FLOORPLAN_PD)/4_2_scan.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_PD)/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL)|failed' $(FLOORPLAN_PD)/check_floorplan.log; exit $$status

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

# $(call stream_gds,FOLDER): FOLDER/final.def to FOLDER/final.gds
define stream_gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(1)/final.def --out $(1)/final.gds --top nembus_aoa \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach ram,$(RAMS),--lef $(KIT_REF)/sg13g2_sram/lef/$(ram).lef --gds $(KIT_REF)/sg13g2_sram/gds/$(ram).gds) \
	    --gds $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --allow-empty '$(RAM_EMPTY_CELLS)' > $(1)/gds.log 2>&1 || { tail -n 20 $(1)/gds.log; exit 1; }
	@grep '^gds:' $(1)/gds.log
endef

$(PD)/gds.inputs: $(PD)/final.def flow/gds.py FORCE
	$(inputs)
$(PD)/final.gds: $(PD)/gds.inputs
	$(call stream_gds,$(PD))

# Picture of the routed layout
picture-routed: doc/layout.png

$(PD)/picture_routed.inputs: $(PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout.png: $(PD)/picture_routed.inputs
	PICTURE_DEF=$(PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(PD)/picture_routed.log 2>&1 || { tail -n 20 $(PD)/picture_routed.log; exit 1; }

# Hand-off views
# The abstract, the netlist and the parasitics come from one session on the
# final database, and each Liberty model from a session of its own with only its
# corner's libraries. The kit has one extraction model, and each corner's SPEF
# scales its capacitance as sign-off does (12% up at the slow corner and down at
# the fast one). There is a model for every mode and corner, written from the
# mode's constraints without their set_driving_cell line, which would otherwise
# add the clock port's driver to every arc.
.PHONY: views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift capture
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88

include flow/handoff_lef.mk flow/handoff_sdc.mk

views: $(VIEWS)/nembus_aoa.gds $(VIEWS)/nembus_aoa.lef $(VIEWS)/nembus_aoa.v \
    $(VIEW_MODELS:%=$(VIEWS)/nembus_aoa_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/nembus_aoa_%.spef) \
    $(HANDOFF_SDCS)

$(VIEWS)/nembus_aoa.gds: $(VIEWS_DB)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/views.inputs: $(VIEWS_DB)/final.odb flow/settings.tcl flow/views.tcl FORCE
	$(inputs)
$(VIEWS)/work/abstract.lef $(VIEWS)/nembus_aoa.v $(VIEWS)/nembus_aoa_nominal.spef &: $(VIEWS)/views.inputs
	@mkdir -p $(VIEWS)/work
	VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_DB) $(PNR) flow/views.tcl > $(VIEWS)/views.log 2>&1 || { tail -n 30 $(VIEWS)/views.log; exit 1; }

$(VIEW_CORNERS:%=$(VIEWS)/nembus_aoa_%.spef): $(VIEWS)/nembus_aoa_%.spef: $(VIEWS)/nembus_aoa_nominal.spef
	sed '1,/^\*C_UNIT/s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@

$(VIEW_MODES:%=$(VIEWS)/work/model_%.sdc): $(VIEWS)/work/model_%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# $(call liberty_model,MODE,CORNER)
define liberty_model
$(VIEWS)/nembus_aoa_$(1)_$(2).lib: $(VIEWS)/nembus_aoa_$(2).spef $(VIEWS)/work/model_$(1).sdc $(VIEWS)/views.inputs \
    flow/timing_model.tcl
	VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_DB) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) $(PNR) flow/timing_model.tcl > $(VIEWS)/model_$(1)_$(2).log 2>&1 \
	    || { tail -n 30 $(VIEWS)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_model,$(mode),$(corner)))))

# A views folder without its database, and a database without its folder, must
# each stop make before any rule runs. The makes run dry and without the
# caller's own VIEWS and VIEWS_DB.
.PHONY: check-views-db-negative
VIEWS_DB_CASE = env -u VIEWS -u VIEWS_DB MAKEFLAGS= $(MAKE) --no-print-directory -n views

check-views-db-negative:
	@mkdir -p $(CHECKS)
	$(VIEWS_DB_CASE) VIEWS=build/views_bad_input > $(CHECKS)/views_without_db.log 2>&1; \
	    $(call check_failed,$(CHECKS)/views_without_db.log,VIEWS is build/views_bad_input but VIEWS_DB is not given)
	$(VIEWS_DB_CASE) VIEWS_DB=$(G160)/pd > $(CHECKS)/db_without_views.log 2>&1; \
	    $(call check_failed,$(CHECKS)/db_without_views.log,VIEWS_DB is $(G160)/pd but VIEWS is not given)

# Liberty models against the routed block
# Each mode and corner is timed twice under the same bare conditions, on the
# routed netlist with that corner's SPEF and on the model, and every port's
# figures are compared.
.PHONY: check-views check-views-negative check-abutment check-abutment-negative check-abutment-flat \
    check-abutment-flat-negative
VIEW_CHECKS ?= build/checks/views
CHECK_STA = timeout $(CHECK_TIMEOUT) sta -no_splash -threads 2 -exit

# $(call view_tables,MODE,CORNER)
define view_tables
$(VIEW_CHECKS)/block_$(1)_$(2).txt: $(VIEWS)/nembus_aoa.v $(VIEWS)/nembus_aoa_$(2).spef $(VIEWS)/work/model_$(1).sdc \
    scripts/port_timing.tcl
	@mkdir -p $$(@D)
	PORT_MODE=$(1) PORT_CORNER=$(2) PORT_SDC=$(VIEWS)/work/model_$(1).sdc PORT_NETLIST=$(VIEWS)/nembus_aoa.v \
	    PORT_SPEF=$(VIEWS)/nembus_aoa_$(2).spef PORT_TABLE=$$@ \
	    $$(CHECK_STA) scripts/port_timing.tcl > $$(@:.txt=.log) 2>&1 || { tail -n 5 $$(@:.txt=.log); exit 1; }

$(VIEW_CHECKS)/model_$(1)_$(2).txt: $(VIEWS)/nembus_aoa_$(1)_$(2).lib $(VIEWS)/work/model_$(1).sdc scripts/port_timing.tcl
	@mkdir -p $$(@D)
	PORT_MODE=$(1) PORT_CORNER=$(2) PORT_SDC=$(VIEWS)/work/model_$(1).sdc PORT_MODEL=$$< PORT_TABLE=$$@ \
	    $$(CHECK_STA) scripts/port_timing.tcl > $$(@:.txt=.log) 2>&1 || { tail -n 5 $$(@:.txt=.log); exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_tables,$(mode),$(corner)))))

check-views: $(foreach model,$(VIEW_MODELS),$(VIEW_CHECKS)/block_$(model).txt $(VIEW_CHECKS)/model_$(model).txt) \
    scripts/check_views.tcl
	CHECK_TABLES=$(VIEW_CHECKS) CHECK_MODES="$(VIEW_MODES)" CHECK_CORNERS="$(VIEW_CORNERS)" tclsh scripts/check_views.tcl \
	    > $(VIEW_CHECKS)/check_views.log 2>&1; $(call check_passed,$(VIEW_CHECKS)/check_views.log,PASS views); \
	    status=$$?; grep -h '^views:' $(VIEW_CHECKS)/check_views.log; exit $$status

# $(call late_model_case,FOLDER,MODE,PIN,MESSAGE): the mode's slow model with the
# pin's clock-to-output 80 ps late must fail with MESSAGE
define late_model_case
	rm -rf $(VIEW_CHECKS)/$(1)
	mkdir -p $(VIEW_CHECKS)/$(1)
	cp $(VIEW_CHECKS)/block_$(2)_slow.txt $(VIEW_CHECKS)/$(1)/
	tclsh tests/cases/late_model_arcs.tcl $(VIEWS)/nembus_aoa_$(2)_slow.lib $(VIEW_CHECKS)/$(1)/nembus_aoa_$(2)_slow.lib \
	    '$(3)' 0.080
	PORT_MODE=$(2) PORT_CORNER=slow PORT_SDC=$(VIEWS)/work/model_$(2).sdc \
	    PORT_MODEL=$(VIEW_CHECKS)/$(1)/nembus_aoa_$(2)_slow.lib PORT_TABLE=$(VIEW_CHECKS)/$(1)/model_$(2)_slow.txt \
	    $(CHECK_STA) scripts/port_timing.tcl > $(VIEW_CHECKS)/$(1)/model_$(2)_slow.log 2>&1
	CHECK_TABLES=$(VIEW_CHECKS)/$(1) CHECK_MODES=$(2) CHECK_CORNERS=slow tclsh scripts/check_views.tcl \
	    > $(VIEW_CHECKS)/$(1)/check_views.log 2>&1; $(call check_failed,$(VIEW_CHECKS)/$(1)/check_views.log,$(4))
endef

# The functional model with sout_valid late, and the shift model with scan_out[0]
# late, must both fail.
check-views-negative: $(foreach mode,func shift,$(VIEW_CHECKS)/block_$(mode)_slow.txt $(VIEWS)/nembus_aoa_$(mode)_slow.lib) \
    tests/cases/late_model_arcs.tcl scripts/port_timing.tcl scripts/check_views.tcl
	$(call late_model_case,late_arc,func,sout_valid,FAIL views: sout_valid delay_max_rise in func mode at the slow corner differs by)
	$(call late_model_case,late_scan_out,shift,scan_out\[0\],FAIL views: scan_out\[0\] delay_max_rise in shift mode at the slow corner differs by)

# Two abutted instances on the models
# The pair is timed on the functional models at each corner with the functional
# clock, uncertainty and derates, both instances clocked from one source. The
# stream's setup and hold slacks must each cover the skew that the integration
# notes allow between neighbours' clk pins.
ABUT_SKEW_NS := 0.25

check-abutment: $(VIEW_CORNERS:%=$(VIEWS)/nembus_aoa_func_%.lib) tests/cases/abutted_pair.v \
    $(SDC_DIR)/func.sdc scripts/check_abutment.tcl
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	    ABUT_CORNER=$$corner ABUT_MODEL=$(VIEWS)/nembus_aoa_func_$$corner.lib ABUT_NETLIST=tests/cases/abutted_pair.v \
	        ABUT_SDC=$(SDC_DIR)/func.sdc ABUT_SKEW_NS=$(ABUT_SKEW_NS) $(CHECK_STA) scripts/check_abutment.tcl \
	        > $(VIEW_CHECKS)/abutment_$$corner.log 2>&1; \
	    $(call check_passed,$(VIEW_CHECKS)/abutment_$$corner.log,PASS abutment) || failed=1; \
	done; exit $$failed

# A pair whose stream outputs come 6.5 ns late must fail setup.
check-abutment-negative: $(VIEWS)/nembus_aoa_func_slow.lib tests/cases/abutted_pair.v tests/cases/late_model_arcs.tcl \
    $(SDC_DIR)/func.sdc scripts/check_abutment.tcl
	rm -rf $(VIEW_CHECKS)/late_stream
	mkdir -p $(VIEW_CHECKS)/late_stream
	tclsh tests/cases/late_model_arcs.tcl $(VIEWS)/nembus_aoa_func_slow.lib \
	    $(VIEW_CHECKS)/late_stream/nembus_aoa_func_slow.lib 'sout_*' 6.5
	ABUT_CORNER=slow ABUT_MODEL=$(VIEW_CHECKS)/late_stream/nembus_aoa_func_slow.lib ABUT_NETLIST=tests/cases/abutted_pair.v \
	    ABUT_SDC=$(SDC_DIR)/func.sdc ABUT_SKEW_NS=$(ABUT_SKEW_NS) $(CHECK_STA) scripts/check_abutment.tcl \
	    > $(VIEW_CHECKS)/late_stream/abutment.log 2>&1; \
	    $(call check_failed,$(VIEW_CHECKS)/late_stream/abutment.log,FAIL abutment: setup slack .* at the slow corner)

# Two abutted instances timed flat
# The routed netlists with each corner's SPEF, in one session a corner, read the
# stream and every path inside the pair.
check-abutment-flat: $(VIEWS)/nembus_aoa.v $(VIEW_CORNERS:%=$(VIEWS)/nembus_aoa_%.spef) tests/cases/abutted_pair_flat.v \
    $(SDC_DIR)/func.sdc scripts/check_abutment_flat.tcl
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	    ABUT_CORNER=$$corner ABUT_NETLIST=$(VIEWS)/nembus_aoa.v ABUT_SPEF=$(VIEWS)/nembus_aoa_$$corner.spef \
	        ABUT_PAIR=tests/cases/abutted_pair_flat.v ABUT_SDC=$(SDC_DIR)/func.sdc ABUT_SKEW_NS=$(ABUT_SKEW_NS) \
	        $(CHECK_STA) scripts/check_abutment_flat.tcl > $(VIEW_CHECKS)/abutment_flat_$$corner.log 2>&1; \
	    $(call check_passed,$(VIEW_CHECKS)/abutment_flat_$$corner.log,PASS abutment_flat) || failed=1; \
	done; exit $$failed

# The east instance's clock four delay cells late must fail hold at the fast corner.
check-abutment-flat-negative: $(VIEWS)/nembus_aoa.v $(VIEWS)/nembus_aoa_fast.spef tests/cases/abutted_pair_late_clock.v \
    $(SDC_DIR)/func.sdc scripts/check_abutment_flat.tcl
	@mkdir -p $(VIEW_CHECKS)
	ABUT_CORNER=fast ABUT_NETLIST=$(VIEWS)/nembus_aoa.v ABUT_SPEF=$(VIEWS)/nembus_aoa_fast.spef \
	    ABUT_PAIR=tests/cases/abutted_pair_late_clock.v ABUT_SDC=$(SDC_DIR)/func.sdc ABUT_SKEW_NS=$(ABUT_SKEW_NS) \
	    $(CHECK_STA) scripts/check_abutment_flat.tcl > $(VIEW_CHECKS)/abutment_late_clock.log 2>&1; \
	    $(call check_failed,$(VIEW_CHECKS)/abutment_late_clock.log,FAIL abutment_flat: hold slack .* at the fast corner)

# Every result and the whole sign-off
# Release 1.0 alone, the first ECO on its database, the 160 MHz grade, the
# grade with spare cells, the metal-only ECO on it, the grade's next base, and
# its power recovery
.PHONY: all build-1.0 build-1.1 build-2.0 build-2.1 build-2.2 build-2.3 build-2.4 build-3.0 build-3.1 signoff signoff-checks
build-1.0: synth gds views picture picture-routed
build-1.1: views-eco1 picture-eco1
build-2.0: views-g160 picture-g160 g160-ram-clock
build-2.1: views-g160s picture-g160s g160s-ram-clock g160s-spare-report
build-2.2: views-g160e2 picture-g160e2 g160e2-ram-clock g160e2-synth
build-2.3: views-g160r picture-g160r g160r-ram-clock g160r-spare-report
build-2.4: views-g160p picture-g160p g160p-ram-clock
build-3.0: views-g160c picture-g160c g160c-ram-clock
build-3.1: views-g160t picture-g160t g160t-ram-clock
all: build-1.0 build-1.1 build-2.0 build-2.1 build-2.2 build-2.3 build-2.4 build-3.0 build-3.1

SIGNOFF_CHECKS := check-floorplan check-xcheck check-xcheck-netlist check-scan check-clock-tree \
    check-utilisation check-stream-pins check-views check-abutment check-abutment-flat check-lef-antenna \
    check-handoff-sdc check-scan-enable

# The checks on the hand-off views, each on its bad inputs
SIGNOFF_NEGATIVE_CHECKS := check-views-negative check-abutment-negative check-abutment-flat-negative \
    check-lef-antenna-negative check-handoff-sdc-negative check-scan-enable-negative

# The own checks read the routed block and its views here.
FINAL_CHECK_INPUTS = XCHECK_NETLIST=$(VIEWS_DB)/final.v SCAN_NETLIST=$(VIEWS_DB)/final.v \
    CLOCK_DEF=$(VIEWS_DB)/final.def CLOCK_SPEF_SLOW=$(VIEWS)/nembus_aoa_slow.spef \
    CLOCK_SPEF_FAST=$(VIEWS)/nembus_aoa_fast.spef PINS_DEF=$(VIEWS_DB)/final.def PINS_LEF=$(VIEWS)/nembus_aoa.lef

# The views rule's own bad inputs do not depend on a release, so they run here only.
signoff-checks: build-1.0
	@for step in $(SIGNOFF_CHECKS) $(SIGNOFF_NEGATIVE_CHECKS) check-views-db-negative; do \
	    $(MAKE) --no-print-directory $$step $(FINAL_CHECK_INPUTS) || { echo "signoff: own check $$step failed"; exit 1; }; \
	done

# Sign-off runs side by side
# Every release is judged by its own configuration. Each run is pinned to its
# cores, because the sign-off command takes every core unless told. Three runs
# of five cores fit the machine's 15 cores, and at up to about 10 GB a run, its
# 47 GB. The command locks runs/signoff.csv while a run with --record rewrites
# its own rows, so recording runs can go side by side too.
SIGNOFF ?= signoff
# The newest release goes first, so that its verdict comes early.
SIGNOFF_CONFIGS := nembus_aoa_g160_test_bus nembus_aoa_g160_compact nembus_aoa_g160_power nembus_aoa nembus_aoa_eco1 nembus_aoa_g160 nembus_aoa_g160_spares \
    nembus_aoa_g160_eco2 nembus_aoa_g160_respin
SIGNOFF_JOBS ?= 3
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_FLAGS ?= -j 5 $(SIGNOFF_FLAGS)
RELEASE_RUN_FLAGS ?= -j 5
SIGNOFF_ALONE_FLAGS ?= -j 8 $(SIGNOFF_FLAGS)
SIGNOFF_LOGS ?= build/signoff/logs

# $(call signoff_run,CONFIGURATION,LOG,FLAGS)
define signoff_run
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/$(2).status
	@echo "signoff: $(2) started at $$(date +%H:%M)"
	$(SIGNOFF) run signoff/$(1).toml $(3) > $(SIGNOFF_LOGS)/$(2).log 2>&1; status=$$?; \
	    echo $$status > $(SIGNOFF_LOGS)/$(2).status; \
	    echo "signoff: $(2) ended with exit $$status, the end of $(SIGNOFF_LOGS)/$(2).log:"; \
	    tail -n 8 $(SIGNOFF_LOGS)/$(2).log; exit $$status
endef

# $(call runs_ended,LOG PREFIX)
# A run that left no exit status behind, because it never started or was
# stopped, counts as failed.
runs_ended = failed=; for name in $(SIGNOFF_CONFIGS); do \
        test "$$(cat $(SIGNOFF_LOGS)/$(1)$$name.status 2>/dev/null)" = 0 || failed="$$failed $$name"; \
    done; \
    if test -n "$$failed"; then echo "signoff: failed:$$failed (logs in $(SIGNOFF_LOGS))"; exit 1; fi; \
    echo "signoff: all $(words $(SIGNOFF_CONFIGS)) runs ended with exit 0"

SIDE_BY_SIDE = --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=line

.PHONY: signoff-runs release $(SIGNOFF_CONFIGS:%=signoff-run-%) $(SIGNOFF_CONFIGS:%=release-run-%)
$(SIGNOFF_CONFIGS:%=signoff-run-%): signoff-run-%:
	$(call signoff_run,$*,$*,$(SIGNOFF_RUN_FLAGS))

signoff: all signoff-checks checks-eco1 equivalence-eco1 signoff-checks-g160 signoff-checks-g160s signoff-checks-g160e2 \
    signoff-checks-g160r signoff-checks-g160p signoff-checks-g160c signoff-checks-g160t
	$(MAKE) --no-print-directory signoff-runs
	$(MAKE) --no-print-directory power-breakdowns

# The sign-off runs alone, on what is built
signoff-runs:
	@rm -f $(SIGNOFF_CONFIGS:%=$(SIGNOFF_LOGS)/%.status)
	$(MAKE) $(SIDE_BY_SIDE) $(SIGNOFF_CONFIGS:%=signoff-run-%) || true
	@$(call runs_ended,)

# Each release alone
.PHONY: signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-2.2 signoff-2.3 signoff-2.4 signoff-3.0 signoff-3.1
signoff-1.0: signoff-checks
	$(SIGNOFF) run signoff/nembus_aoa.toml $(SIGNOFF_ALONE_FLAGS)

signoff-1.1: checks-eco1 equivalence-eco1
	$(SIGNOFF) run signoff/nembus_aoa_eco1.toml $(SIGNOFF_ALONE_FLAGS)

signoff-2.0: signoff-checks-g160
	$(SIGNOFF) run signoff/nembus_aoa_g160.toml $(SIGNOFF_ALONE_FLAGS)

signoff-2.1: signoff-checks-g160s
	$(SIGNOFF) run signoff/nembus_aoa_g160_spares.toml $(SIGNOFF_ALONE_FLAGS)

signoff-2.2: signoff-checks-g160e2
	$(SIGNOFF) run signoff/nembus_aoa_g160_eco2.toml $(SIGNOFF_ALONE_FLAGS)

signoff-2.3: signoff-checks-g160r
	$(SIGNOFF) run signoff/nembus_aoa_g160_respin.toml $(SIGNOFF_ALONE_FLAGS)

signoff-2.4: signoff-checks-g160p
	$(SIGNOFF) run signoff/nembus_aoa_g160_power.toml $(SIGNOFF_ALONE_FLAGS)

signoff-3.0: signoff-checks-g160c
	$(SIGNOFF) run signoff/nembus_aoa_g160_compact.toml $(SIGNOFF_ALONE_FLAGS)

signoff-3.1: signoff-checks-g160t
	$(SIGNOFF) run signoff/nembus_aoa_g160_test_bus.toml $(SIGNOFF_ALONE_FLAGS)

# The release bars, on what make signoff built, side by side as its runs
$(SIGNOFF_CONFIGS:%=release-run-%): release-run-%:
	$(call signoff_run,$*,release_$*,--release --out build/signoff/release_$* $(RELEASE_RUN_FLAGS))

release:
	@rm -f $(SIGNOFF_CONFIGS:%=$(SIGNOFF_LOGS)/release_%.status)
	$(MAKE) $(SIDE_BY_SIDE) $(SIGNOFF_CONFIGS:%=release-run-%) || true
	@$(call runs_ended,release_)

include flow/eco1.mk
include flow/g160.mk
include flow/g160_spares.mk
include flow/g160_eco2.mk
include scripts/spare_report.mk
include scripts/lockstep.mk
include scripts/g160_checks.mk
include scripts/spares.mk
include scripts/eco2_bench.mk
include scripts/mask_list.mk
include scripts/reset_lead.mk
include flow/g160_respin.mk
include scripts/respin_bench.mk
include scripts/respin_checks.mk
include flow/g160_power.mk
include flow/g160_compact.mk
include flow/g160_test_bus.mk
include scripts/compact_floorplan.mk
include scripts/compact_checks.mk
include scripts/test_bus_checks.mk
include scripts/power_bench.mk
include scripts/power_checks.mk
include scripts/power_estimate.mk
include scripts/ci.mk
