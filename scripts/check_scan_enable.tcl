# When scan_en may switch between shift and capture, at one corner

source flow/settings.tcl

proc fail {text} {
    puts "FAIL scan_enable: $text"
    exit 1
}

foreach name {SCAN_EN_CORNER SCAN_EN_NETLIST SCAN_EN_SPEF SCAN_EN_SDC SCAN_EN_SWITCH_NS SCAN_EN_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {SCAN_EN_NETLIST SCAN_EN_SPEF SCAN_EN_SDC} {
    if {![file readable $::env($name)]} {
        fail "cannot read $::env($name)"
    }
}
set corner $::env(SCAN_EN_CORNER)
set switch $::env(SCAN_EN_SWITCH_NS)
if {![dict exists $corner_libs $corner]} {
    fail "no libraries for the $corner corner"
}
if {![string is double -strict $switch]} {
    fail "SCAN_EN_SWITCH_NS is $switch"
}

# Shift constraints with scan_en free
# Every mode holds scan_en by case analysis, so its own switching is timed
# here from the shift constraints without that line.
set channel [open $::env(SCAN_EN_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set held [lsearch -all -regexp $lines {^set_case_analysis [01] \[get_ports scan_en\]$}]
if {[llength $held] != 1} {
    fail "$::env(SCAN_EN_SDC) holds scan_en in [llength $held] lines, one expected"
}
file mkdir $::env(SCAN_EN_WORK)
set free_sdc $::env(SCAN_EN_WORK)/scan_en_free_$corner.sdc
set channel [open $free_sdc w]
puts $channel [join [lreplace $lines [lindex $held 0] [lindex $held 0]] "\n"]
close $channel

# Routed block
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_verilog $::env(SCAN_EN_NETLIST)
link_design $design
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $free_sdc

# Window
# With scan_en changing at the clk edge at the pin, the setup slack is the
# latest change after an edge and the hold slack, negated, the earliest.
set port [get_ports scan_en]
set_input_delay 0.0 -clock clk $port
set setup [get_property $port slack_max]
set hold [get_property $port slack_min]
foreach slack [list $setup $hold] {
    if {$slack eq "INF" || abs($slack) > 1e20} {
        fail "scan_en has no timed path at the $corner corner"
    }
}
set earliest [expr {-$hold}]
set latest $setup
puts [format "scan_enable_window_ns %s %.3f %.3f" $corner $earliest $latest]
if {$switch < $earliest || $switch > $latest} {
    fail [format "scan_en switching %.3f ns after a clk edge is outside %.3f to %.3f ns at the %s corner" \
        $switch $earliest $latest $corner]
}
puts [format "PASS scan_enable: switching %.3f ns after a clk edge lies within %.3f to %.3f ns at the %s corner" \
    $switch $earliest $latest $corner]
