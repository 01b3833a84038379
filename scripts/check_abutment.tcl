# Two abutted nembus_aoa instances on their Liberty models, stream paths at one corner

proc fail {text} {
    puts "FAIL abutment: $text"
    exit 1
}

foreach name {ABUT_CORNER ABUT_MODEL ABUT_NETLIST ABUT_SDC ABUT_SKEW_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ABUT_MODEL ABUT_NETLIST ABUT_SDC} {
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

read_liberty $::env(ABUT_MODEL)
read_verilog $::env(ABUT_NETLIST)
link_design nembus_aoa_pair

# Clock and variation
# The period, the uncertainty and the derates are those of the functional
# constraints. Both instances take clk from one source with the same arrival,
# and skew between neighbours comes off the hold slack found here (integration
# notes, section Abutment and the stream). The clock must be propagated: with
# an ideal clock the models' internal tree latency is left off the launch and
# taken off the capture, which read hold 0.14 ns better than flat timing.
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

# Stream paths
# Every stream input of the east instance must be timed from the west one.
set endpoints [get_pins east_aoa/sin_*]
if {[llength $endpoints] != 131} {
    fail "[llength $endpoints] stream pins on east_aoa, 131 expected"
}
set worst_setup ""
set worst_hold ""
foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF" || abs($setup) > 1e20 || abs($hold) > 1e20} {
        fail "[get_full_name $pin] has no timed path from west_aoa"
    }
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup [get_full_name $pin]]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold [get_full_name $pin]]
    }
}

report_checks -path_delay max -through [get_pins west_aoa/sout_*] -to $endpoints -format full_clock
report_checks -path_delay min -through [get_pins west_aoa/sout_*] -to $endpoints -format full_clock

puts [format "abutment_setup_slack_ns %s %.3f (%s)" $corner {*}$worst_setup]
puts [format "abutment_hold_slack_ns %s %.3f (%s)" $corner {*}$worst_hold]
# Either slack must cover the skew, since the east clk may lead or lag.
if {[lindex $worst_setup 0] < $skew} {
    fail [format "setup slack %.3f ns at the %s corner on %s, below the %.3f ns of skew" \
        [lindex $worst_setup 0] $corner [lindex $worst_setup 1] $skew]
}
if {[lindex $worst_hold 0] < $skew} {
    fail [format "hold slack %.3f ns at the %s corner on %s, below the %.3f ns of skew" \
        [lindex $worst_hold 0] $corner [lindex $worst_hold 1] $skew]
}
puts [format "PASS abutment: %d stream paths at the %s corner, setup slack %.3f ns, hold slack %.3f ns, both above %.3f ns of skew" \
    [llength $endpoints] $corner [lindex $worst_setup 0] [lindex $worst_hold 0] $skew]
