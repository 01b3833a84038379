# Hold target of the stream inputs
#
# Two abutted instances are one block twice, so the west neighbour launches
# sin_X exactly as this block launches sout_X. For each of the 131 bits, the
# input's early arrival is set to the block's own sout arrival at the fast
# corner less the target, and the hold repair that follows pads the bit to
# that. The constraints are read again afterwards.

proc path_time {text label} {
    foreach line [split $text \n] {
        if {[regexp "^\\s*(-?\[0-9.\]+)\\s+$label\\s*$" $line -> value]} {
            return $value
        }
    }
    error "stream hold: no '$label' in the path report"
}

# Time at the input port where the fast corner's hold path starts
proc input_arrival {port} {
    with_output_to_variable text [list report_checks -path_delay min -corner fast -from [get_ports $port] -digits 4]
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^] input external delay} $line -> value]} {
            return $value
        }
    }
    error "stream hold: no input delay in the hold path from $port"
}

proc output_arrival {port} {
    with_output_to_variable text [list report_checks -path_delay min -corner fast -to [get_ports $port] -digits 4]
    path_time $text "data arrival time"
}

proc stream_hold_budget {} {
    global stream_hold_target_ns
    set outside [at_mean_arrival clk]
    set count 0
    set tightest ""
    foreach port [get_ports {sin_data* sin_valid sin_dwell sin_pkt}] {
        set name [get_full_name $port]
        set partner [string map {sin_ sout_} $name]
        set launch [output_arrival $partner]
        set reference [input_arrival $name]
        set delay [expr {$launch - $reference - $stream_hold_target_ns}]
        set_input_delay {*}$outside -min $delay $port
        incr count
        if {$tightest eq "" || $delay < [lindex $tightest 0]} {
            set tightest [list $delay $name]
        }
    }
    puts [format "stream hold: %d inputs, early input delay from %.3f ns (%s) for a flat hold of %.2f ns" \
        $count {*}$tightest $stream_hold_target_ns]
}
