# Hand-off SDC of one mode at one corner, with numeric port delays

source flow/settings.tcl

proc fail {text} {
    puts "FAIL handoff_sdc: $text"
    exit 1
}

foreach name {HANDOFF_CORNER HANDOFF_SDC HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {HANDOFF_SDC HANDOFF_NETLIST HANDOFF_SPEF} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)
if {![dict exists $corner_libs $corner]} {
    fail "no libraries for the $corner corner"
}

# Routed block
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Commands
# Every command of the project's SDC is run here in its order, as read_sdc would
# run it, and written out again. Only the lines that measure the clock tree are
# replaced. Anything that cannot be carried over as it stands stops the script.
set output {}
set references {}

proc run {command} {
    if {[catch {uplevel #0 $command} message]} {
        fail "\"$command\" failed: $message"
    }
}

proc emit {line} {
    lappend ::output $line
}

# A comment right above a dropped command belongs to it.
proc drop_comment {} {
    while {[string index [lindex $::output end] 0] eq "#"} {
        set ::output [lrange $::output 0 end-1]
    }
}

proc handle_commands {text} {
    set command ""
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} continue
        handle [string trim $command]
        set command ""
    }
    if {[string trim $command] ne ""} {
        fail "unfinished command \"[string trim $command]\""
    }
}

proc handle {command} {
    if {$command eq "" || [string index $command 0] eq "#"} {
        emit $command
        return
    }

    # The arrival helper is needed in this session only.
    if {[regexp {^source\s+(\S+)$} $command -> path]} {
        run $command
        if {[file tail $path] ne "sdc.tcl" || [info commands at_mean_arrival] eq ""} {
            fail "cannot carry over \"$command\""
        }
        drop_comment
        return
    }

    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $command -> name clock]} {
        run $command
        add_reference $name $clock [set ::$name]
        drop_comment
        return
    }

    # Conditions are decided here, with the clock tree built.
    if {[regexp {^if\s} $command]} {
        if {[catch {llength $command} count]} {
            fail "cannot read \"$command\""
        }
        if {$count == 3} {
            lassign $command - condition body
            set other ""
        } elseif {$count == 5 && [lindex $command 3] eq "else"} {
            lassign $command - condition body - other
        } else {
            fail "cannot carry over \"$command\""
        }
        if {[catch {uplevel #0 [list expr $condition]} taken]} {
            fail "cannot decide \"$condition\": $taken"
        }
        handle_commands [string trim [expr {$taken ? $body : $other}]]
        return
    }

    if {[regexp {\{\*\}\$(\w+)} $command -> name]} {
        emit [port_delay $command $name]
        run $command
        return
    }

    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}} $command]} {
        fail "cannot carry over \"$command\""
    }
    run $command
    emit $command
}

# Reference arrivals
# OpenSTA times a -max delay from the reference pin's late arrival and a -min
# delay from its early one, for outputs too, and takes no reconvergence credit
# for either. A delay from the clock port must therefore add that arrival to an
# input budget and subtract it from an output budget, since an output is then
# required later.
proc add_reference {name clock words} {
    if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
        fail "at_mean_arrival $clock gave \"$words\", without a reference pin"
    }
    set pin [lindex $words 3]
    set clock [lindex $words 1]
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    lassign [lmap edge $waveform { sta::time_sta_ui $edge }] rise fall
    foreach side {max min} {
        set arrival [get_property $pin arrival_${side}_rise]
        if {![string is double -strict $arrival] || $arrival < $rise || $arrival >= $fall} {
            fail "[get_full_name $pin] has no $side arrival of the rising edge of $clock"
        }
        dict set ::references $name $side [expr {$arrival - $rise}]
    }
    dict set ::references $name clock $clock
    dict set ::references $name pin [get_full_name $pin]
}

proc port_delay {command name} {
    if {![dict exists $::references $name]} {
        fail "\$$name in \"$command\" is no reference arrival"
    }
    if {![regexp {^set_(input|output)_delay\s} $command -> direction]} {
        fail "cannot carry over \"$command\""
    }
    if {[regexp -- {-clock|-reference_pin|-add_delay|-network_latency_included|-source_latency_included} \
            [string map [list "\{*\}\$$name" ""] $command]]} {
        fail "cannot carry over \"$command\" with its own clock options"
    }
    set sides [regexp -all -inline -- {\s-(max|min)\s+(\S+)} $command]
    if {[llength $sides] != 3} {
        fail "\"$command\" needs exactly one of -max and -min"
    }
    lassign $sides whole side budget
    if {![string is double -strict $budget]} {
        fail "the budget \"$budget\" in \"$command\" is not a number"
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set delay [format %.6f [expr {$budget + $sign * [dict get $::references $name $side]}]]
    set line [string map [list "\{*\}\$$name" "-clock [dict get $::references $name clock]"] $command]
    set at [string first $whole $line]
    string replace $line $at [expr {$at + [string length $whole] - 1}] " -$side $delay"
}

set channel [open $source_sdc]
handle_commands [read $channel]
close $channel

if {[dict size $references] != 1} {
    fail "$source_sdc measures [dict size $references] reference arrivals, where one was expected"
}
set reference [lindex [dict values $references] 0]

# Output
set header [list \
    "# Generated by flow/handoff_sdc.tcl from $source_sdc for the $corner corner." \
    [format "# Input delays add and output delays subtract the arrival of %s at %s, %.6f ns late (-max) and %.6f ns early (-min)." \
        [dict get $reference clock] [dict get $reference pin] [dict get $reference max] [dict get $reference min]] \
    ""]
set lines $header
foreach line $output {
    if {$line ne "" || [lindex $lines end] ne ""} {
        lappend lines $line
    }
}
set text [join $lines "\n"]\n

# A chip team reads this file with its own tools, so nothing may point into this
# machine or need the arrival helper.
foreach pattern {/opt/ /work/ /var/ /tmp/ /home/ /root/} {
    if {[regexp -line -- ".*$pattern.*" $text line]} {
        fail "the output names a local path in \"$line\""
    }
}
set commands [join [lsearch -all -inline -not -regexp $lines {^\s*#}] "\n"]
foreach pattern {{^\s*source\M} {\{\*\}} at_mean_arrival clock_tree_built} {
    if {[regexp -line -- ".*$pattern.*" $commands line]} {
        fail "the output still holds \"$line\""
    }
}

set channel [open $::env(HANDOFF_OUT) w]
puts -nonewline $channel $text
close $channel
puts [format "handoff_sdc: %s at the %s corner written to %s, reference %s late %.6f early %.6f" \
    $source_sdc $corner $::env(HANDOFF_OUT) [dict get $reference pin] [dict get $reference max] [dict get $reference min]]
