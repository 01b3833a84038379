# Port timing of nembus_aoa in one mode at one corner, from the routed block or from a Liberty model

source flow/settings.tcl

proc fail {text} {
    puts "FAIL port_timing: $text"
    exit 1
}

foreach name {PORT_MODE PORT_CORNER PORT_SDC PORT_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(PORT_SDC)]} {
    fail "cannot read $::env(PORT_SDC)"
}
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)

# Design
# The routed block is its netlist with the corner's SPEF. A model is wrapped in
# a shell with the block's ports, made from the model's own pins.
if {[info exists ::env(PORT_MODEL)] && $::env(PORT_MODEL) ne ""} {
    set side model
    if {![file readable $::env(PORT_MODEL)]} {
        fail "cannot read $::env(PORT_MODEL)"
    }
    read_liberty $::env(PORT_MODEL)
    set cell [lindex [get_lib_cells */$design] 0]
    if {$cell eq ""} {
        fail "$::env(PORT_MODEL) has no cell $design"
    }
    set widths {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
            set width [expr {$bit + 1}]
        } else {
            set width 0
        }
        if {![dict exists $widths $name] || $width > [dict get $widths $name]} {
            dict set widths $name $width
        }
        dict set directions $name [get_property $pin direction]
    }
    set shell [file rootname $::env(PORT_TABLE)]_shell.v
    set channel [open $shell w]
    puts $channel "module ${design}_shell ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
    puts $channel "  $design model ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $shell
    link_design ${design}_shell
} else {
    set side block
    foreach name {PORT_NETLIST PORT_SPEF} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            fail "cannot read $name"
        }
    }
    foreach lib [dict get $corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $::env(PORT_NETLIST)
    link_design $design
    read_spef $::env(PORT_SPEF)
}

# Conditions
# Each figure is a bare arc, read from a slack: every input arrives at the clock
# edge and every output is required at it, with no uncertainty and no input
# driver. From the mode's constraints that the model was written with, both
# sides take the case analysis, the output loads, the false paths and the
# derates.
# The models hold the derates in their setup and hold arcs already, while their
# clock-to-output arcs take them where the model is used, as here.
set period 10.0
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]

set channel [open $::env(PORT_SDC)]
set kept {set_case_analysis set_load set_false_path set_timing_derate}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\w+)} $line -> command] && $command in $kept} {
        eval $line
    }
}
close $channel

set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# Figures
# Inputs: setup and hold constraints against clk. Outputs: clock-to-output
# delays, latest and earliest. A port with no timed path has none.
proc figure {slack scale offset} {
    if {$slack eq "INF" || abs($slack) > 1e20} {
        return none
    }
    format %.4f [expr {$offset + $scale * $slack}]
}

set table [open $::env(PORT_TABLE) w]
puts $table "# $side $mode $corner"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port eq "clk"} continue
    set object [get_ports $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] ne "X"} {
        puts $table "$port constant constant"
        continue
    }
    foreach edge {rise fall} {
        set late [get_property $object slack_max_$edge]
        set early [get_property $object slack_min_$edge]
        if {[get_property $object direction] eq "input"} {
            puts $table "$port setup_$edge [figure $late -1 $period]"
            puts $table "$port hold_$edge [figure $early -1 0]"
        } else {
            puts $table "$port delay_max_$edge [figure $late -1 $period]"
            puts $table "$port delay_min_$edge [figure $early 1 0]"
        }
    }
}
close $table
puts "port_timing: $side in $mode mode at the $corner corner written to $::env(PORT_TABLE)"
