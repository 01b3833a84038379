# Builds the crowded_core test layout as a placed DEF (CASE_DEF): a register
# chain that fills about 70% of the core beside the north-east keep-out

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip crowded_core]
set dbu [[$db getTech] getDbUnitsPerMicron]
$block setDefUnits $dbu

# Outline and rows
$block setDieArea [odb::new_Rect 0 0 [expr {300 * $dbu}] [expr {200 * $dbu}]]
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set core_site [$lib findSite $site]
    }
}
set site_width [$core_site getWidth]
set row_height [$core_site getHeight]
set margin [expr {10 * $dbu}]
set row_sites [expr {(300 * $dbu - 2 * $margin) / $site_width}]
set rows [expr {(200 * $dbu - 2 * $margin) / $row_height}]
for {set row 0} {$row < $rows} {incr row} {
    odb::dbRow_create $block row_$row $core_site $margin [expr {$margin + $row * $row_height}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $row_sites $site_width
}
$block setCoreArea [odb::new_Rect $margin $margin [expr {$margin + $row_sites * $site_width}] \
    [expr {$margin + $rows * $row_height}]]

# Keep-out
set keepout_size [expr {round($keepout_size * $dbu)}]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] - $keepout_size}]
set keepout_bottom [expr {[$die yMax] - $keepout_size}]
odb::dbBlockage_create $block $keepout_left $keepout_bottom [$die xMax] [$die yMax]

# Register chain
set master [$db findMaster sg13g2_dfrbpq_1]
set registers 540
set clock [odb::dbNet_create $block clk]
set reset [odb::dbNet_create $block rst_n]
set previous [odb::dbNet_create $block data_in]
for {set index 0} {$index < $registers} {incr index} {
    set inst [odb::dbInst_create $block $master register_$index]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $reset
    [$inst findITerm D] connect $previous
    set previous [odb::dbNet_create $block stage_$index]
    [$inst findITerm Q] connect $previous
}

# Rows filled from the south-west, around the keep-out
set insts [$block getInsts]
set width [$master getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x + $width <= [$box xMax] && [llength $insts]} {incr x $width} {
        if {$x + $width > $keepout_left && [$box yMax] > $keepout_bottom} break
        set insts [lassign $insts inst]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
    }
}
if {[llength $insts]} {
    error "[llength $insts] registers did not fit"
}
check_placement

write_def $::env(CASE_DEF)
