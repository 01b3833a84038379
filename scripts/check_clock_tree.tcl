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
foreach ram [get_cells -filter "is_memory"] {
    foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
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
dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e10} {
        lappend unclocked $name
        continue
    }
    set arrival [expr {$arrival - $source_arrival}]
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
if {$failures} {
    exit 1
}
puts [format "PASS clock_tree: insertion %.3f ns, skew %.3f ns at %s" $insertion $skew $corner]
