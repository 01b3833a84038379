# nembus_aoa release 2.0 clock tree: release 1.0's stage with the grade's
# settings and an early RAM branch
source flow/g160/grade.tcl

# Early RAM clocks
# At 6.25 ns a RAM read leaves a few hundred ps between the macro's late
# clock-to-output and its read register's setup, so each RAM's clock pins are
# clocked ahead of their read registers. Once the tree is built, a RAM clock pin
# that leads its read registers by less than ram_clock_lead_ns moves from its
# net to the net one buffer nearer the root, as long as the lead there stays
# within ram_clock_lead_max_ns, and a buffer left without loads is removed.
# The lead also lowers the hold that the RAM data inputs need.
rename clock_tree_synthesis build_clock_tree

source flow/g160/ram_clock.tcl

proc clock_tree_synthesis {args} {
    uplevel 1 [list build_clock_tree {*}$args]

    global build ram_clock_lead_ns ram_clock_lead_max_ns
    set block [ord::get_db_block]
    set rams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    file mkdir $build/reports
    ram_clock_report $rams $build/reports/cts_ram_clock_tree.rpt

    foreach inst $rams {
        set register_mean [mean [lmap pin [read_register_clocks $inst] { late_arrival $pin }]]
        foreach iterm [ram_clock_pins $inst] {
            while {1} {
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {$register_mean - [late_arrival $pin] >= $ram_clock_lead_ns} break
                set net [$iterm getNet]
                set buffer [[$net getFirstOutput] getInst]
                if {![get_property [get_lib_cells -of_objects [get_cells [$buffer getName]]] is_buffer]} break
                set input [lindex [lmap other [$buffer getITerms] { if {![$other isInputSignal]} continue; set other }] 0]
                set parent [$input getNet]
                set lead_there [expr {$register_mean - [late_arrival "[$buffer getName]/[[$input getMTerm] getName]"]}]
                if {$lead_there > $ram_clock_lead_max_ns} break
                $iterm disconnect
                $iterm connect $parent
                puts "ram clock: $pin moved from [$net getName] to [$parent getName]"
                if {[llength [$net getITerms]] == 1} {
                    puts "ram clock: [$buffer getName] has no loads left and is removed"
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $net
                }
                estimate_parasitics -placement
            }
        }
    }
    ram_clock_report $rams $build/reports/cts_ram_clock.rpt
}

source flow/cts.tcl
