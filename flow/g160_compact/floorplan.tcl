# nembus_aoa release 3.0 floorplan: 2.4's netlist in the smaller outline
source flow/g160_compact/compact.tcl
source flow/g160/grade.tcl
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / double($dbu)}]
        set row_height [expr {[$found getHeight] / double($dbu)}]
    }
}

# Areas of the netlist
# Flops count as the scan flops that replace them in the next stage.
set cell_area 0.0
set scan_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}

# Outline
# The core keeps 2.4's insets (eight sites at the west and east, one row at the
# north and south) and is frozen as whole rows and sites, rounded down so that
# the die stays under its area goal. The spare groups are placed into this
# netlist after global placement, so the run log's utilisation is a little
# below the one measured at global placement.
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
set keepout_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
set utilisation [expr {($cell_area + $scan_area + $ram_area) / ($core_width * $core_height - $keepout_core)}]
puts [format "outline: cells %.0f um2, scan %.0f um2, RAMs %.0f um2, keep-out in core %.0f um2" \
    $cell_area $scan_area $ram_area $keepout_core]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2 (goal %.0f), %.3f:1, %.2f%% of the core" \
    $core_width $core_height $die_width $die_height $die_area $die_area_goal_um2 $aspect [expr {100 * $utilisation}]]
if {$die_area > $die_area_goal_um2} {
    error "floorplan: the die is over its area goal"
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    error "floorplan: the aspect ratio is outside $aspect_range"
}
if {abs($utilisation - $target_utilization) > $utilization_tolerance_pct / 100.0} {
    error "floorplan: this netlist does not fill the outline to its target"
}

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tracks
# As in 1.0, 0.48 um in x and 0.42 um in y on Metal1 to Metal5 from the origin.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# RAMs by kind
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        RM_IHPSG13_1P_256x48_* { lappend banks $inst }
        RM_IHPSG13_1P_256x64_* { lappend coefficients $inst }
        RM_IHPSG13_2P_256x16_* { lappend delay_line $inst }
    }
}
if {[llength $banks] != 2 || [llength $coefficients] != 1 || [llength $delay_line] != 1} {
    error "floorplan: expected two sums banks, one coefficient RAM and one delay line"
}
set banks [lmap name [lsort -dictionary [lmap bank $banks { $bank getName }]] { $block findInst $name }]

proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}
}
proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}
}

proc ports_like {patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "floorplan: no port matches $pattern"
        }
        lappend ports {*}[lsort -dictionary $matched]
    }
    return $ports
}

# RAM placement
# The RAMs keep 2.4's edges and orientations, pins towards the logic: the
# banks on the north edge unturned, 20 um apart, and the coefficients in the
# south-east corner with the delay line west of it, both mirrored.
set bank_gap 20.0
set bank_top [expr {$core_top - [height_of [lindex $banks 0]]}]
set bank1_left [expr {$core_left + [width_of [lindex $banks 0]] + $bank_gap}]
set bank1_right [expr {$bank1_left + [width_of [lindex $banks 1]]}]
set coefficients_left [expr {floor(($core_right - [width_of $coefficients]) / $site_width) * $site_width}]
set delay_left [expr {$core_left + $south_west_gap_um}]
set delay_right [expr {$delay_left + [width_of $delay_line]}]

# North edge guard
# The results pins need their span plus the bank's halo and a clearance at the
# keep-out.
set results_ports [ports_like {res_data* res_valid res_first res_ready}]
set results_span [expr {([llength $results_ports] - 1) * $results_pin_pitch}]
set results_gap [expr {$die_width - $keepout_size - $bank1_right}]
set results_needed [expr {$results_span + $bank_gap / 2 + $results_pin_clearance_um}]
puts [format "north: results gap %.2f um, pins span %.2f um, with halo and clearance %.2f um" \
    $results_gap $results_span $results_needed]
if {$results_gap < $results_needed} {
    error "floorplan: the results pins do not fit between bank 1 and the keep-out"
}

place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_left $bank_top] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_left $bank_top] -orientation R0 -exact
place_macro -macro_name [$coefficients getName] -location [list $coefficients_left $core_bottom] -orientation MX -exact
place_macro -macro_name [$delay_line getName] -location [list $delay_left $core_bottom] -orientation MX -exact
foreach ram [concat $banks $coefficients $delay_line] {
    $ram setPlacementStatus FIRM
}

# Rows around the RAMs
# As in 2.4: two rows above and below and 10 um to the sides stay free.
cut_rows -halo_width_x [expr {$bank_gap / 2}] -halo_width_y [expr {2 * $row_height}]

# Rows inside a box (in database units) are removed. A row that crosses the box
# keeps its parts on either side.
proc clear_rows {left bottom right top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        lassign [$row getOrigin] row_x row_y
        set row_name [$row getName]
        set row_site [$row getSite]
        set row_orient [$row getOrient]
        set spacing [$row getSpacing]
        set row_right [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $row_x) / $spacing}]
        if {$west_sites > 0} {
            odb::dbRow_create $block $row_name $row_site $row_x $row_y $row_orient HORIZONTAL $west_sites $spacing
        }
        set east_x [expr {$row_x + (($right - $row_x + $spacing - 1) / $spacing) * $spacing}]
        set east_sites [expr {($row_right - $east_x) / $spacing}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${row_name}_east $row_site $east_x $row_y $row_orient HORIZONTAL $east_sites $spacing
        }
    }
}

# Channel at the coefficient memory's west end
# 2.4's strip of 30 um without rows, up to 30 um above the memory's pin edge,
# for the test bus wires into its pin band.
set channel_width 30.0
set channel_top [expr {$core_bottom + [height_of $coefficients] + 30.0}]
clear_rows \
    [expr {round(($coefficients_left - $channel_width) * $dbu)}] \
    [expr {round($core_bottom * $dbu)}] \
    [expr {round($coefficients_left * $dbu)}] \
    [expr {round($channel_top * $dbu)}]

# Keep-out
set keepout [list \
    [expr {round(($die_width - $keepout_size) * $dbu)}] \
    [expr {round(($die_height - $keepout_size) * $dbu)}] \
    [expr {round($die_width * $dbu)}] \
    [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
clear_rows {*}$keepout

# Pins
# Signal pins are 0.2 um wide and reach 0.8 um into the die. A group's pins
# alternate over its layers, so at 0.48 um each of Metal2 and Metal4 keeps
# 0.96 um between its own pins.
proc place_edge_pins {ports edge center pitch layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set right [expr {[$die xMax] / double($dbu)}]
    set top [expr {[$die yMax] / double($dbu)}]
    set first [expr {round(($center - ([llength $ports] - 1) * $pitch / 2.0) / $pitch) * $pitch}]
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            south { set location [list $along 0.4]; set size {0.2 0.8} }
            north { set location [list $along [expr {$top - 0.4}]]; set size {0.2 0.8} }
            west { set location [list 0.4 $along]; set size {0.8 0.2} }
            east { set location [list [expr {$right - 0.4}] $along]; set size {0.8 0.2} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

# Stream pins at mid-height, west and east at the same offsets
set stream_middle [expr {round($die_height / 2 / 0.42) * 0.42}]
place_edge_pins [ports_like {sin_data* sin_valid sin_dwell sin_pkt}] west $stream_middle 0.84 Metal3
place_edge_pins [ports_like {sout_data* sout_valid sout_dwell sout_pkt}] east $stream_middle 0.84 Metal3

# South group between the delay line and the coefficient memory
# It ends short of the coefficient memory by the clearance, past the channel.
set south_ports [ports_like {sum_data* rst_n clk mbist_en mbist_sel* mbist_addr* mbist_we mbist_re mbist_wdata* mbist_rdata*}]
set west_ports {}
if {[llength $south_west_ports]} {
    set west_ports [ports_like $south_west_ports]
    set south_ports [lmap port $south_ports { if {$port in $west_ports} continue; set port }]
}
set south_span [expr {([llength $south_ports] - 1) * $south_pin_pitch}]
set south_east [expr {$coefficients_left - $south_group_clearance_um}]
set south_west [expr {$south_east - $south_span}]
puts [format "south: %d pins over %.2f um from %.2f to %.2f um, %.2f um clear of the delay line" \
    [llength $south_ports] $south_span $south_west $south_east [expr {$south_west - $delay_right}]]
if {$south_west - $delay_right < $bank_gap / 2} {
    error "floorplan: the south pins do not fit between the delay line and the coefficient memory"
}
place_edge_pins $south_ports south [expr {$south_east - $south_span / 2}] $south_pin_pitch {Metal2 Metal4}

# Scan pins west of the delay line
# Any south pins moved there follow the scan pins eastwards, at the south
# group's pitch.
set scan_ports [ports_like {scan_en test_mode scan_in* scan_out*}]
set scan_span [expr {([llength $scan_ports] - 1) * $scan_pin_pitch}]
set west_span [expr {[llength $west_ports] ? ([llength $west_ports] - 1) * $south_pin_pitch + 2 * $scan_pin_pitch : 0.0}]
if {$scan_span + $west_span + $bank_gap > $delay_left - $core_left} {
    error "floorplan: the scan pins do not fit west of the delay line"
}
set scan_center [expr {($core_left + $delay_left - $west_span) / 2}]
place_edge_pins $scan_ports south $scan_center $scan_pin_pitch {Metal2 Metal4}
if {[llength $west_ports]} {
    set west_first [expr {$scan_center + $scan_span / 2 + 2 * $scan_pin_pitch}]
    place_edge_pins $west_ports south [expr {$west_first + ($west_span - 2 * $scan_pin_pitch) / 2}] \
        $south_pin_pitch {Metal2 Metal4}
}

# Results pins in the middle of their gap
place_edge_pins $results_ports north [expr {($bank1_right + $die_width - $keepout_size) / 2}] \
    $results_pin_pitch {Metal2 Metal4}

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
