# nembus_aoa release 2.0: arrival at every RAM clock pin against its read
# registers, on the routed block with its slow parasitics
source flow/settings.tcl
source flow/g160/settings.tcl
source flow/g160/ram_clock.tcl

foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(RAM_CLOCK_SPEF)

set rams [lmap inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
ram_clock_report $rams $build/reports/route_ram_clock.rpt
