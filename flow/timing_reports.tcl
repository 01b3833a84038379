# nembus_aoa timing and clock reports at the slow and fast corners

# Clock arrivals at every flop and RAM clock pin
# The session holds both corners, so the late arrival of a pin is the slow
# corner's and the early arrival the fast corner's, each with its 5% derate.
# Insertion delay is the latest late arrival, and skew is the spread of the
# arrivals of one kind over all sinks.
proc clock_sink_arrivals {} {
    set sinks {}
    foreach pin [get_pins -hierarchical *] {
        if {![get_property $pin is_register_clock]} continue
        lappend sinks $pin
    }
    set late {}
    set early {}
    foreach pin $sinks {
        lappend late [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
        lappend early [list [get_full_name $pin] [get_property $pin arrival_min_rise]]
    }
    list [lsort -real -index 1 $late] [lsort -real -index 1 $early]
}

proc report_stage_timing {stage folder} {
    file mkdir $folder
    set prefix $folder/$stage

    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
            > ${prefix}_${corner}_setup.rpt
        report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} \
            > ${prefix}_${corner}_hold.rpt
        report_clock_skew -corner $corner > ${prefix}_${corner}_skew.rpt
        report_clock_latency -corner $corner > ${prefix}_${corner}_latency.rpt
    }

    lassign [clock_sink_arrivals] late early
    set channel [open ${prefix}_clock_sinks.rpt w]
    puts $channel "pin late_arrival_slow early_arrival_fast"
    set early_of [concat {*}$early]
    foreach entry $late {
        lassign $entry name arrival
        puts $channel [format "%s %.3f %.3f" $name $arrival [dict get $early_of $name]]
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

    set channel [open ${prefix}_summary.rpt w]
    foreach corner {slow fast} {
        puts $channel [format "%-5s setup wns %7.3f  tns %9.3f  worst %7.3f" $corner \
            [worst_negative_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -max -corner $corner]]
        puts $channel [format "%-5s hold  wns %7.3f  tns %9.3f  worst %7.3f" $corner \
            [worst_negative_slack -min -corner $corner] [total_negative_slack -min -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    set slow_min [lindex $late 0 1]
    set slow_max [lindex $late end 1]
    set fast_min [lindex $early 0 1]
    set fast_max [lindex $early end 1]
    puts $channel [format "clock sinks %d" [llength $late]]
    puts $channel [format "slow  insertion %.3f to %.3f  skew %.3f  (latest %s)" \
        $slow_min $slow_max [expr {$slow_max - $slow_min}] [lindex $late end 0]]
    puts $channel [format "fast  insertion %.3f to %.3f  skew %.3f  (earliest %s)" \
        $fast_min $fast_max [expr {$fast_max - $fast_min}] [lindex $early 0 0]]
    close $channel

    set channel [open ${prefix}_summary.rpt]
    puts [read $channel]
    close $channel
    report_design_area
}

# Hold padding at the RAM inputs
# Each timed input of a RAM is traced back through buffers and delay cells to
# the register or gate that drives it, and the delay cells and buffers on the
# way are counted.
proc report_ram_inputs {stage folder} {
    set block [ord::get_db_block]
    set channel [open $folder/${stage}_ram_inputs.rpt w]
    puts $channel "pin delay_cells buffers hold_slack"
    set histogram {}
    set timed 0
    foreach ram [$block getInsts] {
        if {![[$ram getMaster] isBlock]} continue
        foreach iterm [$ram getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$ram getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin is_clock]} continue
            set slack [get_property $pin slack_min]
            if {$slack eq "" || $slack > 1e10} continue
            set delays 0
            set buffers 0
            set net [$iterm getNet]
            while {[set driver [$net getFirstOutput]] ne "NULL"} {
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]
                if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} break
                if {[string match sg13g2_dlygate* $master]} {
                    incr delays
                } elseif {[string match sg13g2_buf_* $master]} {
                    incr buffers
                } else {
                    break
                }
                set net [[lindex $inputs 0] getNet]
            }
            puts $channel "[get_full_name $pin] $delays $buffers [format %.3f $slack]"
            dict incr histogram "$delays $buffers"
            if {$timed == 0 || $slack < $least} {
                set least $slack
            }
            incr timed
        }
    }
    close $channel
    puts [format "RAM inputs: %d timed, least hold slack %.3f ns" $timed $least]
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $histogram]]] {
        lassign $key delays buffers
        puts "  $delays delay cells and $buffers buffers in front: [dict get $histogram $key] inputs"
    }
}
