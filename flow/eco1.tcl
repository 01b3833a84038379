# nembus_aoa release 1.1: the written row-group count, as an ECO on the routed
# database of release 1.0. The changed next-state cones of the header bits come
# from the resynthesized copy (see flow/eco1_cone.tcl); everything else stays.
source flow/settings.tcl
source flow/timing_reports.tcl

set start_db $::env(ECO_START)
set eco_dir $::env(ECO_DIR)
source $::env(ECO_CONE)

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $start_db
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $eco_dir/reports

# Start cells, for the record
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Registers of the change
# The flags of the finished bank and the result word are found by name, and
# the cones to rewire must all be result-word bits.
# The database escapes the brackets of bus bits in names; the cone file doesn't.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc find_inst {name} {
    return [$::block findInst [string map {[ \\[ ] \\]} $name]]
}

proc is_register {master} {
    return [expr {[$master findMTerm CLK] ne "NULL"}]
}

set written_names {}
set result_names {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} {
        continue
    }
    set name [plain_name [$inst getName]]
    if {[regexp {^u_dwell_sums\.fit_written\[[0-9]+\]} $name]} {
        lappend written_names $name
    }
    if {[regexp {^u_fit_engine\.res_data\[[0-9]+\]} $name]} {
        lappend result_names $name
    }
}
if {[llength $written_names] != 32 || [llength $result_names] != 32} {
    error "eco1: found [llength $written_names] fit_written and [llength $result_names] res_data registers, not 32 and 32"
}
foreach target $eco_targets {
    if {[lindex $target 0] ni $result_names} {
        error "eco1: [lindex $target 0] is not a result-word register"
    }
}
set read_flags 0
dict for {net_name source} $eco_sources {
    if {[lindex $source 0] eq "register" && [lindex $source 1] in $written_names} {
        incr read_flags
    }
}
if {$read_flags != 32} {
    error "eco1: the cones read $read_flags of the 32 fit_written registers"
}

# Incremental global routing follows every edit from here on.
global_route -start_incremental

# Net helpers
set touched_nets {}

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Antenna diodes are not loads.
proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr loads
        }
    }
    return $loads
}

# The net that logic reads: a port's net, or the output of its port buffer
proc logic_net {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    if {[llength [$net getBTerms]] == 1 && [llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[driver_iterm_of_inst $inst] getNet]
        }
    }
    return $net
}

proc driver_iterm_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A net behind any chain of buffers, so that a buffered copy matches its source
proc root_net {net} {
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return $net
        }
        set input [$inst findITerm A]
        set net [$input getNet]
    }
}

proc family {master_name} {
    regsub {_[0-9]+$} $master_name {} base
    return $base
}

# Cone sources in the database
set mapped {}
dict for {net_name source} $eco_sources {
    lassign $source kind name pin
    if {$kind eq "register"} {
        set inst [find_inst $name]
        if {$inst eq "NULL"} {
            error "eco1: register $name is not in the database"
        }
        set net [[$inst findITerm $pin] getNet]
    } else {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco1: port $name is not in the database"
        }
        set net [logic_net [$bterm getNet]]
    }
    if {$net eq "NULL"} {
        error "eco1: $name has no net on $pin"
    }
    dict set mapped $net_name $net
}

# Cone cells in order, each after the cells that drive it
set cell_of_output {}
foreach cell $eco_cells {
    foreach {pin direction net_name} [lindex $cell 2] {
        if {$direction eq "output"} {
            dict set cell_of_output $net_name [lindex $cell 0]
        }
    }
    dict set cone [lindex $cell 0] $cell
}
set ordered {}
set visited {}
proc visit {name} {
    if {[dict exists $::visited $name]} {
        return
    }
    dict set ::visited $name 1
    foreach {pin direction net_name} [lindex [dict get $::cone $name] 2] {
        if {$direction eq "input" && [dict exists $::cell_of_output $net_name]} {
            visit [dict get $::cell_of_output $net_name]
        }
    }
    lappend ::ordered $name
}
foreach name [dict keys $cone] {
    visit $name
}

# Cone cells into the database
# A cell whose function and inputs equal an existing cell's is that cell, so
# only the logic that the change needs is added.
set added {}
set reused 0
set serial 0
foreach name $ordered {
    lassign [dict get $cone $name] name master_name connections
    set inputs {}
    foreach {pin direction net_name} $connections {
        if {$direction eq "input"} {
            dict set inputs $pin [dict get $mapped $net_name]
        }
    }

    set match ""
    if {[dict size $inputs] > 0} {
        set first_net [lindex [dict values $inputs] 0]
        set candidates {}
        foreach net [list $first_net [root_net $first_net]] {
            foreach iterm [$net getITerms] {
                lappend candidates [$iterm getInst]
            }
        }
        foreach inst [lsort -unique $candidates] {
            if {[family [[$inst getMaster] getName]] ne [family $master_name]} {
                continue
            }
            set equal 1
            dict for {pin net} $inputs {
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ||
                    [[root_net [$iterm getNet]] getName] ne [[root_net $net] getName]} {
                    set equal 0
                    break
                }
            }
            if {$equal} {
                set match $inst
                break
            }
        }
    }

    if {$match ne ""} {
        incr reused
        foreach {pin direction net_name} $connections {
            if {$direction eq "output"} {
                dict set mapped $net_name [[$match findITerm $pin] getNet]
            }
        }
        continue
    }

    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master eco1_cell_[incr serial]]
    lappend added $inst
    foreach {pin direction net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$direction eq "input"} {
            set net [dict get $mapped $net_name]
        } else {
            set net [odb::dbNet_create $block eco1_net_$serial]
            dict set mapped $net_name $net
        }
        $iterm connect $net
        touch $net
    }
}
puts "eco1: [llength $ordered] cone cells, $reused found in the database, [llength $added] added"

# Rewiring of the changed next-state cones
set old_nets {}
foreach target $eco_targets {
    lassign $target register pin net_name
    set iterm [[find_inst $register] findITerm $pin]
    set new_net [dict get $mapped $net_name]
    set old_net [$iterm getNet]
    if {[$old_net getName] eq [$new_net getName]} {
        continue
    }
    $iterm disconnect
    $iterm connect $new_net
    touch $new_net
    touch $old_net
    lappend old_nets $old_net
}

# Dead logic
# Cells left without a load are removed, back to the registers. Each removed
# start cell is replaced by the patch's logic and is listed in the record.
set removed {}
set freed_sites {}
proc remove_inst {inst} {
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
    lappend ::freed_sites [list {*}[$inst getLocation] [[$inst getMaster] getWidth]]
    odb::dbInst_destroy $inst
}

proc sweep {net} {
    if {[load_count $net] > 0} {
        return
    }
    set driver [driver_iterm $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_register $master] || [$master getType] ne "CORE"} {
            return
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
        }
    }

    # The net is dead: its diodes, its driver and the net go.
    foreach iterm [$net getITerms] {
        if {[is_diode [$iterm getInst]]} {
            remove_inst [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net_of_pin [$iterm getNet]
        if {$net_of_pin ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $net_of_pin
        }
    }
    remove_inst $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        touch $input
        sweep $input
    }
}
foreach net $old_nets {
    sweep $net
}
puts "eco1: [llength $removed] start cells removed"

# Placement on filler sites
# A new cell takes the filler run nearest the middle of what it connects to.
# The run's other fillers are replaced by fillers of the width that is left, so
# no other cell moves.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    dict set row_orient $row_y [$row getOrient]
    dict set fillers $row_y {}
}
# Fillers in the keep-out's rows are left alone, so nothing can land there.
set die [$block getDieArea]
set keepout [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] > [$die xMax] - $keepout && $y + $row_height > [$die yMax] - $keepout} {
        continue
    }
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
dict for {y list} $fillers {
    dict set fillers $y [lsort -integer -index 0 $list]
}
set fill_serial 0

proc filler_runs {y} {
    set runs {}
    set run {}
    set run_end -1
    foreach filler [dict get $::fillers $y] {
        lassign $filler x width inst
        if {$x != $run_end && [llength $run] > 0} {
            lappend runs $run
            set run {}
        }
        lappend run $filler
        set run_end [expr {$x + $width}]
    }
    if {[llength $run] > 0} {
        lappend runs $run
    }
    return $runs
}

proc place_on_filler {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost {}
    set rows [lsort -integer [dict keys $::fillers]]
    set by_distance [lsort -integer -index 1 [lmap y $rows { list $y [expr {abs($y + $::row_height / 2 - $target_y)}] }]]
    foreach entry $by_distance {
        lassign $entry y row_cost
        if {$best_cost ne "" && $row_cost >= $best_cost} {
            break
        }
        foreach run [filler_runs $y] {
            set run_x [lindex $run 0 0]
            set run_end [expr {[lindex $run end 0] + [lindex $run end 1]}]
            if {$run_end - $run_x < $width} {
                continue
            }
            set x [expr {$target_x - $width / 2}]
            set x [expr {$run_x + (($x - $run_x) / $::site_width) * $::site_width}]
            set x [expr {max($run_x, min($x, $run_end - $width))}]
            set cost [expr {abs($x + $width / 2 - $target_x) + $row_cost}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $y $x $run]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no filler run for [$inst getName]"
    }
    lassign $best y x run

    # Take out the run's fillers under the cell and refill what is left of them.
    set cell_end [expr {$x + $width}]
    set kept {}
    set gaps {}
    foreach filler [dict get $::fillers $y] {
        lassign $filler filler_x filler_width filler_inst
        set filler_end [expr {$filler_x + $filler_width}]
        if {$filler_end <= $x || $filler_x >= $cell_end} {
            lappend kept $filler
            continue
        }
        lappend ::fillers_removed [list [$filler_inst getName] [[$filler_inst getMaster] getName]]
        odb::dbInst_destroy $filler_inst
        if {$filler_x < $x} {
            lappend gaps [list $filler_x $x]
        }
        if {$filler_end > $cell_end} {
            lappend gaps [list $cell_end $filler_end]
        }
    }
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::placed_at [$inst getName] [list $x $y $width]
    foreach gap $gaps {
        lassign $gap gap_x gap_end
        foreach fill $::fill_masters {
            set master [$::db findMaster $fill]
            set fill_width [$master getWidth]
            while {$gap_end - $gap_x >= $fill_width} {
                set filler [odb::dbInst_create $::block $master eco1_fill_[incr ::fill_serial]]
                $filler setOrient [dict get $::row_orient $y]
                $filler setLocation $gap_x $y
                $filler setPlacementStatus PLACED
                lappend kept [list $gap_x $fill_width $filler]
                lappend ::fillers_added [list [$filler getName] $fill]
                set gap_x [expr {$gap_x + $fill_width}]
            }
        }
    }
    dict set ::fillers $y [lsort -integer -index 0 $kept]
}

# The resizer may move a cell that it resizes, so the site is the one recorded
# when the cell was placed.
proc release_site {inst} {
    release_site_at {*}[dict get $::placed_at [$inst getName]]
}

proc release_site_at {x y width} {
    set kept [dict get $::fillers $y]
    set gap_x $x
    set gap_end [expr {$x + $width}]
    foreach fill $::fill_masters {
        set master [$::db findMaster $fill]
        set fill_width [$master getWidth]
        while {$gap_end - $gap_x >= $fill_width} {
            set filler [odb::dbInst_create $::block $master eco1_fill_[incr ::fill_serial]]
            $filler setOrient [dict get $::row_orient $y]
            $filler setLocation $gap_x $y
            $filler setPlacementStatus PLACED
            lappend kept [list $gap_x $fill_width $filler]
            lappend ::fillers_added [list [$filler getName] $fill]
            set gap_x [expr {$gap_x + $fill_width}]
        }
    }
    dict set ::fillers $y [lsort -integer -index 0 $kept]
}

# The middle of the placed cells that share a net with an instance
proc neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The sites of the removed cells are filled first, so that new cells can use
# them.
foreach site $freed_sites {
    release_site_at {*}$site
}

# Cells go in from the registers that they read forward, so that the count
# sits by the written flags and its six results run to the result word.
set fillers_removed {}
set fillers_added {}
set placed_at {}

proc place_near_neighbours {inst} {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
        error "eco1: [$inst getName] has no placed neighbour"
    }
    place_on_filler $inst {*}$centre
}

foreach inst $added {
    place_near_neighbours $inst
}
global_connect
puts "eco1: [llength $fillers_removed] fillers removed and [llength $fillers_added] added for the new cells"

# Global routes of the touched nets
# A net whose pins changed loses its wires, so that the router takes it again.
proc reroute_touched {} {
    foreach name [dict keys $::touched_nets] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
}
reroute_touched
check_placement -verbose
write_db $eco_dir/1_logic.odb

# Timing of the rewired registers
set target_pins [lmap target $eco_targets { get_pins [string map {[ \\[ ] \\]} [lindex $target 0]]/[lindex $target 1] }]
set written_cells [lmap name $written_names { get_cells [string map {[ \\[ ] \\]} $name] }]

proc report_endpoints {stage} {
    set file $::eco_dir/reports/endpoints_$stage.rpt
    set channel [open $file w]
    set summary {}
    foreach pin $::target_pins {
        set line [format "%s setup %.3f hold %.3f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
        puts $channel $line
        lappend summary $line
    }
    close $channel

    # The count path proper, from the written flags
    set count_path [find_timing_paths -from $::written_cells -to $::target_pins -path_delay max -corner slow]
    lappend summary [format "count path from the written flags: setup %.3f" [get_property $count_path slack]]
    report_checks -from $::written_cells -to $::target_pins -path_delay max -corner slow \
        -fields {slew cap fanout} >> $file
    foreach pin $::target_pins {
        report_checks -to $pin -path_delay max -corner slow -fields {slew cap fanout} >> $file
        report_checks -to $pin -path_delay min -corner fast -fields {slew cap fanout} >> $file
    }
    puts "eco1: endpoints at $stage:\n  [join $summary "\n  "]"
}
report_endpoints logic

# The count path alone, timed before any repair, for the record
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "logic"} {
    exit
}

# Repair of the new logic only
# Every start cell and every net that the change did not touch is held, so
# the repairs size and buffer the patch's cells and nets alone.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        lappend held $net
    }
}
foreach object $held {
    $object setDoNotTouch 1
}

# Setup is repaired where a rewired register has less than 1.2 ns, so that the
# new paths stay near the 1.3 ns that release 1.0 left at sign-off, and hold
# where one misses the block's own margin of 0.1 ns. Make passes the layout tool's options that keep a
# repair to the failing paths.
proc worst_endpoint {property} {
    set worst 1e9
    foreach pin $::target_pins {
        set worst [expr {min($worst, [get_property $pin $property])}]
    }
    return $worst
}

# The resizer legalizes what it changes, so every placed cell is locked
# meanwhile, and the changed cells go onto filler sites afterwards.
set start_places {}
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        dict set start_places [$inst getName] [$inst getLocation]
    }
    if {[dict exists $start_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_design
if {[worst_endpoint slack_max] < 1.2} {
    repair_timing -setup -setup_margin 1.2 {*}$::env(ECO_REPAIR_OPTIONS)
}
if {[worst_endpoint slack_min] < 0.1} {
    repair_timing -hold -hold_margin 0.1
}
foreach object $held {
    $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}

# Cells that the repairs added or resized go onto filler sites again.
set start_moved 0
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [dict get $start_places [$inst getName]] ne [$inst getLocation]} {
        incr start_moved
    }
}
puts "eco1: start cells moved by repair: $start_moved"
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    if {![dict exists $placed_at $name]} {
        lappend moved $inst
        continue
    }
    lassign [dict get $placed_at $name] x y width
    if {[list $x $y] ne [$inst getLocation] || $width != [[$inst getMaster] getWidth]} {
        lappend moved $inst
    }
}
# Sites of cells that the repairs removed are filled again.
dict for {name place} $placed_at {
    if {[$block findInst $name] eq "NULL"} {
        release_site_at {*}$place
        dict unset placed_at $name
    }
}

set repaired 0
foreach inst $moved {
    set name [$inst getName]
    if {[dict exists $placed_at $name]} {
        release_site $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            touch [$iterm getNet]
        }
    }
    lassign [$inst getLocation] x y
    place_on_filler $inst $x $y
    incr repaired
}
puts "eco1: $repaired cells placed again after repair"
global_connect
reroute_touched
check_placement -verbose
report_endpoints repaired
write_db $eco_dir/2_repair.odb

# Detailed routing
detailed_route \
    -output_drc $eco_dir/reports/drt_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -verbose 1
if {[file size $eco_dir/reports/drt_violations.rpt] > 0} {
    error "eco1: detailed routing left violations, see $eco_dir/reports/drt_violations.rpt"
}
write_db $eco_dir/3_route.odb

# Checks of the routed block, as for release 1.0
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "eco1: [$inst getName] has no net on [[$iterm getMTerm] getName]"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas -report_file $eco_dir/reports/final_antennas.rpt] > 0} {
    error "eco1: antenna violations, see $eco_dir/reports/final_antennas.rpt"
}
drt::check_drc -output_file $eco_dir/reports/final_drc.rpt
if {[file size $eco_dir/reports/final_drc.rpt] > 0} {
    error "eco1: routing rule violations, see $eco_dir/reports/final_drc.rpt"
}

# The record of cells added, removed and moved
set channel [open $eco_dir/reports/eco1_cells.rpt w]
set added_now {}
set moved_now {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        dict set added_now $name [[$inst getMaster] getName]
    } elseif {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        lappend moved_now $name
    }
}
set removed_now {}
dict for {name master} $start_cells {
    if {[find_inst [plain_name $name]] eq "NULL" && [$block findInst $name] eq "NULL"} {
        dict set removed_now $name $master
    }
}
set fill_added [llength [lsearch -all -glob [dict values $added_now] sg13g2_fill_*]]
set fill_removed [llength [lsearch -all -glob [dict values $removed_now] sg13g2_fill_*]]
puts $channel "cells added [dict size $added_now] (fillers $fill_added)"
puts $channel "cells removed [dict size $removed_now] (fillers $fill_removed)"
puts $channel "start cells moved [llength $moved_now]"
puts $channel "nets rerouted [dict size $touched_nets]"
puts $channel "\nremoved start cells other than fillers"
dict for {name master} $removed_now {
    if {![string match sg13g2_fill_* $master]} {
        puts $channel "  $name $master"
    }
}
puts $channel "\nadded cells other than fillers"
dict for {name master} $added_now {
    if {![string match sg13g2_fill_* $master]} {
        puts $channel "  $name $master"
    }
}
close $channel
puts "eco1: cells added [dict size $added_now] ($fill_added fillers), removed [dict size $removed_now] ($fill_removed fillers), start cells moved [llength $moved_now], nets rerouted [dict size $touched_nets]"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_stage_timing route $eco_dir/reports
report_ram_inputs route $eco_dir/reports
report_endpoints route
