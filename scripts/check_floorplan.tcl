# Floorplan and scan targets of nembus_aoa on the placed layout

source flow/settings.tcl

# Release settings
# A release with an outline of its own names its settings file, which is read
# after 1.0's. It gives the utilisation target and may set the tolerance, the
# aspect range and the core's rows and sites.
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
    if {![file readable $::env(FLOORPLAN_SETTINGS)]} {
        puts "FAIL settings: no readable settings in FLOORPLAN_SETTINGS ($::env(FLOORPLAN_SETTINGS))"
        exit 1
    }
    source $::env(FLOORPLAN_SETTINGS)
}

# Targets of the specification
set utilization_target [expr {100.0 * $target_utilization}]
if {[info exists utilization_tolerance_pct]} {
    set utilization_tolerance $utilization_tolerance_pct
} else {
    set utilization_tolerance $::env(UTILISATION_TOLERANCE_PCT)
}
if {![info exists aspect_range]} {
    # 1.0's plan range
    set aspect_range {1.4 1.6}
}
set keepout_target 120.0
set inset_sites 8
set inset_rows 1
set chain_target 8
set fanout_limit 8
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_signal_layer Metal5
set keepout_layers {Metal1 Metal2 Metal3 Metal4}
set pin_sides {
    sin_* west
    sout_* east
    clk south
    rst_n south
    sum_* south
    mbist_* south
    scan_* south
    test_mode south
    res_* north
}
set macro_rules {
    RM_IHPSG13_1P_256x48_* {R0 north}
    RM_IHPSG13_1P_256x64_* {MX south}
    RM_IHPSG13_2P_256x16_* {MX south}
}

set failures 0
proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

proc layer_index {name} {
    lsearch -exact $::layer_order $name
}

proc overlaps {box left bottom right top} {
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Outline
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] outline \
    [format "die %.2f x %.2f um, %.2f:1 east-west, range %s to %s" $die_width $die_height $aspect {*}$aspect_range]

# A release that fixes its core in rows and sites holds the die to them, with
# the insets of 1.0 to 2.4 (eight sites at the west and east, one row at the
# north and south), and to its area goal.
if {[info exists core_rows] && [info exists core_sites]} {
    foreach lib [$db getLibs] {
        if {[set found [$lib findSite $site]] ne "NULL"} {
            set site_width [$found getWidth]
            set row_height [$found getHeight]
        }
    }
    set wanted_core [list [expr {[$die xMin] + $inset_sites * $site_width}] [expr {[$die yMin] + $inset_rows * $row_height}] \
        [expr {[$die xMin] + ($inset_sites + $core_sites) * $site_width}] \
        [expr {[$die yMin] + ($inset_rows + $core_rows) * $row_height}]]
    set wanted_width [expr {($core_sites + 2 * $inset_sites) * $site_width}]
    set wanted_height [expr {($core_rows + 2 * $inset_rows) * $row_height}]
    verdict [expr {[$die dx] == $wanted_width && [$die dy] == $wanted_height
        && [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $wanted_core}] outline_size \
        [format "die %.2f x %.2f um, wanted %.2f x %.2f um (%d sites and %d rows of core inside the insets)" \
            $die_width $die_height [expr {$wanted_width / double($dbu)}] [expr {$wanted_height / double($dbu)}] \
            $core_sites $core_rows]
}
if {[info exists die_area_goal_um2]} {
    set die_area [expr {$die_width * $die_height}]
    verdict [expr {$die_area <= $die_area_goal_um2}] outline_area \
        [format "die %.0f um2, goal at most %.0f um2" $die_area $die_area_goal_um2]
}

# Keep-out
set keepout_left [expr {[$die xMax] - round($keepout_target * $dbu)}]
set keepout_bottom [expr {[$die yMax] - round($keepout_target * $dbu)}]
set keepout [list $keepout_left $keepout_bottom [$die xMax] [$die yMax]]

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_left && [$box yMin] <= $keepout_bottom
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
    }
}
verdict $covered keepout_placement "a hard placement blockage covers the [format %.0f $keepout_target] um corner"

foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keepout_left
            && [$box yMin] <= $keepout_bottom && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set covered 1
        }
    }
    verdict $covered keepout_routing "a $layer routing blockage covers the corner"
}

set intruders [lmap inst [$block getInsts] {
    if {![overlaps [$inst getBBox] {*}$keepout]} continue
    $inst getName
}]
verdict [expr {![llength $intruders]}] keepout_cells "[llength $intruders] instances inside [lrange $intruders 0 4]"

set rows [lmap row [$block getRows] {
    if {![overlaps [$row getBBox] {*}$keepout]} continue
    $row getName
}]
verdict [expr {![llength $rows]}] keepout_rows "[llength $rows] rows reach into it"

set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box {*}$keepout]} continue
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $keepout_layers} {
                    incr shapes
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$keepout] && [[$box getTechLayer] getName] in $keepout_layers} {
                incr shapes
            }
        }
    }
}
verdict [expr {$shapes == 0}] keepout_metal "$shapes supply or pin shapes on Metal1 to Metal4 inside it"

# Utilisation at global placement
# Cells and RAMs of the global placement's netlist (GLOBAL_DEF, with the chains
# stitched) over the core less the keep-out. The placed netlist only adds repair
# buffers to it.
set overlap_width [expr {max(0, [$core xMax] - $keepout_left)}]
set overlap_height [expr {max(0, [$core yMax] - $keepout_bottom)}]
set free_area [expr {([$core dx] * double([$core dy]) - $overlap_width * double($overlap_height)) / $dbu / $dbu}]
set channel [open $::env(GLOBAL_DEF)]
set text [read $channel]
close $channel
set start [string first "\nCOMPONENTS " $text]
set components [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} \
    [string range $text $start [string first "\nEND COMPONENTS" $text $start]]]
set used 0.0
foreach {line name master_name} $components {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        verdict 0 utilization "$master_name of $name is no known cell"
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $free_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.2f%% at global placement (%.0f of %.0f um2), target %.0f%% +/- %.1f" \
        $utilization $used $free_area $utilization_target $utilization_tolerance]

# Pins by side
set side_misses {}
set layer_misses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend side_misses "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
            lappend layer_misses "$name on $layer"
        }
        continue
    }
    if {[layer_index $layer] > [layer_index $top_signal_layer]} {
        lappend layer_misses "$name on $layer"
    }
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq "" || $wanted ni $sides} {
        lappend side_misses "$name on [expr {[llength $sides] ? $sides : {no edge}}], wanted [expr {$wanted eq {} ? {no rule} : $wanted}]"
    }
}
verdict [expr {![llength $side_misses]}] pin_sides "[llength $side_misses] misses [lrange $side_misses 0 4]"
verdict [expr {![llength $layer_misses]}] pin_layers "[llength $layer_misses] misses [lrange $layer_misses 0 4]"

# Stream pins in pairs
set pair_misses {}
set pairs 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match sin_* $name]} continue
    set partner [$block findBTerm [string replace $name 0 2 sout]]
    if {$partner eq "NULL" || ![llength [$bterm getBPins]] || ![llength [$partner getBPins]]} {
        lappend pair_misses "$name has no placed partner"
        continue
    }
    set west [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set east [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
    if {[$west yMin] != [$east yMin] || [$west yMax] != [$east yMax]
        || [$west getTechLayer] ne [$east getTechLayer] || [$west getDX] != [$east getDX]} {
        lappend pair_misses "$name"
    }
    incr pairs
}
verdict [expr {$pairs == 131 && ![llength $pair_misses]}] stream_pairs \
    "$pairs west pins, [llength $pair_misses] without an east partner at the same offset, layer and width [lrange $pair_misses 0 4]"

# RAM orientation and edge
set ram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr ram_count
    set rule ""
    foreach {pattern wanted} $macro_rules {
        if {[string match $pattern [$master getName]]} {
            set rule $wanted
        }
    }
    lassign $rule orientation edge
    set box [$inst getBBox]
    set on_edge [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    verdict [expr {[$inst getOrient] eq $orientation && $on_edge && [$inst isFixed]}] macro \
        "[$inst getName] [$inst getOrient] on the $edge edge: wanted $orientation, fixed"
}
verdict [expr {$ram_count == 4}] macros "$ram_count RAMs"

# Routing layers
set top_index [layer_index $top_signal_layer]
set too_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr too_high
            }
        }
    }
}
verdict [expr {$too_high == 0}] topmetal2 "$too_high supply shapes on TopMetal2"
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $range -] low high
    verdict [expr {[layer_index $high] >= 0 && [layer_index $high] <= $top_index && [layer_index $low] >= 0}] \
        flow_layers "$setting is $range, at most $top_signal_layer"
}

# Flow settings
verdict [expr {$keepout_size == $keepout_target}] flow_keepout "keep-out $keepout_size um"
verdict [expr {abs($target_utilization * 100 - $utilization_target) < 1e-6}] flow_utilization \
    "target [expr {$target_utilization * 100}]%"
verdict [expr {$scan_chains == $chain_target}] flow_chains "$scan_chains chains"

# Scan chains
# Each chain is followed from scan_in through SCD and Q to scan_out, passing
# the buffers and inverters that repair may have put on its links.
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
                continue
            }
            set inputs {}
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} { lappend inputs $other }
                if {[$other isOutputSignal]} { lappend outputs $other }
            }
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend pending [[lindex $outputs 0] getNet]
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twin]} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
set chain_misses {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set next [loads_through_buffers $net]
        set flops {}
        set ports {}
        foreach entry $next {
            lassign $entry kind object
            if {$kind eq "flop"} { lappend flops $object } else { lappend ports $object }
        }
        if {[llength $flops] == 1} {
            set last [lindex $flops 0]
            if {[dict get $scan_flops [$last getName]]} {
                lappend chain_misses "chain $chain loops at [$last getName]"
                break
            }
            dict set scan_flops [$last getName] 1
            incr length
            set net [[$last findITerm Q] getNet]
        } elseif {![llength $flops] && "scan_out\[$chain\]" in $ports} {
            set ended 1
            break
        } else {
            lappend chain_misses "chain $chain forks or ends after $length flops"
            break
        }
    }
    if {$ended && $last ne "" && [string match -nocase *reset_sync* [$last getName]]} {
        set feeds_sync 0
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match -nocase *reset_sync* [[$iterm getInst] getName]]} {
                set feeds_sync 1
            }
        }
        if {$feeds_sync} {
            lappend chain_misses "chain $chain ends on the synchroniser's first stage [$last getName]"
        }
    }
    if {!$ended && ![llength $chain_misses]} {
        lappend chain_misses "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
    if {!$seen} { incr unchained }
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict [expr {![llength $chain_misses]}] scan_chains "lengths $lengths [lrange $chain_misses 0 3]"
verdict [expr {$unchained == 0 && [dict size $scan_flops] > 0}] scan_flops \
    "[dict size $scan_flops] scan flops, $unchained outside the chains"
verdict [expr {$spread <= 1}] scan_balance "lengths differ by $spread"

# Scan enable tree
set largest 0
set reached 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set largest [expr {max($largest, [llength $loads])}]
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr reached
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
verdict [expr {$reached >= [dict size $scan_flops] && $largest <= $fanout_limit}] scan_enable \
    "scan_en reaches $reached SCE pins, largest fanout $largest of $fanout_limit"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
