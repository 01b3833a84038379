# nembus_aoa release 2.4 clock tree: release 2.3's stage with the gated
# branches held to 2.3's latest register and the RAM branches' two-buffer form
# tried for every RAM
source flow/g160_power/power.tcl
source flow/g160_power/ram_branch.tcl
source flow/g160_power/gate_feed.tcl
source flow/g160_respin/stream_hold.tcl
source flow/g160_respin/tree_report.tcl

rename clock_tree_synthesis build_clock_tree

proc clock_tree_synthesis {args} {
    global build clock_cluster_size clock_cluster_diameter_um gate_latest_bound_ns clock_tree_options
    if {$::gated_subtrees_first} {
        set gated_nets [lmap gate [clock_gates] { [[$gate findITerm GCLK] getNet] getName }]
        uplevel 1 [list build_clock_tree {*}$args -sink_clustering_size $clock_cluster_size \
            -sink_clustering_max_diameter $clock_cluster_diameter_um {*}$clock_tree_options -clk_nets $gated_nets]
    }
    uplevel 1 [list build_clock_tree {*}$args -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter_um {*}$clock_tree_options]

    set block [ord::get_db_block]
    set rams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    file mkdir $build/reports
    ram_clock_report $rams $build/reports/cts_ram_clock_tree.rpt
    tree_report $build/reports/cts_tree_built.rpt
    gated_branch_report $build/reports/cts_gates_built.rpt $gate_latest_bound_ns

    # Gated branches, before the RAM branches
    gate_feed
    tree_report $build/reports/cts_tree_gates.rpt
    gated_branch_report $build/reports/cts_gates_fed.rpt $gate_latest_bound_ns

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
    gated_branch_report $build/reports/cts_gates_branches.rpt $gate_latest_bound_ns
}

# Hold repair with the stream target and delay cells alone, and the
# constraints as they stand after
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

source flow/cts.tcl
