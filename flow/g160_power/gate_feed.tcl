# Gated branches of release 2.4
#
# Each clock gate drives a subtree of its own. A gate's registers must arrive
# no later than release 2.3's latest register did at the same stage, so a gate
# whose registers are late is fed from an earlier tree net, tried on estimated
# wires as the RAM branches are.

# Registers below a net, through buffers and inverters
proc gated_registers {net} {
    set registers {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue here]
        if {[$here getName] in $seen} continue
        lappend seen [$here getName]
        foreach iterm [$here getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_inv_* $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$iterm isClocked]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}

proc clock_gates {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set inst
    }
}

# Latest and mean arrival of a gate's registers, less the arrival at clk
proc gate_arrivals {gate} {
    set source [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
    set arrivals [lmap pin [gated_registers [[$gate findITerm GCLK] getNet]] {
        expr {[late_arrival $pin] - $source}
    }]
    set clock [expr {[late_arrival "[$gate getName]/CLK"] - $source}]
    list [llength $arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] $clock \
        [tcl::mathfunc::min {*}$arrivals]
}

# Registers that no gate drives, less the arrival at clk
proc free_register_arrivals {} {
    set source [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
    set gated {}
    foreach gate [clock_gates] {
        foreach pin [gated_registers [[$gate findITerm GCLK] getNet]] {
            dict set gated $pin 1
        }
    }
    set arrivals {}
    foreach pin [gated_registers [[ord::get_db_block] findNet clk]] {
        set master [[[ord::get_db_block] findInst [file dirname $pin]] getMaster]
        if {[dict exists $gated $pin] || [$master isBlock] || [string match sg13g2_slgcp_* [$master getName]]} continue
        lappend arrivals [expr {[late_arrival $pin] - $source}]
    }
    list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc gated_branch_report {path bound} {
    estimate_parasitics -placement
    set source [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
    lassign [free_register_arrivals] count free_earliest free_mean free_latest
    set channel [open $path w]
    puts $channel "Gated branches, late arrivals at the slow corner less the arrival at clk"
    puts $channel [format "latest register, gated or not: %.3f ns" [expr {[latest_register] - $source}]]
    puts $channel [format "registers behind no gate: %d, %.3f to %.3f ns, mean %.3f ns" $count $free_earliest $free_latest \
        $free_mean]
    puts $channel [format "release 2.3's latest register on its built tree: %.3f ns" $bound]
    puts $channel [format "%-46s %-24s %9s %7s %7s %7s %7s %9s %9s" gate "clock net" registers gate earliest mean \
        latest "over free" "over 2.3"]
    set late 0
    set late_bound 0
    foreach gate [clock_gates] {
        lassign [gate_arrivals $gate] registers latest mean clock earliest
        set over_free [expr {$latest - $free_latest}]
        set over_bound [expr {$latest - $bound}]
        if {$over_free > 0.0005} {
            incr late
        }
        if {$over_bound > 0.0005} {
            incr late_bound
        }
        puts $channel [format "%-46s %-24s %9d %7.3f %7.3f %7.3f %7.3f %9.3f %9.3f" [$gate getName] \
            [[[$gate findITerm CLK] getNet] getName] $registers $clock $earliest $mean $latest $over_free $over_bound]
    }
    puts $channel "gates with registers later than the latest register behind no gate: $late"
    puts $channel "gates with registers later than release 2.3's latest register: $late_bound"
    close $channel
    return $late
}

# Move a gate's clock input to the tap, and read its registers and those
# behind no gate
proc gate_feed_try {gate tap_name} {
    set block [ord::get_db_block]
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect [$block findNet $tap_name]
    estimate_parasitics -placement
    lassign [gate_arrivals $gate] count latest mean clock earliest
    lassign [free_register_arrivals] - - - free_latest
    list $latest $mean $earliest $free_latest [expr {[latest_register] - [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]}]
}

# A gate whose registers fall outside the window of the registers behind no
# gate is fed from the tree net that lands them nearest those registers' mean,
# where the registers behind no gate come no later for it.
proc gate_feed {} {
    global gate_feed_reach_um gate_feed_trials gate_feed_above_ns gate_feed_below_ns
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set source [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
    estimate_parasitics -placement
    lassign [free_register_arrivals] count free_earliest free_mean free_latest
    set low [expr {$free_earliest - $gate_feed_below_ns}]
    set high [expr {$free_latest + $gate_feed_above_ns}]
    puts [format "gate feed: %d registers behind no gate at %.3f to %.3f ns, mean %.3f ns; window %.3f to %.3f ns" \
        $count $free_earliest $free_latest $free_mean $low $high]
    foreach gate [clock_gates] {
        lassign [gate_arrivals $gate] registers latest mean clock earliest
        if {$earliest >= $low && $latest <= $high} continue
        set home [[[$gate findITerm CLK] getNet] getName]
        set want [expr {$clock - ($mean - $free_mean)}]
        lassign [$gate getLocation] gate_x gate_y

        # Taps of the clock's own polarity in reach, with room for a load,
        # nearest the arrival wanted first
        set taps {}
        dict for {tap_name inverted} [clock_net_parity] {
            if {$inverted || $tap_name eq $home || [string match ram_branch_* $tap_name]} continue
            set tap [$block findNet $tap_name]
            if {[net_loads $tap] >= 8} continue
            lassign [net_driver_xy $tap] x y
            if {hypot($x - $gate_x, $y - $gate_y) / $dbu > $gate_feed_reach_um} continue
            set arrival [net_driver_arrival $tap]
            if {$arrival eq ""} continue
            lappend taps [list [expr {abs($arrival - $source - $want)}] $tap_name]
        }
        puts [format "gate feed: %s, %d registers %.3f to %.3f ns on %s, clock pin %.3f ns, wanted %.3f ns, %d taps" \
            [$gate getName] $registers $earliest $latest $home $clock $want [llength $taps]]
        set overall [expr {[latest_register] - $source}]
        set best [list [expr {abs($mean - $free_mean)}] $home $latest $earliest 0]
        foreach entry [lrange [lsort -real -index 0 $taps] 0 [expr {$gate_feed_trials - 1}]] {
            set tap_name [lindex $entry 1]
            lassign [gate_feed_try $gate $tap_name] tried_latest tried_mean tried_earliest tried_free tried_overall
            set inside [expr {$tried_earliest >= $low && $tried_latest <= $high && $tried_free <= $free_latest + 0.001
                && $tried_overall <= $overall + 0.001}]
            puts [format "gate feed:   on %-24s registers %.3f to %.3f ns, behind no gate up to %.3f ns%s" \
                $tap_name $tried_earliest $tried_latest $tried_free [expr {$inside ? "" : ", refused"}]]
            set miss [expr {abs($tried_mean - $free_mean)}]
            if {$inside && (![lindex $best 4] || $miss < [lindex $best 0])} {
                set best [list $miss $tap_name $tried_latest $tried_earliest 1]
            }
        }
        lassign $best miss tap_name
        gate_feed_try $gate $tap_name
        set old [$block findNet $home]
        if {$tap_name ne $home && [net_loads $old] == 0} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                puts "gate feed: [$driver getName] has no loads left and is removed"
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old
        }
        puts [format "gate feed: %s kept on %s, registers %.3f to %.3f ns" [$gate getName] $tap_name \
            [lindex $best 3] [lindex $best 2]]
    }
    estimate_parasitics -placement
}
