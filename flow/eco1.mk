# Release 1.1: the first functional ECO, on the routed database of release 1.0
#
# The RTL and bench changes are patches in eco/eco1/, applied to a copy of the
# sources. The copy is synthesized with the frozen synthesis script and settings,
# and the ECO stage adds its changed logic to the 1.0 routed database.

ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO_SOURCES := design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.sv)

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO)/design.json

# Patched copy
# The copy's design description names the copy's files, so that sign-off and
# the simulator read the patched sources from the project's root.
$(ECO)/design.json: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open('$(ECO_SRC)/design.json')); \
	    fix = lambda paths: ['$(ECO_SRC)/' + p for p in paths]; \
	    d['files'] = fix(d['files']); d['bench']['files'] = fix(d['bench']['files']); \
	    d['model'] = '$(ECO_SRC)/' + d['model']; json.dump(d, open('$@', 'w'), indent=2)"

ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO)/design.json'))['files']))")

# Resynthesis of the copy
eco1-synth: $(ECO)/synth/nembus_aoa.v

# The synthesis recipe is the frozen one, called with the copy's files. Inside
# that call the netlist has its own rule.
# A change to the bench patch alone leaves the netlist as it is.
ifneq ($(SYNTH_DIR),$(ECO)/synth)
$(ECO)/synth.inputs: $(ECO)/design.json tools/synth.tcl constraints/func.sdc FORCE
	@sha256sum $(ECO_RTL) tools/synth.tcl constraints/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO)/synth/nembus_aoa.v: $(ECO)/synth.inputs
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO)/synth RTL_FILES="$(ECO_RTL)"
endif

# Cones of the changed header bits
# The count goes into header bits [21:16]. Bit 22 stays zero, as it was, so
# its cone is left as it is.
ECO_BITS := 16 17 18 19 20 21
ECO_REGISTERS := $(foreach bit,$(ECO_BITS),u_fit_engine.res_data\[$(bit)\]*)

$(ECO)/cone.tcl: $(ECO)/synth/nembus_aoa.v flow/eco1_cone.tcl
	ECO_SYNTH_NETLIST=$< ECO_CONE=$@ ECO_REGISTERS='$(ECO_REGISTERS)' \
	    timeout 600 sta -no_splash -exit flow/eco1_cone.tcl > $(ECO)/cone.log 2>&1 || { tail -n 20 $(ECO)/cone.log; exit 1; }
	@grep '^eco1_cone:' $(ECO)/cone.log

# The count path on the 1.0 placement, with the new cells placed but before any
# repair or routing
.PHONY: eco1-path eco1 eco1-gds
eco1-path: $(ECO)/cone.tcl $(PD)/final.odb flow/eco1.tcl
	@mkdir -p $(ECO)/path
	ECO_START=$(PD)/final.odb ECO_DIR=$(ECO)/path ECO_CONE=$(ECO)/cone.tcl ECO_STOP=logic \
	    $(PNR) flow/eco1.tcl > $(ECO)/path/eco.log 2>&1 || { tail -n 30 $(ECO)/path/eco.log; exit 1; }
	@grep -A6 '^eco1: endpoints' $(ECO)/path/eco.log

# ECO stage on the 1.0 routed database
eco1: $(ECO)/final.odb
eco1-gds: $(ECO)/final.gds

$(ECO)/eco.inputs: $(PD)/final.odb $(ECO)/cone.tcl flow/settings.tcl flow/eco1.tcl flow/timing_reports.tcl \
    constraints/func.sdc FORCE
	$(inputs)
$(ECO)/final.odb: $(ECO)/eco.inputs
	ECO_START=$(PD)/final.odb ECO_DIR=$(ECO) ECO_CONE=$(ECO)/cone.tcl \
	    $(PNR) flow/eco1.tcl > $(ECO)/eco.log 2>&1 || { tail -n 30 $(ECO)/eco.log; exit 1; }
	@grep '^eco1:' $(ECO)/eco.log
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

$(ECO)/gds.inputs: $(ECO)/final.def flow/gds.py FORCE
	$(inputs)
$(ECO)/final.gds: $(ECO)/gds.inputs
	$(call stream_gds,$(ECO))

# Views and own checks of release 1.1
# The same rules as for 1.0, pointed at the ECO's database, with their own
# output folders.
ECO_VIEW_VARS := VIEWS=$(ECO)/views VIEWS_DB=$(ECO) VIEW_CHECKS=$(ECO)/checks/views CHECKS=$(ECO)/checks \
    LEF_ANTENNA_CHECKS=$(ECO)/checks/lef_antenna

ECO_CHECK_INPUTS := XCHECK_NETLIST=$(ECO)/final.v SCAN_NETLIST=$(ECO)/final.v CLOCK_DEF=$(ECO)/final.def \
    CLOCK_SPEF_SLOW=$(ECO)/views/nembus_aoa_slow.spef CLOCK_SPEF_FAST=$(ECO)/views/nembus_aoa_fast.spef \
    PINS_DEF=$(ECO)/final.def PINS_LEF=$(ECO)/views/nembus_aoa.lef

ECO_CHECKS := check-xcheck check-xcheck-netlist check-scan check-clock-tree check-stream-pins check-views \
    check-abutment check-abutment-flat check-lef-antenna check-handoff-sdc check-scan-enable

.PHONY: views-eco1 checks-eco1 equivalence-eco1 signoff-eco1 release-eco1 signoff-1.0

views-eco1: $(ECO)/final.gds
	$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

# The 1.1 hand-off netlist against the resynthesized copy
equivalence-eco1: views-eco1
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO)/views/nembus_aoa.v EQ_DIR=$(ECO)/equivalence \
	    SYNTH_DIR=$(ECO)/synth RTL_FILES="$(ECO_RTL)"

checks-eco1: views-eco1
	@for step in $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$step $(ECO_VIEW_VARS) $(ECO_CHECK_INPUTS) CHECK_RTL="$(ECO_RTL)" \
	        || { echo "signoff: own check $$step on 1.1 failed"; exit 1; }; \
	done
	$(MAKE) --no-print-directory check-lef-compare LEF_BEFORE=$(VIEWS)/nembus_aoa.lef LEF_AFTER=$(ECO)/views/nembus_aoa.lef
	$(MAKE) --no-print-directory check-lef-compare-negative LEF_BEFORE=$(VIEWS)/nembus_aoa.lef

# Picture of the ECO: the new cells and their nets over the 1.0 layout's RAMs
.PHONY: picture-eco1
picture-eco1: doc/layout_eco1.png

$(ECO)/picture.inputs: $(ECO)/final.def flow/settings.tcl flow/picture_eco1.tcl FORCE
	$(inputs)
doc/layout_eco1.png: $(ECO)/picture.inputs
	PICTURE_DEF=$(ECO)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_eco1.tcl > $(ECO)/picture.log 2>&1 || { tail -n 20 $(ECO)/picture.log; exit 1; }
