# A hand-off SDC with one port's budget moved, made from a good one
# usage: tclsh shifted_budget.tcl GOOD.sdc BAD.sdc PORT max|min DELTA_NS

lassign $argv good bad port side delta
set input [open $good]
set lines [split [read $input] "\n"]
close $input

# Port groups held in variables
set groups {}
foreach line $lines {
    if {[regexp {^set\s+(\w+)\s+\[get_ports\s+(.+)\]$} $line -> name patterns]} {
        dict set groups $name [join [lindex $patterns 0]]
    }
}

# The last delay of the port on that side is the one in force.
set found -1
set index 0
foreach line $lines {
    if {[regexp "^(set_(?:input|output)_delay) -clock (\\S+) -$side (\\S+) (.+)$" $line -> command clock value target]} {
        if {[regexp {^\$(\w+)$} $target -> name] && [dict exists $groups $name]} {
            set patterns [dict get $groups $name]
        } elseif {[regexp {^\[get_ports\s+(.+)\]$} $target -> patterns]} {
            set patterns [join [lindex $patterns 0]]
        } else {
            set patterns {}
        }
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $index
                set shifted "$command -clock $clock -$side [format %.6f [expr {$value + $delta}]] \[get_ports {$port}\]"
            }
        }
    }
    incr index
}
if {$found < 0} {
    puts stderr "shifted_budget: no -$side delay of $port in $good"
    exit 1
}

set output [open $bad w]
puts -nonewline $output [join [linsert $lines [expr {$found + 1}] $shifted] "\n"]
close $output
puts "shifted_budget: $shifted"
