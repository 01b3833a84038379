# Clock insertion delay and skew of a nembus_aoa layout at one corner

source flow/settings.tcl

set insertion_limit_ns 2.7
set skew_limit_ns 0.6

proc fail {text} {
    puts "FAIL clock_tree: $text"
    exit 1
}

foreach name {CHECK_DEF CLOCK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists $corner_libs $corner]} {
    fail "no corner named $corner"
}

# Release bounds
# Each bound is optional and checked beside the locked limits. CLOCK_RAM_LEADS
# is "report" for every RAM clock pin's lead over its read registers, or
# "window" to hold each lead between CLOCK_RAM_LEAD_MIN_NS and the ceiling that
# CLOCK_SKEW_LIMIT_NS leaves it.
set bounds {}
foreach {name key} {CLOCK_SKEW_LIMIT_NS skew CLOCK_SPREAD_LIMIT_NS spread CLOCK_RAM_LEAD_MIN_NS lead_min} {
    if {![info exists ::env($name)] || $::env($name) eq ""} continue
    if {![string is double -strict $::env($name)] || $::env($name) < 0.0} {
        fail "$name is $::env($name)"
    }
    dict set bounds $key $::env($name)
}
set ram_leads ""
if {[info exists ::env(CLOCK_RAM_LEADS)]} {
    set ram_leads $::env(CLOCK_RAM_LEADS)
}
if {$ram_leads ni {"" report window}} {
    fail "CLOCK_RAM_LEADS is $ram_leads, not report or window"
}
if {$ram_leads eq "window" && !([dict exists $bounds skew] && [dict exists $bounds lead_min])} {
    fail "the RAM lead window needs CLOCK_SKEW_LIMIT_NS and CLOCK_RAM_LEAD_MIN_NS"
}
if {[dict exists $bounds lead_min] && $ram_leads ne "window"} {
    fail "CLOCK_RAM_LEAD_MIN_NS is set without CLOCK_RAM_LEADS=window"
}
set extended [expr {[dict size $bounds] || $ram_leads ne ""}]

set sdc $func_sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
}
foreach file [list $::env(CHECK_DEF) $sdc] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
    read_db $::env(CHECK_DEF)
} else {
    read_def $::env(CHECK_DEF)
}

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file readable $::env(CHECK_SPEF)]} {
        fail "cannot read $::env(CHECK_SPEF)"
    }
    read_spef $::env(CHECK_SPEF)
    set parasitics spef
} else {
    source $rc_file
    estimate_parasitics -placement
    set parasitics placement
}

# Clock sinks
# Every register clock pin, and every clock pin of a RAM, including the BIST
# clocks, which no register check reaches.
set sinks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
}
set ram_pins {}
set ram_cells {}
foreach ram [get_cells -filter "is_memory"] {
    dict set ram_cells [get_full_name $ram] $ram
    foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            dict set ram_pins [get_full_name $pin] [get_full_name $ram]
        }
    }
}
if {![dict size $sinks]} {
    fail "no clock pins found"
}

# Arrivals
# Insertion counts from the clock port, so the driving cell outside the block
# is left out. Both figures use the late arrival at each pin, with the OCV
# derate of the constraints, which makes the skew a little pessimistic.
set clock_port [sta::get_port_pin [get_ports clk]]
set source_arrival [get_property $clock_port arrival_max_rise]
if {$source_arrival eq "" || ![string is double $source_arrival]} {
    fail "clk has no arrival"
}
set latest ""
set earliest ""
set unclocked {}
set arrivals {}
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e10} {
        lappend unclocked $name
        continue
    }
    set arrival [expr {$arrival - $source_arrival}]
    dict set arrivals $name $arrival
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] clock pins have no arrival, such as [lindex $unclocked 0]"
}

set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set suffix [expr {$corner eq "slow" ? "" : "_$corner"}]
puts "clock_corner $corner"
puts "clock_parasitics $parasitics"
puts "clock_sinks [dict size $sinks]"
puts "clock_latest_pin [lindex $latest 1]"
puts "clock_earliest_pin [lindex $earliest 1]"
puts [format "clock_insertion_max%s_ns %.3f" $suffix $insertion]
puts [format "clock_insertion_min%s_ns %.3f" $suffix [lindex $earliest 0]]
puts [format "clock_skew%s_ns %.3f" $suffix $skew]

set failures 0
if {$insertion > $insertion_limit_ns} {
    puts [format "FAIL clock_tree: insertion %.3f ns at %s is over %.1f ns" $insertion [lindex $latest 1] $insertion_limit_ns]
    incr failures
}
if {$skew > $skew_limit_ns} {
    puts [format "FAIL clock_tree: skew %.3f ns at %s is over %.1f ns" $skew $corner $skew_limit_ns]
    incr failures
}
if {!$extended} {
    if {$failures} {
        exit 1
    }
    puts [format "PASS clock_tree: insertion %.3f ns, skew %.3f ns at %s" $insertion $skew $corner]
    exit 0
}

# Register clock pins
# The spread leaves the RAM clock pins out, which lead on purpose.
set register_latest ""
set register_earliest ""
dict for {name arrival} $arrivals {
    if {[dict exists $ram_pins $name]} continue
    if {$register_latest eq "" || $arrival > [lindex $register_latest 0]} {
        set register_latest [list $arrival $name]
    }
    if {$register_earliest eq "" || $arrival < [lindex $register_earliest 0]} {
        set register_earliest [list $arrival $name]
    }
}
if {$register_latest eq ""} {
    fail "no register clock pins found"
}
set spread [expr {[lindex $register_latest 0] - [lindex $register_earliest 0]}]
puts "clock_register_latest_pin [lindex $register_latest 1]"
puts "clock_register_earliest_pin [lindex $register_earliest 1]"
puts [format "clock_register_spread%s_ns %.3f" $suffix $spread]

if {[dict exists $bounds skew] && $skew > [dict get $bounds skew]} {
    puts [format "FAIL clock_tree: skew %.3f ns at %s is over the %.3f ns bound" $skew $corner [dict get $bounds skew]]
    incr failures
}
if {[dict exists $bounds spread] && $spread > [dict get $bounds spread]} {
    puts [format "FAIL clock_tree: register spread %.3f ns at %s is over the %.3f ns bound (%s to %s)" \
        $spread $corner [dict get $bounds spread] [lindex $register_earliest 1] [lindex $register_latest 1]]
    incr failures
}

# RAM clock leads
# Each RAM clock pin leads the mean late arrival at the registers that its
# RAM's read data goes to. When that pin is the earliest sink, the skew is its
# lead plus the latest register's distance above that mean, so the skew bound
# less that distance is the most lead the pin may have.
set leads {}
if {$ram_leads ne ""} {
    if {![dict size $ram_pins]} {
        fail "no RAM clock pins found"
    }
    set register_clock {}
    dict for {name pin} $sinks {
        if {[dict exists $ram_pins $name]} continue
        dict set register_clock [get_full_name [get_cells -of_objects $pin]] $name
    }
    set register_mean {}
    dict for {ram cell} $ram_cells {
        set register_arrivals {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {![string match *DOUT* [get_name $output]]} continue
            foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
                set reader [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $register_clock $reader]} {
                    dict set register_arrivals $reader [dict get $arrivals [dict get $register_clock $reader]]
                }
            }
        }
        if {![dict size $register_arrivals]} {
            fail "$ram has no read registers"
        }
        set values [dict values $register_arrivals]
        dict set register_mean $ram [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [llength $values]]
    }
    dict for {pin ram} $ram_pins {
        lassign [dict get $register_mean $ram] mean count
        set lead [expr {$mean - [dict get $arrivals $pin]}]
        lappend leads $lead
        set line [format "clock_ram_lead%s_ns %s %.3f (arrival %.3f, %d read registers at mean %.3f" \
            $suffix $pin $lead [dict get $arrivals $pin] $count $mean]
        if {![dict exists $bounds skew]} {
            puts "$line)"
            continue
        }
        set ceiling [expr {[dict get $bounds skew] - ([lindex $register_latest 0] - $mean)}]
        puts [format "%s, ceiling %.3f)" $line $ceiling]
        if {$ram_leads ne "window"} continue
        if {$lead < [dict get $bounds lead_min]} {
            puts [format "FAIL clock_tree: %s leads its read registers by %.3f ns at %s, under the %.3f ns floor" \
                $pin $lead $corner [dict get $bounds lead_min]]
            incr failures
        }
        if {$lead > $ceiling} {
            puts [format "FAIL clock_tree: %s leads its read registers by %.3f ns at %s, over its ceiling of %.3f ns" \
                $pin $lead $corner $ceiling]
            incr failures
        }
    }
}

if {$failures} {
    exit 1
}
set summary [format "insertion %.3f ns, skew %.3f ns, register spread %.3f ns" $insertion $skew $spread]
if {[llength $leads]} {
    append summary [format ", RAM leads %.3f to %.3f ns" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}
append summary " at $corner"
set checked [lmap {key label} {skew skew spread "register spread"} { if {![dict exists $bounds $key]} continue; set label }]
if {$ram_leads eq "window"} {
    lappend checked "RAM lead window"
}
if {[llength $checked]} {
    append summary ", within the bounds on [join $checked {, }]"
}
puts "PASS clock_tree: $summary"
