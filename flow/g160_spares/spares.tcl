# nembus_aoa release 2.1 spare step: spare groups by the logic they would serve
#
# Runs once global placement has placed the netlist, before scan stitching and
# detailed placement (flow/g160_spares/place.tcl calls it). It writes the plan,
# one line a spare, to $build/spares.csv, and a summary to
# $build/reports/spares.rpt.
source flow/g160_spares/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc spare_error {message} {
    error "spares: $message"
}

# Instances by query
# The database keeps the netlist's escapes in names (g_lane\[0\].u_lane...),
# which are matched without them.
proc unit_registers {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Register driving a net, through cells with a single input
proc driving_register {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Registers that a net reaches, through cells with a single input and output
proc reached_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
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

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clusters
# k-means on the registers' centres, started from k slices of equal count
# along the direction in which the registers spread most, with a fixed number
# of rounds, so that the same placement gives the same centres.
proc clusters {points k} {
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set n [llength $sorted]
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
        set slice [lrange $sorted [expr {$c * $n / $k}] [expr {($c + 1) * $n / $k - 1}]]
        lappend centres [mean_point $slice]
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $k {}]
        foreach p $points {
            set best 0
            set best_d ""
            for {set c 0} {$c < $k} {incr c} {
                lassign [lindex $centres $c] cx cy
                set d [expr {double([lindex $p 0] - $cx) ** 2 + double([lindex $p 1] - $cy) ** 2}]
                if {$best_d eq "" || $d < $best_d} {
                    set best $c
                    set best_d $d
                }
            }
            lset members $best [concat [lindex $members $best] [list $p]]
        }
        set moved {}
        for {set c 0} {$c < $k} {incr c} {
            if {[llength [lindex $members $c]]} {
                lappend moved [mean_point [lindex $members $c]]
            } else {
                lappend moved [lindex $centres $c]
            }
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    set result {}
    for {set c 0} {$c < $k} {incr c} {
        lappend result [list [lindex $centres $c] [llength [lindex $members $c]]]
    }
    # West to east, then south to north, so that group numbers follow the layout
    lsort -command compare_centres $result
}

proc compare_centres {a b} {
    lassign [lindex $a 0] ax ay
    lassign [lindex $b 0] bx by
    if {$ax != $bx} {
        return [expr {$ax < $bx ? -1 : 1}]
    }
    expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}
}

proc mean_point {points} {
    set sx 0
    set sy 0
    foreach p $points {
        incr sx [lindex $p 0]
        incr sy [lindex $p 1]
    }
    set n [llength $points]
    list [expr {round(double($sx) / $n)}] [expr {round(double($sy) / $n)}]
}

# The units' registers
set result_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach pattern $spare_result_ports {
        if {[string match $pattern [$bterm getName]]} {
            set register [driving_register [$bterm getNet]]
            if {$register ne ""} {
                lappend result_registers $register
            }
        }
    }
}
set result_registers [lsort -unique $result_registers]
if {![llength $result_registers]} {
    spare_error "no register drives the result ports"
}

set unit_regs {}
foreach {unit groups patterns} $spare_units {
    if {$unit eq "results"} {
        set registers $result_registers
    } else {
        set registers [lmap inst [unit_registers $patterns] {
            if {$inst in $result_registers} continue
            set inst
        }]
    }
    if {[llength $registers] < $groups} {
        spare_error "unit $unit has [llength $registers] registers for $groups groups"
    }
    dict set unit_regs $unit $registers
}

# The registers that each unit's groups serve, for the spare check and report
set listing [open $build/spare_units.csv w]
puts $listing "# nembus_aoa release 2.1 registers of each spare unit, written by flow/g160_spares/spares.tcl"
puts $listing "unit,register"
dict for {unit registers} $unit_regs {
    foreach register $registers {
        puts $listing "$unit,[$register getName]"
    }
}
close $listing

# Nets the spares join
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    spare_error "clk or scan_en has no net"
}
set on_clock 0
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
            && [[[$iterm getInst] getMaster] isSequential]} {
        incr on_clock
    }
}
if {!$on_clock} {
    spare_error "no register clock pin is on the net of clk"
}

# Free sites
# Each row keeps a list of taken spans: the registers held at the pins and the
# spares placed so far. Boxes that no spare may touch are the bands between a
# RAM's output pins and its read registers.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] {}]
}

set banned {}
set band [expr {round($spare_ram_band_um * $dbu)}]
foreach ram [$block getInsts] {
    if {![[$ram getMaster] isBlock]} continue
    set xs {}
    set ys {}
    set read {}
    foreach iterm [$ram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        lappend read {*}[reached_registers [$iterm getNet]]
    }
    foreach register [lsort -unique $read] {
        set box [$register getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} continue
    lappend banned [list \
        [expr {[tcl::mathfunc::min {*}$xs] - $band}] [expr {[tcl::mathfunc::min {*}$ys] - $band}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $band}] [expr {[tcl::mathfunc::max {*}$ys] + $band}] \
        [$ram getName]]
}

proc take {index left right} {
    global rows
    lset rows $index 5 [concat [lindex $rows $index 5] [list [list $left $right]]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set index 0
    foreach entry $rows {
        lassign $entry row left bottom right top
        if {[$box yMin] < $top && [$box yMax] > $bottom && [$box xMin] < $right && [$box xMax] > $left} {
            take $index [$box xMin] [$box xMax]
        }
        incr index
    }
}

# Nearest free x in a row for a cell of the given width, or none
proc free_x {entry width target} {
    global banned
    lassign $entry row left bottom right top taken
    set site [[$row getSite] getWidth]
    foreach box $banned {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $top && $by1 > $bottom} {
            lappend taken [list $bx0 $bx1]
        }
    }
    set best ""
    set previous $left
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $right $right]]] {
        lassign $span start end
        set start [expr {min($start, $right)}]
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

proc place_spare {inst target_x target_y} {
    global rows dbu spare_search_um
    set width [[$inst getMaster] getWidth]
    set best ""
    set index 0
    foreach entry $rows {
        lassign $entry row left bottom right top
        set dy [expr {abs(($bottom + $top) / 2 - $target_y)}]
        if {$dy <= $spare_search_um * $dbu} {
            set x [free_x $entry $width [expr {$target_x - $width / 2}]]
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
        spare_error "no free site within $spare_search_um um of the centre for [$inst getName]"
    }
    lassign $best cost index x
    lassign [lindex $rows $index] row left bottom
    $inst setOrient [$row getOrient]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    take $index $x [expr {$x + $width}]
}

# Masters, largest first within a group
set masters {}
foreach {kind master count} $spare_cells {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        spare_error "the kit has no $master"
    }
    dict set masters $kind $found
}
set order [lsort -integer -decreasing -index 1 [lmap {kind master count} $spare_cells {
    list $kind [[dict get $masters $kind] getWidth] $count
}]]

# Groups
set plan [open $build/spares.csv w]
puts $plan "# nembus_aoa release 2.1 spare plan, written by flow/g160_spares/spares.tcl after global placement"
puts $plan "group,unit,registers,centre_x_um,centre_y_um,instance,kind,master,x_um,y_um,orient"
set summary {}
set total 0
foreach {unit groups patterns} $spare_units {
    set points [lmap register [dict get $unit_regs $unit] { centre_of $register }]
    set number 0
    foreach cluster [clusters $points $groups] {
        lassign $cluster centre members
        lassign $centre cx cy
        set group "spare_${unit}_$number"

        # Tie cells and their nets
        set tie_high [odb::dbInst_create $block [dict get $masters tiehi] ${group}_tiehi]
        set tie_low [odb::dbInst_create $block [dict get $masters tielo] ${group}_tielo]
        set high [odb::dbNet_create $block ${group}_high]
        set low [odb::dbNet_create $block ${group}_low]
        [$tie_high findITerm L_HI] connect $high
        [$tie_low findITerm L_LO] connect $low

        set cells [list [list tiehi $tie_high] [list tielo $tie_low]]
        foreach entry $order {
            lassign $entry kind width count
            if {$kind in {tiehi tielo}} continue
            for {set i 0} {$i < $count} {incr i} {
                set name [expr {$count > 1 ? "${group}_$kind$i" : "${group}_$kind"}]
                set inst [odb::dbInst_create $block [dict get $masters $kind] $name]
                set high_pins [expr {[dict exists $spare_tied_high $kind] ? [dict get $spare_tied_high $kind] : {}}]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$kind eq "flop"} {
                        switch $pin {
                            CLK { $iterm connect $clock_net }
                            SCE { $iterm connect $scan_enable }
                            SCD { }
                            default { $iterm connect [expr {$pin in $high_pins ? $high : $low}] }
                        }
                    } else {
                        $iterm connect [expr {$pin in $high_pins ? $high : $low}]
                    }
                }
                lappend cells [list $kind $inst]
            }
        }

        # Largest first, ties last, nearest the centre
        set placed_order [lsort -integer -decreasing -index 2 [lmap entry $cells {
            lassign $entry kind inst
            list $kind $inst [[$inst getMaster] getWidth]
        }]]
        foreach entry $placed_order {
            lassign $entry kind inst
            place_spare $inst $cx $cy
        }

        # Kept: the combinational cells, the ties and the tie nets. The flop
        # stays free, since the tree builder stops at a flop that is kept.
        foreach entry $cells {
            lassign $entry kind inst
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1

        foreach entry $cells {
            lassign $entry kind inst
            lassign [$inst getLocation] x y
            puts $plan [format "%s,%s,%d,%.2f,%.2f,%s,%s,%s,%.2f,%.2f,%s" $group $unit $members \
                [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [$inst getName] $kind \
                [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
            incr total
        }
        lappend summary [format "%-22s %-14s %5d registers  centre (%8.2f, %8.2f) um" $group $unit $members \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
        incr number
    }
}
close $plan

# Supplies, by the connection rules that the grid stage left in the database
global_connect

# Summary
set area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
file mkdir $build/reports
set report [open $build/reports/spares.rpt w]
puts $report "spares: [llength $summary] groups, $total cells, [format %.1f $area] um2 of cell outlines"
foreach line $summary {
    puts $report $line
}
foreach box $banned {
    lassign $box x0 y0 x1 y1 ram
    puts $report [format "kept free for the read registers of %s: (%.2f, %.2f) to (%.2f, %.2f) um" $ram \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
close $report
puts "spares: [llength $summary] groups, $total cells, [format %.1f $area] um2, plan in $build/spares.csv"
