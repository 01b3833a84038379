# nembus_aoa abstract, netlist and parasitics of the routed block
source flow/settings.tcl

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)/final.odb

# Netlist
write_verilog $views/nembus_aoa.v

# Parasitics
# The kit has one extraction model. The Makefile makes each corner's SPEF from
# this one, with the capacitance scaled as sign-off scales it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/nembus_aoa_nominal.spef

# Abstract
# The keep-out's routing blockages are taken out before the abstract is
# written. The chip routes its process monitor through that corner on Metal1 to
# Metal4, so the LEF must leave it open on those layers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_bottom [expr {[$die yMax] - round($keepout_size * $dbu)}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $keepout_left && [$box yMin] >= $keepout_bottom} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $views/work/abstract.lef
