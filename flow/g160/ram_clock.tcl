# RAM clock pins and their read registers

proc ram_clock_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

# Clock pins of the registers that a RAM's read data goes to
proc read_register_clocks {inst} {
    set clocks {}
    foreach iterm [$inst getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register eq $inst || ![[$register getMaster] isSequential]} continue
            lappend clocks "[$register getName]/CLK"
        }
    }
    lsort -unique $clocks
}

proc late_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc ram_clock_report {rams path} {
    set channel [open $path w]
    puts $channel [format "%-26s %8s %8s %8s %8s %7s" pin arrival "reg min" "reg mean" "reg max" lead]
    foreach inst $rams {
        set registers [lmap pin [read_register_clocks $inst] { late_arrival $pin }]
        set register_mean [mean $registers]
        foreach iterm [ram_clock_pins $inst] {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set arrival [late_arrival $pin]
            puts $channel [format "%-26s %8.3f %8.3f %8.3f %8.3f %7.3f" $pin $arrival \
                [tcl::mathfunc::min {*}$registers] $register_mean [tcl::mathfunc::max {*}$registers] \
                [expr {$register_mean - $arrival}]]
        }
    }
    close $channel
    set channel [open $path]
    puts [read $channel]
    close $channel
}
