# A model with late clock-to-output arcs on some pins, made from a good one
# usage: tclsh late_model_arcs.tcl GOOD.lib BAD.lib PIN_PATTERN DELAY_NS

lassign $argv good bad pattern delay
set input [open $good]
set output [open $bad w]

set pin ""
set table 0
set edited 0
set lines {}
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
        set table [string match $pattern $pin]
    } elseif {$table && [regexp {^\s*\}} $line]} {
        set table 0
    } elseif {$table && [regexp {^(.*")([-0-9.,e]+)(".*)$} $line -> head numbers tail]} {
        set later [lmap value [split $numbers ,] { format %.5f [expr {$value + $delay}] }]
        set line $head[join $later ,]$tail
        incr edited
    }
    lappend lines $line
}
close $input
puts -nonewline $output [join $lines "\n"]
close $output
if {!$edited} {
    puts stderr "late_model_arcs: no delay table of a pin matching $pattern in $good"
    exit 1
}
puts "late_model_arcs: $edited table rows of $pattern later by $delay ns in $bad"
