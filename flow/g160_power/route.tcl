# nembus_aoa release 2.4 routing: release 2.3's stage, with 2.4's settings and RAM
# branch step
source flow/g160_power/power.tcl
source flow/g160_respin/stream_hold.tcl
source flow/g160_power/ram_branch.tcl
source flow/g160_respin/spare_access.tcl

# Spare pin sites and RAM clock branches
# Obstructions hold one Via1 site at each open spare pin through both routers,
# and come out again once the wires are in. Each RAM's branch is chosen again,
# tap and size, once the global routes have had their hold repair.
rename global_route route_globally
rename detailed_route route_in_detail
set ram_branch_router route_globally

proc global_route {args} {
    if {![info exists ::spare_sites_held]} {
        set ::spare_sites_held [spare_access_reserve]
    }
    uplevel 1 [list route_globally {*}$args]
    if {"-end_incremental" in $args} {
        ram_branch_trim
    }
}

proc detailed_route {args} {
    uplevel 1 [list route_in_detail {*}$args]
    spare_access_release $::spare_sites_held
}

rename repair_timing repair_timing_stock

proc repair_timing {args} {
    global func_sdc
    if {"-hold" ni $args} {
        return [uplevel 1 [list repair_timing_stock {*}$args]]
    }
    stream_hold_budget
    set plain [get_lib_cells $::hold_repair_dont_use]
    set_dont_use $plain
    uplevel 1 [list repair_timing_stock {*}$args]
    unset_dont_use $plain
    read_sdc $func_sdc
    unset_case_analysis [get_ports scan_en]
}

source flow/route.tcl
