# RAM clock branches of release 2.4: release 2.3's step, with its two-buffer
# form tried for every RAM
#
# Once the tree is built, each RAM's clock pins leave their leaf for a buffer
# of their own, fed from a tree net that is reached from clk through buffers
# and an even number of inverters. The buffer sits at the tap's driver and
# drives the wire to the RAM, so the tree sees one small load. Tap and buffer
# are chosen by trial on estimated wires, and the read registers' mean and the
# latest register are measured again after every trial, since taking the RAM
# off its leaf and loading the tap both move them.

source flow/g160/ram_clock.tcl

# Tree nets reached from clk through buffers and inverters, with the number of
# inverters on the way
proc clock_net_parity {} {
    set block [ord::get_db_block]
    set parity [dict create]
    set queue [list [list [$block findNet clk] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $parity [$net getName]]} continue
        dict set parity [$net getName] $inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $cell]} {
                set step 0
            } elseif {[string match sg13g2_inv_* $cell]} {
                set step 1
            } else {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                lappend queue [list [$output getNet] [expr {$inverted ^ $step}]]
            }
        }
    }
    return $parity
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_loads {net} {
    llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc net_driver_arrival {net} {
    if {[$net getName] eq "clk"} {
        return [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc net_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    set box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
    list [$box xMin] [$box yMin]
}

# Lead of a RAM's clock pins over its read registers' mean, on estimated wires
proc ram_lead {inst {wires placement}} {
    estimate_parasitics -$wires
    set mean [mean [lmap pin [read_register_clocks $inst] { late_arrival $pin }]]
    set iterm [lindex [ram_clock_pins $inst] 0]
    set arrival [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    list [expr {$mean - $arrival}] $arrival $mean
}

# One trial: the buffer with the given size at the tap's driver, or, given two
# sizes, that buffer and a second one at the RAM's edge that drives the clock
# pins. On global routes the buffers are placed legally and their nets are
# routed again before the lead is read.
proc ram_branch_try {inst buffer tap_name cells trial wires} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tap [$block findNet $tap_name]
    set input [$buffer findITerm A]
    set far_net [[$buffer findITerm X] getNet]
    set near [$block findInst [$buffer getName]_near]
    if {$wires eq "global_routing"} {
        $::ram_branch_router -start_incremental
    }
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    lassign $cells cell near_cell
    if {[[$buffer getMaster] getName] ne $cell} {
        $buffer swapMaster [$db findMaster $cell]
    }
    lassign [net_driver_xy $tap] x y
    $buffer setLocation $x $y
    $input connect $tap

    # Second stage
    if {$near_cell ne "" && $near eq "NULL"} {
        set near [odb::dbInst_create $block [$db findMaster $near_cell] [$buffer getName]_near]
        set near_net [odb::dbNet_create $block [$buffer getName]_near_clk]
        $near_net setSigType CLOCK
        lassign [ram_edge_xy $inst] x y
        $near setLocation $x $y
        $near setPlacementStatus PLACED
        foreach iterm [ram_clock_pins $inst] {
            $iterm disconnect
            $iterm connect $near_net
        }
        [$near findITerm A] connect $far_net
        [$near findITerm X] connect $near_net
    } elseif {$near_cell ne ""} {
        if {[[$near getMaster] getName] ne $near_cell} {
            $near swapMaster [$db findMaster $near_cell]
        }
    } elseif {$near ne "NULL"} {
        set near_net [[$near findITerm X] getNet]
        foreach iterm [ram_clock_pins $inst] {
            $iterm disconnect
            $iterm connect $far_net
        }
        odb::dbInst_destroy $near
        odb::dbNet_destroy $near_net
    }
    if {$wires eq "global_routing"} {
        detailed_placement
        $::ram_branch_router -end_incremental
    }
    set result [ram_lead $inst $wires]
    lassign $result lead arrival mean
    set latest [latest_register]
    set iterm [lindex [ram_clock_pins $inst] 0]
    set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
    lappend result $latest $slew
    puts [format "ram branch: trial %5s %-24s %-28s arrival %.3f mean %.3f lead %.3f latest register %.3f slew %.3f" \
        $trial $tap_name [join $cells +] $arrival $mean $lead $latest $slew]
    return $result
}

# A place just off the RAM's edge at its clock pins
proc ram_edge_xy {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [iterm_center [lindex [ram_clock_pins $inst] 0]] pin_x pin_y
    set box [$inst getBBox]
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
        return [list $pin_x [expr {[$box yMin] - int(8.0 * $dbu)}]]
    }
    list $pin_x [expr {[$box yMax] + int(8.0 * $dbu)}]
}

# Latest register clock pin, RAMs aside
proc latest_register {} {
    set latest 0.0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] is_memory]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

proc ram_branch {inst} {
    global ram_branch_lead_min_ns ram_branch_lead_max_ns ram_branch_drop_ns ram_branch_cells
    global ram_branch_reach_um ram_branch_trials
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set db [ord::get_db]
    set name [string map {. _} [$inst getName]]
    set pins [ram_clock_pins $inst]
    set old_nets [lsort -unique [lmap iterm $pins { $iterm getNet }]]

    # Off the leaves
    foreach iterm $pins {
        $iterm disconnect
    }
    foreach old_net $old_nets {
        if {[net_loads $old_net] > 0} continue
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            puts "ram branch: [$driver getName] has no loads left and is removed"
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_net
    }

    # The branch buffer, which the trials place at its tap
    set net [odb::dbNet_create $block ram_branch_${name}_clk]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $ram_branch_cells 1]] ram_branch_${name}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    ram_branch_choose $inst $buffer placement $::ram_branch_drop_ns
    return $buffer
}

# How far a trial is from the aim. The lead is taken as it will route, by the
# drop of the wires at hand. Its distance from the aim counts, and so does any
# delay it gives the latest register. A lead under the floor, or over the
# ceiling that the skew target leaves this RAM, costs half a nanosecond more,
# and a clock pin slower than the slew bound a whole one, so that such trials
# are taken only if no other is at hand.
proc ram_branch_miss {lead drop mean latest latest_before slew} {
    global ram_branch_lead_min_ns ram_branch_lead_max_ns ram_branch_skew_target_ns ram_branch_slew_max_ns
    set routed [expr {$lead - $drop}]
    set aim [expr {($ram_branch_lead_min_ns + $ram_branch_lead_max_ns) / 2}]
    set ceiling [expr {$ram_branch_skew_target_ns - ($latest - $mean) - 0.005}]
    set miss [expr {abs($routed - $aim) + max(0.0, $latest - $latest_before)}]
    if {$routed < $ram_branch_lead_min_ns + 0.005 || $routed > $ceiling} {
        set miss [expr {$miss + 0.5}]
    }
    if {$slew > $ram_branch_slew_max_ns} {
        set miss [expr {$miss + 1.0}]
    }
    return $miss
}

# Tap and sizes of a RAM's branch, by trial on the given wires, aimed
# at the window's middle plus the drop that those wires show against routed
# ones
proc ram_branch_choose {inst buffer wires drop} {
    global ram_branch_lead_min_ns ram_branch_lead_max_ns ram_branch_cells
    global ram_branch_reach_um ram_branch_trials
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set net [[$buffer findITerm X] getNet]
    set input [$buffer findITerm A]
    set current [$input getNet]
    if {$current ne "NULL"} {
        set current [$current getName]
    }
    lassign [iterm_center [lindex [ram_clock_pins $inst] 0]] pin_x pin_y
    set goal [expr {($ram_branch_lead_min_ns + $ram_branch_lead_max_ns) / 2 + $drop}]

    # Taps: same polarity as clk, in reach, room for one more load
    set parity [clock_net_parity]
    set taps {}
    dict for {tap_name inverted} $parity {
        if {$inverted} continue
        set tap [$block findNet $tap_name]
        if {$tap eq $net || [string match ram_branch_* $tap_name]} continue
        if {[net_loads $tap] >= 8 && $tap_name ne $current} continue
        lassign [net_driver_xy $tap] x y
        if {hypot($x - $pin_x, $y - $pin_y) / $dbu > $ram_branch_reach_um} continue
        set arrival [net_driver_arrival $tap]
        if {$arrival eq ""} continue
        lappend taps [list $tap_name $arrival]
    }
    set mean [mean [lmap pin [read_register_clocks $inst] { late_arrival $pin }]]
    set latest_before [latest_register]
    puts [format "ram branch: %s on %s wires, read registers' mean %.3f ns, latest register %.3f ns, lead aimed at %.3f ns, %d taps in reach" \
        [$inst getName] [string map {_ " "} $wires] $mean $latest_before $goal [llength $taps]]

    # Trials
    # The next tap is the one whose arrival, plus the delay from tap to RAM pin
    # that the trials so far have shown, comes nearest the aim. A strong buffer
    # finds the tap, and the other sizes then trim the lead there.
    set step 0.22
    set tried {}
    set leads {}
    set best ""
    set trials 0
    set middle $::ram_branch_search_cell
    while {$trials < $ram_branch_trials} {
        set want [expr {$mean - $goal - $step}]
        set next ""
        foreach entry $taps {
            lassign $entry tap_name arrival
            if {$tap_name in $tried} continue
            set miss [expr {abs($arrival - $want)}]
            if {$next eq "" || $miss < [lindex $next 0]} {
                set next [list $miss $tap_name $arrival]
            }
        }
        if {$next eq ""} break
        lassign $next - tap_name tap_arrival
        lappend tried $tap_name
        incr trials
        lassign [ram_branch_try $inst $buffer $tap_name $middle $trials $wires] lead arrival mean latest slew
        set step [expr {$arrival - $tap_arrival}]
        set miss [ram_branch_miss $lead $drop $mean $latest $latest_before $slew]
        lappend leads [list $tap_name $lead $miss]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $tap_name $middle]
        }
        if {$miss < 0.01} break
    }

    # Sizes on the nearest tap above the aim, which a smaller buffer slows, and
    # on the nearest below it, which a larger one speeds up
    set above ""
    set below ""
    foreach entry $leads {
        lassign $entry tap_name lead miss
        if {$miss >= 1.0} continue
        if {$lead >= $goal && ($above eq "" || $lead < [lindex $above 1])} {
            set above $entry
        }
        if {$lead < $goal && ($below eq "" || $lead > [lindex $below 1])} {
            set below $entry
        }
    }
    if {[lindex $best 0] >= 0.01} {
        foreach entry [list $above $below] {
            if {$entry eq ""} continue
            set tap_name [lindex $entry 0]
            foreach cell $ram_branch_cells {
                if {$cell eq $middle} continue
                incr trials
                lassign [ram_branch_try $inst $buffer $tap_name $cell $trials $wires] lead arrival mean latest slew
                set miss [ram_branch_miss $lead $drop $mean $latest $latest_before $slew]
                if {$miss < [lindex $best 0]} {
                    set best [list $miss $tap_name $cell]
                }
            }
        }
    }

    # Two stages
    # A second buffer at the RAM takes a stage's delay off a tap that leads too
    # far. The taps fall in two bands, so the form is tried for every RAM, on
    # the taps whose single-buffer lead lies above the aim (or on the two that
    # lead most, where none does), and kept where it lands nearer the window's
    # middle.
    if {[lindex $best 0] >= $::ram_branch_near_when_miss_ns} {
        set farther {}
        foreach entry $leads {
            lassign $entry tap_name lead miss
            if {$miss >= 1.0 || $lead < $goal + $::ram_branch_near_above_ns} continue
            lappend farther [list [expr {abs($lead - $goal - 0.07)}] $tap_name]
        }
        if {![llength $farther]} {
            foreach entry [lrange [lsort -real -decreasing -index 1 $leads] 0 1] {
                lassign $entry tap_name lead miss
                if {$miss < 1.0} {
                    lappend farther [list [expr {abs($lead - $goal - 0.07)}] $tap_name]
                }
            }
        }
        if {$::ram_branch_near_forced} {
            set best ""
        }
        set near_trials 0
        foreach entry [lsort -real -index 0 $farther] {
            set tap_name [lindex $entry 1]
            foreach near_cell $::ram_branch_near_cells {
                if {$near_trials >= $::ram_branch_near_trials} break
                incr near_trials
                incr trials
                set cells [list $middle $near_cell]
                lassign [ram_branch_try $inst $buffer $tap_name $cells $trials $wires] lead arrival mean latest slew
                set miss [ram_branch_miss $lead $drop $mean $latest $latest_before $slew]
                if {$best eq "" || $miss < [lindex $best 0]} {
                    set best [list $miss $tap_name $cells]
                }
            }
        }
        puts [format "ram branch: %s two-buffer form, %d trials on %d taps" \
            [$inst getName] $near_trials [llength $farther]]
    }

    if {$best eq ""} {
        error "ram branch: no tap found for [$inst getName]"
    }
    lassign $best miss tap_name cell
    lassign [ram_branch_try $inst $buffer $tap_name $cell final $wires] lead arrival mean latest slew
    puts [format "ram branch: %s on %s through %s (%s), lead %.3f ns on %s wires" \
        [$inst getName] $tap_name [$buffer getName] [join $cell +] $lead [string map {_ " "} $wires]]
    set lower [expr {$ram_branch_lead_min_ns + $drop}]
    set upper [expr {$ram_branch_lead_max_ns + $drop}]
    if {$lead < $lower || $lead > $upper} {
        puts [format "ram branch: WARNING %s lead %.3f ns is outside %.3f to %.3f ns" \
            [$inst getName] $lead $lower $upper]
    }
    if {$slew > $::ram_branch_slew_max_ns} {
        puts [format "ram branch: WARNING %s clock pin slew %.3f ns is over %.3f ns" [$inst getName] $slew \
            $::ram_branch_slew_max_ns]
    }
}

# Again on global routes
# Global routes give the routed leads more closely than the tree stage's
# estimate, so each branch is chosen again there, tap and size.
proc ram_branch_trim {} {
    global ram_branch_route_drop_ns
    set block [ord::get_db_block]
    set rams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $rams {
        set buffer [$block findInst ram_branch_[string map {. _} [$inst getName]]]
        if {$buffer eq "NULL"} {
            error "ram branch: [$inst getName] has no branch buffer"
        }
        unset_dont_touch [get_cells [$buffer getName]*]
        ram_branch_choose $inst $buffer global_routing $ram_branch_route_drop_ns
        set_dont_touch [get_cells [$buffer getName]*]
    }
}
