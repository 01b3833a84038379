# Setup and hold slack of every port of the routed block, at one corner under one SDC

source flow/settings.tcl

proc fail {text} {
    puts "FAIL port_slacks: $text"
    exit 1
}

foreach name {SLACK_CORNER SLACK_SDC SLACK_NETLIST SLACK_SPEF SLACK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {SLACK_SDC SLACK_NETLIST SLACK_SPEF} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}
set corner $::env(SLACK_CORNER)
if {![dict exists $corner_libs $corner]} {
    fail "no libraries for the $corner corner"
}

# Routed block
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $design
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

# Slacks
# A port that case analysis holds is marked constant, and a port with no timed
# path has none.
proc figure {slack} {
    if {$slack eq "INF" || abs($slack) > 1e20} {
        return none
    }
    format %.6f $slack
}

set table [open $::env(SLACK_TABLE) w]
puts $table "# $::env(SLACK_SDC) $corner"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port eq "clk"} continue
    set object [get_ports $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] ne "X"} {
        puts $table "$port constant constant"
        continue
    }
    foreach edge {rise fall} {
        set setup [figure [get_property $object slack_max_$edge]]
        set hold [figure [get_property $object slack_min_$edge]]
        puts $table "$port setup_$edge $setup"
        puts $table "$port hold_$edge $hold"
        incr timed [expr {($setup ne "none") + ($hold ne "none")}]
    }
}
close $table
if {!$timed} {
    fail "no port of the block is timed under $::env(SLACK_SDC)"
}
puts "port_slacks: $timed figures under $::env(SLACK_SDC) at the $corner corner written to $::env(SLACK_TABLE)"
