# nembus_aoa registers at the block's pins and the RAMs' read pins, placed ahead of global placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Registers reached from a net, through buffers and inverters
proc registers_after {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
                    lappend found $inst
                }
                continue
            }
            set outputs [lmap other [$inst getITerms] { if {![$other isOutputSignal]} continue; set other }]
            set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend pending [[lindex $outputs 0] getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# Register driving a net, through buffers and inverters
proc register_before {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Anchors
# Each port register and RAM read register is paired with its pin. The placer
# would pull these registers towards their loads, so each is put on the free
# site nearest its pin and held there through global placement. The clock, the
# scan ports, test_mode and res_ready have no register at their pins.
#
# The 128 test bus data registers are stacked around a height 30 um above the
# coefficient memory's pin edge instead. Stacked from their pins they ended level
# with that edge, and their wires to the memory crowded the first tracks above
# it, where global routing overflowed. Their port paths take up to about 200 um
# of wire, well inside the 4.1 ns budget.
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_256x64_* [[$inst getMaster] getName]]} {
        set test_bus_y [expr {[[$inst getBBox] yMax] + 30 * $dbu}]
    }
}

set anchors {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* $name] || $name eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match mbist_wdata* $name] || [string match mbist_rdata* $name]} {
        lset point 1 $test_bus_y
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set registers [registers_after $net]
    } else {
        set registers [register_before $net]
    }
    foreach register $registers {
        lappend anchors [list $register {*}$point]
    }
}
foreach ram [$block getInsts] {
    if {![[$ram getMaster] isBlock]} continue
    foreach iterm [$ram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        foreach register [registers_after [$iterm getNet]] {
            lappend anchors [list $register {*}$point]
        }
    }
}

# Free sites, row by row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
}

# Nearest free place in a row for a cell of the given width, or none
# Each register takes half its width again as room, so that the rows at the pins
# stay at about two thirds full and keep tracks for the wires that leave them.
proc place_in_row {entry width target} {
    lassign $entry row left bottom right top taken
    set site [[$row getSite] getWidth]
    set best ""
    set previous $left
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
        lassign $span start end
        if {$start - $previous >= $width} {
            set x [expr {min(max($target, $previous), $start - $width)}]
            set x [expr {$left + (($x - $left) / $site) * $site}]
            if {$x < $previous} {
                incr x $site
            }
            if {$x + $width <= $start && ($best eq "" || abs($x - $target) < abs($best - $target))} {
                set best $x
            }
        }
        set previous [expr {max($previous, $end)}]
    }
    return $best
}

set placed 0
set seen {}
foreach anchor [lsort -integer -index 2 [lsort -integer -index 1 $anchors]] {
    lassign $anchor register target_x target_y
    if {[dict exists $seen $register]} continue
    dict set seen $register 1
    set width [[$register getMaster] getWidth]
    set room [expr {$width * 3 / 2}]
    set best ""
    set index 0
    foreach entry $rows {
        lassign $entry row left bottom right top
        set dy [expr {abs(($bottom + $top) / 2 - $target_y)}]
        if {$dy < 150 * $dbu} {
            set x [place_in_row $entry $room [expr {$target_x - $width / 2}]]
            if {$x ne ""} {
                set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $x]
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "port registers: no free site near [$register getName]"
    }
    lassign $best cost index x
    set entry [lindex $rows $index]
    lassign $entry row left bottom
    $register setOrient [$row getOrient]
    $register setLocation $x $bottom
    $register setPlacementStatus FIRM
    lset rows $index 5 [concat [lindex $entry 5] [list [list $x [expr {$x + $room}]]]]
    incr placed
}
puts "port registers: $placed placed at their pins"
set port_registers [dict keys $seen]
