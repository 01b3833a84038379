# nembus_aoa release 2.3 clock tree: release 1.0's stage with the sink clusters
# bounded, a branch of its own for each RAM, and the stream inputs' hold target
source flow/g160_respin/respin.tcl
source flow/g160_respin/ram_branch.tcl
source flow/g160_respin/stream_hold.tcl
source flow/g160_respin/tree_report.tcl

rename clock_tree_synthesis build_clock_tree

proc clock_tree_synthesis {args} {
    global build clock_cluster_size clock_cluster_diameter_um
    uplevel 1 [list build_clock_tree {*}$args -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter_um]

    set block [ord::get_db_block]
    set rams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    file mkdir $build/reports
    ram_clock_report $rams $build/reports/cts_ram_clock_tree.rpt
    tree_report $build/reports/cts_tree_built.rpt

    # Each branch moves the others' read registers a little, through the taps
    # it loads, so every branch is chosen again once all are in.
    set buffers {}
    foreach inst $rams {
        lappend buffers [ram_branch $inst]
    }
    foreach inst $rams buffer $buffers {
        ram_branch_choose $inst $buffer placement $::ram_branch_drop_ns
    }
    set_dont_touch [get_cells ram_branch_*]
    estimate_parasitics -placement
    ram_clock_report $rams $build/reports/cts_ram_clock.rpt
    tree_report $build/reports/cts_tree_branches.rpt
}

# Hold repair with the stream target, and the constraints as they stand after
rename repair_timing repair_timing_stock

proc repair_timing {args} {
    global func_sdc
    if {"-hold" ni $args} {
        return [uplevel 1 [list repair_timing_stock {*}$args]]
    }
    stream_hold_budget
    uplevel 1 [list repair_timing_stock {*}$args]
    read_sdc $func_sdc
    unset_case_analysis [get_ports scan_en]
}

source flow/cts.tcl
