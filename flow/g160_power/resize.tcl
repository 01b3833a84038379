# nembus_aoa release 2.4 sizing recovery on the routed block
source flow/g160_power/power.tcl
source flow/settings.tcl
source flow/timing_reports.tcl
source flow/g160_respin/stream_hold.tcl
source flow/g160_respin/spare_access.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/6_2_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Routed parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_2_route.spef
read_spef $build/6_2_route.spef
report_stage_timing resize_before $build/reports

# Cells left alone
# The stream inputs' port buffers and hold cells are sized for the flat pair's
# hold, which the functional constraints do not hold, so no cell between a
# stream input and its register is resized. The tree, the RAM branches, the
# port buffers and the spares are dont_touch already.
proc stream_input_cells {} {
    set block [ord::get_db_block]
    set cells {}
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[string match sin_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} continue
            lappend cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    lsort -unique $cells
}
set stream_cells [stream_input_cells]
set_dont_touch [get_cells $stream_cells]
puts "resize: [llength $stream_cells] cells on the stream inputs kept"

# Every instance's cell and place, to find the nets that change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Recovery
# Cells on paths with more than the margin of setup slack are downsized. The
# margin covers the routes that change with the cells.
global_route -start_incremental
repair_timing -recover_power $resize_recover_percent -setup_margin $resize_setup_margin_ns
stream_hold_budget
set plain [get_lib_cells $hold_repair_dont_use]
set_dont_use $plain
repair_timing -hold -hold_margin $resize_hold_margin_ns
unset_dont_use $plain
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
detailed_placement
check_placement -verbose

set changed_nets {}
set resized 0
set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
        incr resized
    } else {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "resize: $resized cells resized, $moved moved, $added added, [dict size $changed_nets] nets to route again"
global_route -end_incremental

# Routing of the changed nets, with the spare pins' Via1 sites held
set held [spare_access_reserve]
detailed_route \
    -output_drc $build/reports/resize_drt_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -verbose 1
spare_access_release $held
if {[file size $build/reports/resize_drt_violations.rpt] > 0} {
    error "resize: routing left violations, see $build/reports/resize_drt_violations.rpt"
}
if {[check_antennas -report_file $build/reports/resize_antennas.rpt] > 0} {
    error "resize: antenna violations, see $build/reports/resize_antennas.rpt"
}

# Timing as routed now, at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_3_resize.spef
read_spef $build/6_3_resize.spef
report_stage_timing resize $build/reports
foreach corner {slow fast} {
    foreach side {max min} {
        if {[worst_slack -$side -corner $corner] < 0.0} {
            error "resize: $side slack at the $corner corner is [worst_slack -$side -corner $corner] ns"
        }
    }
}

write_db $build/6_3_resize.odb
write_def $build/6_3_resize.def
