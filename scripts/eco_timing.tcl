# Timing of what the release 2.2 ECO touched, at one corner: setup and hold at
# the RAM pins on the used spares' nets, and recovery and removal at the reset
# pins on them, the delayed branches among them

source flow/settings.tcl

proc fail {text} {
    puts "FAIL eco_timing: $text"
    exit 1
}

foreach name {ECO_TIMING_NETLIST ECO_TIMING_SPEF ECO_TIMING_SDC ECO_TIMING_CORNER ECO_TIMING_RECORD ECO_TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {ECO_TIMING_NETLIST ECO_TIMING_SPEF ECO_TIMING_SDC ECO_TIMING_RECORD} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}
set corner $::env(ECO_TIMING_CORNER)
if {![dict exists $corner_libs $corner]} {
    fail "no corner $corner"
}

foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(ECO_TIMING_NETLIST)
link_design $design
read_spef $::env(ECO_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Pins that the ECO's record puts on new nets, and the loads of those nets
set nets {}
set channel [open $::env(ECO_TIMING_RECORD)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
    lassign [split $line ,] instance kind master role pin net
    if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
    }
}
close $channel
if {![llength $nets]} {
    fail "$::env(ECO_TIMING_RECORD) lists no net"
}

set ram_pins {}
set reset_pins {}
foreach name $nets {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        fail "no net $name in $::env(ECO_TIMING_NETLIST)"
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $ram_masters} {
            lappend ram_pins $pin
        } elseif {[get_property $pin lib_pin_name] eq "RESET_B" && ![string match spare_* [get_full_name $cell]]} {
            lappend reset_pins $pin
        }
    }
}
if {![llength $ram_pins] || ![llength $reset_pins]} {
    fail "[llength $ram_pins] RAM pins and [llength $reset_pins] reset pins on the changed nets"
}

set report [open $::env(ECO_TIMING_REPORT) w]
puts $report "eco_timing at the $corner corner: [llength $ram_pins] RAM pins, [llength $reset_pins] reset pins"
puts $report "pin check slack_ns"
set worst 1e9
set misses 0
proc note {report pin check slack} {
    upvar worst worst misses misses
    if {$slack eq "INF" || $slack eq ""} {
        fail "[get_full_name $pin] has no $check check"
    }
    puts $report [format "%s %s %.3f" [get_full_name $pin] $check $slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
        incr misses
    }
}
foreach pin $ram_pins {
    note $report $pin setup [get_property $pin slack_max]
    note $report $pin hold [get_property $pin slack_min]
}
foreach pin $reset_pins {
    note $report $pin recovery [get_property $pin slack_max]
    note $report $pin removal [get_property $pin slack_min]
}
close $report

foreach pin [lrange $reset_pins 0 0] {
    report_checks -to $pin -path_delay max -format full_clock_expanded
    report_checks -to $pin -path_delay min -format full_clock_expanded
}
foreach pin $ram_pins {
    report_checks -to $pin -path_delay max -format full_clock_expanded
    report_checks -to $pin -path_delay min -format full_clock_expanded
}
if {$misses > 0} {
    fail [format "%d checks below zero at the %s corner, worst %.3f ns" $misses $corner $worst]
}
puts [format "PASS eco_timing: %d RAM pins and %d reset pins meet setup, hold, recovery and removal at the %s corner, worst %.3f ns" \
    [llength $ram_pins] [llength $reset_pins] $corner $worst]
