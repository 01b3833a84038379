# Two abutted nembus_aoa instances timed flat, routed netlists with their parasitics, at one corner

source flow/settings.tcl

proc fail {text} {
    puts "FAIL abutment_flat: $text"
    exit 1
}

foreach name {ABUT_CORNER ABUT_NETLIST ABUT_SPEF ABUT_PAIR ABUT_SDC ABUT_SKEW_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ABUT_NETLIST ABUT_SPEF ABUT_PAIR ABUT_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}
set corner $::env(ABUT_CORNER)

# Skew that the chip may have between neighbours' clk pins, either way
set skew $::env(ABUT_SKEW_NS)
if {![string is double -strict $skew] || $skew < 0.0} {
    fail "ABUT_SKEW_NS is $skew"
}
if {![dict exists $corner_libs $corner]} {
    fail "no corner $corner"
}

# Design
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(ABUT_NETLIST)
read_verilog $::env(ABUT_PAIR)
link_design nembus_aoa_pair_flat
foreach instance {west_aoa east_aoa} {
    read_spef -path $instance $::env(ABUT_SPEF)
}

# Clock and variation
# Period, uncertainty and derates are the functional ones. Both clk pins are
# fed from one source with the same arrival, so the slack on the stream is
# what a chip can spend on skew between neighbours.
set channel [open $::env(ABUT_SDC)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\w+)} $line -> command] && $command in {create_clock set_clock_uncertainty set_timing_derate}} {
        eval $line
    }
}
close $channel
if {![llength [all_clocks]]} {
    fail "$::env(ABUT_SDC) creates no clock"
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_false_path -from [get_ports rst_n]

# Stream paths
# Every stream net from the west instance to the east one must be timed.
set worst_setup ""
set worst_hold ""
set count 0
foreach pin [get_pins east_aoa/sin_*] {
    incr count
    set name [get_full_name $pin]
    set slacks {}
    # A path end is freed by the next search, so its slack is read at once.
    foreach side {max min} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
        if {$path eq ""} {
            fail "$name has no timed path from west_aoa"
        }
        lappend slacks [get_property $path slack]
    }
    lassign $slacks setup hold
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup $name]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold $name]
    }
}
if {$count != 131} {
    fail "$count stream pins on east_aoa, 131 expected"
}

report_checks -path_delay min -through [get_pins [lindex $worst_hold 1]] -format full_clock_expanded
report_checks -path_delay max -through [get_pins [lindex $worst_setup 1]] -format full_clock

# Whole pair
# The worst hold of any path in the pair, inside an instance as well.
set pair_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

puts [format "abutment_flat_setup_slack_ns %s %.4f (%s)" $corner {*}$worst_setup]
puts [format "abutment_flat_hold_slack_ns %s %.4f (%s)" $corner {*}$worst_hold]
puts [format "abutment_flat_pair_hold_slack_ns %s %.4f" $corner $pair_hold]
# The stream's slacks must cover the skew, since the east clk may lead or lag.
if {[lindex $worst_setup 0] < $skew} {
    fail [format "setup slack %.3f ns at the %s corner on %s, below the %.3f ns of skew" \
        [lindex $worst_setup 0] $corner [lindex $worst_setup 1] $skew]
}
if {[lindex $worst_hold 0] < $skew} {
    fail [format "hold slack %.3f ns at the %s corner on %s, below the %.3f ns of skew" \
        [lindex $worst_hold 0] $corner [lindex $worst_hold 1] $skew]
}
if {$pair_hold < 0.0} {
    fail [format "hold slack %.3f ns inside an instance at the %s corner" $pair_hold $corner]
}
puts [format "PASS abutment_flat: %d stream paths at the %s corner, setup slack %.3f ns, hold slack %.3f ns, both above %.3f ns of skew" \
    $count $corner [lindex $worst_setup 0] [lindex $worst_hold 0] $skew]
