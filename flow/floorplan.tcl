# nembus_aoa floorplan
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
# Utilisation counts the flops as the scan flops that replace them after this
# stage, so the outline does not shrink the room once scan is in.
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
# The core is inset from the die by one row at the north and south and by
# eight sites at the west and east, so that the cells of abutted instances stay
# apart and the edge pins have room for their first via. The keep-out sits in
# the die's north-east corner, and its part inside the core is added back on
# top of the area that 53% utilisation needs:
#
#   core area = (cells + scan flops + RAMs) / 0.53 + keep-out inside the core
#   width     = sqrt(1.5 * core area), height = width / 1.5
#
# Both are then rounded up to whole sites and rows. The first synthesis gave
# 436,878 um2 of cells, 57,974 um2 more for the scan flops and 292,401 um2 of
# RAMs, hence a core of 1499.52 x 1001.70 um. The outline was frozen at those
# figures with the RTL, so the run log only prints what the netlist at hand
# would ask for.
set margin_x [expr {8 * $site_width}]
set margin_y $row_height
set keepout_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
set needed [expr {($cell_area + $scan_area + $ram_area) / $target_utilization + $keepout_core}]
set core_width 1499.52
set core_height 1001.70
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, scan %.0f um2, RAMs %.0f um2, keep-out in core %.0f um2" \
    $cell_area $scan_area $ram_area $keepout_core]
puts [format "outline: this netlist asks for %.0f um2 of core at 53%%, the frozen core has %.0f um2" \
    $needed [expr {$core_width * $core_height}]]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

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
# Each layer's single pitch would miss the cells' pin grid in its other
# direction, so Metal1 to Metal5 get 0.48 um in x and 0.42 um in y, from the
# die's origin, which the core's inset keeps on the site and row grid.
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

# RAM placement
# Every RAM has its pins on its lower edge. The sums banks sit on the north
# edge unturned and the delay line and coefficients on the south edge mirrored,
# so all four face the logic in between. The banks leave room for the results
# pins and the keep-out at the east end. The coefficients take the south-east
# corner under the fit engine. The delay line stands west of it, past a gap that
# holds the clock, sum beam and test bus pins, and the pilot loop above it then
# reaches every lane within about 1,100 um.
set bank_gap 20.0
set middle_gap 200.0
set bank_top [expr {$core_top - [height_of [lindex $banks 0]]}]
set bank1_left [expr {$core_left + [width_of [lindex $banks 0]] + $bank_gap}]
set coefficients_left [expr {floor(($core_right - [width_of $coefficients]) / $site_width) * $site_width}]
set delay_left [expr {floor(($coefficients_left - $middle_gap - [width_of $delay_line]) / $site_width) * $site_width}]
set results_gap [expr {$die_width - $keepout_size - ($bank1_left + [width_of [lindex $banks 1]])}]
if {$results_gap < 80.0 || $delay_left - $core_left < 60.0} {
    error "floorplan: the outline is too narrow for the RAMs and their pin gaps"
}

place_macro -macro_name [[lindex $banks 0] getName] -location [list $core_left $bank_top] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank1_left $bank_top] -orientation R0 -exact
place_macro -macro_name [$coefficients getName] -location [list $coefficients_left $core_bottom] -orientation MX -exact
place_macro -macro_name [$delay_line getName] -location [list $delay_left $core_bottom] -orientation MX -exact
foreach ram [concat $banks $coefficients $delay_line] {
    $ram setPlacementStatus FIRM
}

# Rows around the RAMs
# Two rows above and below and 10 um to the sides stay free for the RAM pins'
# wires, and the gap between the banks is left without rows.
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
# The 128 test bus wires to and from this memory enter its pin band at that
# corner, and with cells there global routing overflowed. A strip 30 um wide
# beside the memory, up to 30 um above its pin edge, is left without rows.
set channel_width 30.0
set channel_top [expr {$core_bottom + [height_of $coefficients] + 30.0}]
clear_rows \
    [expr {round(($coefficients_left - $channel_width) * $dbu)}] \
    [expr {round($core_bottom * $dbu)}] \
    [expr {round($coefficients_left * $dbu)}] \
    [expr {round($channel_top * $dbu)}]

# Keep-out
# The process monitor's corner is a hard placement blockage and a routing
# blockage on Metal1 to Metal4, and has no rows.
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
# Signal pins are 0.2 um wide and reach 0.8 um into the die. Pins on the south
# and north edges alternate between Metal2 and Metal4 at 0.96 um, and the stream
# pins lie on Metal3 every second track.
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

set stream_middle [expr {round($die_height / 2 / 0.42) * 0.42}]
place_edge_pins [ports_like {sin_data* sin_valid sin_dwell sin_pkt}] west $stream_middle 0.84 Metal3
place_edge_pins [ports_like {sout_data* sout_valid sout_dwell sout_pkt}] east $stream_middle 0.84 Metal3

# The south group ends 40 um short of the coefficient memory, clear of the
# channel beside it.
set delay_right [expr {$delay_left + [width_of $delay_line]}]
set south_ports [ports_like {sum_data* rst_n clk mbist_en mbist_sel* mbist_addr* mbist_we mbist_re mbist_wdata* mbist_rdata*}]
set south_span [expr {([llength $south_ports] - 1) * 0.96}]
set south_center [expr {$coefficients_left - 40.0 - $south_span / 2}]
if {$south_center - $south_span / 2 < $delay_right} {
    error "floorplan: the south pins do not fit between the delay line and the coefficient memory"
}
place_edge_pins $south_ports south $south_center 0.96 {Metal2 Metal4}

set scan_ports [ports_like {scan_en test_mode scan_in* scan_out*}]
place_edge_pins $scan_ports south [expr {($core_left + $delay_left) / 2}] 0.96 {Metal2 Metal4}

set bank1_right [expr {$bank1_left + [width_of [lindex $banks 1]]}]
set results_ports [ports_like {res_data* res_valid res_first res_ready}]
place_edge_pins $results_ports north [expr {($bank1_right + $die_width - $keepout_size) / 2}] 0.96 {Metal2 Metal4}

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
