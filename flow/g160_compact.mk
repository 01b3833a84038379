# Release 3.0: the grade in a smaller outline
#
# 2.4's synthesized netlist laid out in an outline of at most 1.30 mm2 with
# 3.0's floorplan, and 2.4's stage scripts for scan, grid, spares, placement,
# tree, routing and views, each of them reading 3.0's settings last. The build
# folder is build/g160_compact.

G160C := build/g160_compact
G160C_PD := $(G160C)/pd
G160C_VIEWS := $(G160C)/views
G160C_SETTINGS := $(G160P_SETTINGS) flow/g160_compact/settings.tcl flow/g160_compact/compact.tcl

.PHONY: g160c-synth g160c-floorplan g160c-place g160c-probe g160c-maps

# 2.4's netlist and design description, as they are
g160c-synth: $(G160C)/synth/nembus_aoa.v

$(G160C)/synth/nembus_aoa.v: $(G160P)/synth/nembus_aoa.v
	@mkdir -p $(@D)
	cp $< $@

$(G160C)/design.json: $(G160P)/design.json FORCE
	@mkdir -p $(@D)
	cp $< $@

# $(call g160c_stage,SCRIPT,LOG)
define g160c_stage
	G160_DIR=$(G160C) $(PNR) $(1) > $(G160C_PD)/$(2).log 2>&1 || { tail -n 30 $(G160C_PD)/$(2).log; exit 1; }
endef

g160c-floorplan: $(G160C_PD)/3_pdn.odb
g160c-place: $(G160C_PD)/4_place.odb

# Floorplan of the smaller outline
$(G160C_PD)/floorplan.inputs: $(G160C)/synth/nembus_aoa.v $(G160C_SETTINGS) flow/g160_compact/floorplan.tcl FORCE
	$(inputs)
$(G160C_PD)/1_floorplan.odb: $(G160C_PD)/floorplan.inputs
	$(call g160c_stage,flow/g160_compact/floorplan.tcl,floorplan)
$(G160C_PD)/1_floorplan.def: $(G160C_PD)/1_floorplan.odb ;

# Scan, grid and placement: 2.4's stages with 3.0's settings
$(G160C_PD)/scan.inputs: $(G160C_PD)/1_floorplan.odb $(G160C_SETTINGS) flow/scan.tcl flow/g160/scan.tcl \
    flow/g160_compact/scan.tcl FORCE
	$(inputs)
$(G160C_PD)/2_scan.odb: $(G160C_PD)/scan.inputs
	$(call g160c_stage,flow/g160_compact/scan.tcl,scan)

$(G160C_PD)/pdn.inputs: $(G160C_PD)/2_scan.odb $(G160C_SETTINGS) flow/pdn.tcl flow/g160/pdn.tcl \
    flow/g160_compact/pdn.tcl FORCE
	$(inputs)
$(G160C_PD)/3_pdn.odb: $(G160C_PD)/pdn.inputs
	$(call g160c_stage,flow/g160_compact/pdn.tcl,pdn)

$(G160C_PD)/place.inputs: $(G160C_PD)/3_pdn.odb $(G160C_SETTINGS) $(G160S_SETTINGS) flow/place.tcl \
    flow/g160/place.tcl flow/g160_spares/place.tcl flow/g160_spares/spares.tcl flow/port_registers.tcl \
    flow/scan_stitch.tcl flow/g160_compact/place.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160C_PD)/4_place.odb: $(G160C_PD)/place.inputs
	$(call g160c_stage,flow/g160_compact/place.tcl,place)
$(G160C_PD)/spares.csv $(G160C_PD)/spare_units.csv $(G160C_PD)/4_2_scan.def: $(G160C_PD)/4_place.odb ;

# Global route of the placed block, for the congestion map by region
g160c-probe: $(G160C_PD)/probe/grt_congestion.rpt

$(G160C_PD)/probe.inputs: $(G160C_PD)/4_place.odb $(G160C_SETTINGS) flow/g160_compact/probe.tcl flow/g160_compact/south_cut.tcl FORCE
	$(inputs)
$(G160C_PD)/probe/grt_congestion.rpt: $(G160C_PD)/probe.inputs
	@mkdir -p $(@D)
	$(call g160c_stage,flow/g160_compact/probe.tcl,probe)

# Density and congestion maps of the placed block, and their figures by region
# Regions in um: the south gap between the delay line and the coefficient
# memory, the band above it, the coefficient channel, the middle band between
# the RAM halos and the results pins' gap.
G160C_MAP_REGIONS := --region south_gap=490,0,626,140 --region above_gap=420,140,720,260 \
    --region channel=600,0,632,150 --region middle=10,150,1410,780 --region results=1227,785,1300,915

g160c-maps: $(G160C_PD)/maps/regions.txt

$(G160C_PD)/maps.inputs: $(G160C_PD)/4_place.def flow/settings.tcl flow/g160_compact/maps.tcl scripts/map_regions.py FORCE
	$(inputs)
$(G160C_PD)/maps/regions.txt: $(G160C_PD)/maps.inputs
	@mkdir -p $(@D)
	MAPS_DEF=$(G160C_PD)/4_place.def MAPS_OUT=$(G160C_PD)/maps QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/g160_compact/maps.tcl > $(G160C_PD)/maps/maps.log 2>&1 || { tail -n 20 $(G160C_PD)/maps/maps.log; exit 1; }
	{ echo "density"; python3 scripts/map_regions.py $(G160C_PD)/maps/density.csv $(G160C_MAP_REGIONS); \
	  echo "congestion"; python3 scripts/map_regions.py $(G160C_PD)/maps/congestion.csv $(G160C_MAP_REGIONS); } > $@.new
	mv $@.new $@
	cat $@

.PHONY: g160c-cts g160c-route g160c-final g160c-gds
g160c-cts: $(G160C_PD)/5_cts.odb
g160c-route: $(G160C_PD)/6_2_route.odb
g160c-final: $(G160C_PD)/final.odb
g160c-gds: $(G160C_PD)/final.gds

# Clock tree: 2.4's stage
$(G160C_PD)/cts.inputs: $(G160C_PD)/4_place.odb $(G160C_SETTINGS) flow/cts.tcl flow/g160_power/cts.tcl \
    flow/g160_compact/cts.tcl flow/g160_power/ram_branch.tcl flow/g160_compact/ram_branch.tcl flow/g160_power/gate_feed.tcl \
    flow/g160_respin/stream_hold.tcl flow/g160_respin/tree_report.tcl flow/g160/ram_clock.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160C_PD)/5_cts.odb: $(G160C_PD)/cts.inputs
	$(call g160c_stage,flow/g160_compact/cts.tcl,cts)

# Routing: 2.4's stage
$(G160C_PD)/route.inputs: $(G160C_PD)/5_cts.odb $(G160C_SETTINGS) flow/route.tcl flow/g160_power/route.tcl \
    flow/g160_compact/route.tcl flow/g160_power/ram_branch.tcl flow/g160_compact/ram_branch.tcl flow/g160_respin/stream_hold.tcl \
    flow/g160_respin/spare_access.tcl flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160C_PD)/6_2_route.odb: $(G160C_PD)/route.inputs
	$(call g160c_stage,flow/g160_compact/route.tcl,route)

# Fill and final database, with no sizing stage
$(G160C_PD)/final.inputs: $(G160C_PD)/6_2_route.odb $(G160C_SETTINGS) flow/final.tcl flow/g160_compact/final.tcl \
    flow/timing_reports.tcl constraints/g160/func.sdc FORCE
	$(inputs)
$(G160C_PD)/final.odb: $(G160C_PD)/final.inputs
	$(call g160c_stage,flow/g160_compact/final.tcl,final)
$(G160C_PD)/final.def $(G160C_PD)/final.v $(G160C_PD)/final.spef: $(G160C_PD)/final.odb ;

$(G160C_PD)/gds.inputs: $(G160C_PD)/final.def flow/gds.py FORCE
	$(inputs)
$(G160C_PD)/final.gds: $(G160C_PD)/gds.inputs
	$(call stream_gds,$(G160C_PD))

# Sources: 2.4's patched copy, made again after a fault's patch
.PHONY: g160c-src
g160c-src: $(G160C)/design.json

# Pictures: the floorplan with its pin groups, the south group close up, and
# the routed layout
.PHONY: picture-g160c
picture-g160c: doc/floorplan_g160_compact.png doc/layout_g160_compact.png

$(G160C_PD)/picture_floorplan.inputs: $(G160C_PD)/1_floorplan.def flow/settings.tcl flow/g160_compact/picture_floorplan.tcl FORCE
	$(inputs)
doc/floorplan_g160_compact.png doc/floorplan_g160_compact_south.png &: $(G160C_PD)/picture_floorplan.inputs
	PICTURE_DEF=$(G160C_PD)/1_floorplan.def PICTURE=$(CURDIR)/doc/floorplan_g160_compact.png \
	    PICTURE_SOUTH=$(CURDIR)/doc/floorplan_g160_compact_south.png PICTURE_SOUTH_AREA="430 0 680 160" \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/g160_compact/picture_floorplan.tcl > $(G160C_PD)/picture_floorplan.log 2>&1 \
	    || { tail -n 20 $(G160C_PD)/picture_floorplan.log; exit 1; }

$(G160C_PD)/picture_routed.inputs: $(G160C_PD)/final.def flow/settings.tcl flow/picture_routed.tcl FORCE
	$(inputs)
doc/layout_g160_compact.png: $(G160C_PD)/picture_routed.inputs
	PICTURE_DEF=$(G160C_PD)/final.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture_routed.tcl > $(G160C_PD)/picture_routed.log 2>&1 \
	    || { tail -n 20 $(G160C_PD)/picture_routed.log; exit 1; }
