# Two abutted nembus_aoa instances on their Liberty models, stream paths at one corner

proc fail {text} {
    puts "FAIL abutment: $text"
    exit 1
}

foreach name {ABUT_CORNER ABUT_MODEL ABUT_NETLIST ABUT_SDC} {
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

read_liberty $::env(ABUT_MODEL)
read_verilog $::env(ABUT_NETLIST)
link_design nembus_aoa_pair

# Clock and variation
# The period, the uncertainty and the derates are those of the functional
# constraints. Both instances take clk from one source with the same arrival,
# as the integration notes (section Abutment and the stream) assume of the
# chip's clock tree. Skew between neighbours comes off the hold margin and must
# stay within the 50 ps of hold uncertainty.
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
if {[lindex $worst_setup 0] < 0.0} {
    fail [format "setup slack %.3f ns at the %s corner on %s" [lindex $worst_setup 0] $corner [lindex $worst_setup 1]]
}
if {[lindex $worst_hold 0] < 0.0} {
    fail [format "hold slack %.3f ns at the %s corner on %s" [lindex $worst_hold 0] $corner [lindex $worst_hold 1]]
}
puts [format "PASS abutment: %d stream paths at the %s corner, setup slack %.3f ns, hold slack %.3f ns" \
    [llength $endpoints] $corner [lindex $worst_setup 0] [lindex $worst_hold 0]]
