# Clock tree figures at the tree stage, in the own clock-tree check's terms

# Value below which the given share of a list lies (nearest rank)
proc tree_report_rank {values share} {
    set values [lsort -real $values]
    lindex $values [expr {max(int(ceil($share * [llength $values])) - 1, 0)}]
}

proc tree_report_median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

# Arrivals are late ones, less the arrival at clk, as the own check takes them.
# In a session with both corners the late arrival of a pin is the slow
# corner's. The RAM clock pins' ceiling is the skew target less the latest
# register's distance above that RAM's read registers' mean.
proc tree_report {path {skew_target_ns 0.45}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set source_arrival [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]

    # Sink arrivals
    # The RAM clock pins are taken first, since the register query returns
    # some of them too.
    set arrivals {}
    set ram_pins {}
    set ram_cells {}
    foreach ram [get_cells -filter "is_memory"] {
        dict set ram_cells [get_full_name $ram] $ram
        foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            set name [get_full_name $pin]
            dict set arrivals $name [expr {[get_property $pin arrival_max_rise] - $source_arrival}]
            dict set ram_pins $name [get_full_name $ram]
        }
    }
    set register_clock {}
    set register_arrivals {}
    set leaf_nets {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {[dict exists $ram_pins $name]} continue
        set arrival [expr {[get_property $pin arrival_max_rise] - $source_arrival}]
        dict set arrivals $name $arrival
        lappend register_arrivals $arrival
        dict set register_clock [get_full_name [get_cells -of_objects $pin]] $name
        set net [get_nets -of_objects $pin]
        dict set leaf_nets [get_full_name $net] $net
    }
    set register_latest [tcl::mathfunc::max {*}$register_arrivals]
    set register_earliest [tcl::mathfunc::min {*}$register_arrivals]
    set by_arrival [lsort -real -stride 2 -index 1 $arrivals]
    lassign [lrange $by_arrival 0 1] earliest_pin earliest
    lassign [lrange $by_arrival end-1 end] latest_pin latest

    set channel [open $path w]
    puts $channel [format "sinks %d (%d register clock pins, %d RAM clock pins)" \
        [dict size $arrivals] [dict size $register_clock] [dict size $ram_pins]]
    puts $channel [format "insertion %.3f to %.3f ns (%s to %s)" $earliest $latest $earliest_pin $latest_pin]
    puts $channel [format "skew %.3f ns" [expr {$latest - $earliest}]]
    puts $channel [format "register spread %.3f ns (%.3f to %.3f ns)" \
        [expr {$register_latest - $register_earliest}] $register_earliest $register_latest]

    # RAM clock leads
    puts $channel ""
    puts $channel [format "RAM clock pins against their read registers, ceiling for %.3f ns of skew" $skew_target_ns]
    puts $channel [format "%-26s %8s %10s %9s %8s %8s" pin arrival registers "reg mean" lead ceiling]
    dict for {ram cell} $ram_cells {
        set read_arrivals {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {![string match *DOUT* [get_name $output]]} continue
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set reader [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $register_clock $reader]} {
                    dict set read_arrivals $reader [dict get $arrivals [dict get $register_clock $reader]]
                }
            }
        }
        if {![dict size $read_arrivals]} {
            close $channel
            error "tree report: $ram has no read registers"
        }
        set values [dict values $read_arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        dict for {pin owner} $ram_pins {
            if {$owner ne $ram} continue
            puts $channel [format "%-26s %8.3f %10d %9.3f %8.3f %8.3f" $pin [dict get $arrivals $pin] [llength $values] \
                $mean [expr {$mean - [dict get $arrivals $pin]}] [expr {$skew_target_ns - ($register_latest - $mean)}]]
        }
    }

    # Leaf clusters
    # A leaf net drives register clock pins. Its sinks are all its loads, each
    # placed at its pin's centre, so a RAM clock pin left on a leaf counts too.
    # The span is given twice: as the half perimeter of the sinks' bounding box,
    # and as the diameter, the largest Manhattan distance between two sinks,
    # which is what the tree builder's cluster diameter limits.
    set leaves {}
    dict for {name net} $leaf_nets {
        set points {}
        foreach iterm [[sta::sta_to_db_net $net] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set diameter 0.0
        foreach first $points {
            foreach second $points {
                set distance [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
                set diameter [expr {max($diameter, $distance)}]
            }
        }
        lappend leaves [list $name [llength $points] $half_perimeter $diameter]
    }
    set sizes [lmap leaf $leaves { lindex $leaf 1 }]
    set half_perimeters [lmap leaf $leaves { lindex $leaf 2 }]
    set diameters [lmap leaf $leaves { lindex $leaf 3 }]
    set histogram {}
    foreach size [lsort -integer $sizes] {
        dict incr histogram $size
    }

    puts $channel ""
    puts $channel [format "leaf nets %d, sinks %d" [llength $leaves] [tcl::mathop::+ {*}$sizes]]
    puts $channel "leaf nets by sinks: [join [lmap {size count} $histogram { string cat $size: $count }] {, }]"
    puts $channel [format "sinks a leaf: median %s, 90%% at most %d" [tree_report_median $sizes] [tree_report_rank $sizes 0.9]]
    puts $channel [format "span, half perimeter: median %.1f um, 90%% at most %.1f um, largest %.1f um" \
        [tree_report_median $half_perimeters] [tree_report_rank $half_perimeters 0.9] [tcl::mathfunc::max {*}$half_perimeters]]
    puts $channel [format "span, diameter: median %.1f um, 90%% at most %.1f um, largest %.1f um" \
        [tree_report_median $diameters] [tree_report_rank $diameters 0.9] [tcl::mathfunc::max {*}$diameters]]

    puts $channel ""
    puts $channel [format "%-32s %6s %14s %12s" net sinks "half perimeter" diameter]
    foreach leaf [lsort -real -decreasing -index 2 $leaves] {
        puts $channel [format "%-32s %6d %14.1f %12.1f" {*}$leaf]
    }
    close $channel
}

# Read-only trial on a built tree
# With TREE_REPORT_DB set, the database is loaded as the grade's tree stage
# loads it and reported to TREE_REPORT, and nothing is written back.
if {[info exists ::env(TREE_REPORT_DB)] && $::env(TREE_REPORT_DB) ne ""} {
    source flow/settings.tcl
    source flow/g160/settings.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(TREE_REPORT_DB)
    set ::clock_tree_built 1
    read_sdc $func_sdc
    source $rc_file
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    tree_report $::env(TREE_REPORT)
}
