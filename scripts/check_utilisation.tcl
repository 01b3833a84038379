# Utilisation of a placed nembus_aoa layout against the floorplan target

source flow/settings.tcl

proc fail {text} {
    puts "FAIL utilisation: $text"
    exit 1
}

# Release settings
# A release with an outline of its own names its settings file, which is read
# after 1.0's and gives the target and, where it sets one, the tolerance.
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
    if {![file readable $::env(FLOORPLAN_SETTINGS)]} {
        fail "no readable settings in FLOORPLAN_SETTINGS ($::env(FLOORPLAN_SETTINGS))"
    }
    source $::env(FLOORPLAN_SETTINGS)
}
set target_pct [expr {100.0 * $target_utilization}]
if {[info exists utilization_tolerance_pct]} {
    set tolerance_pct $utilization_tolerance_pct
} else {
    set tolerance_pct $::env(UTILISATION_TOLERANCE_PCT)
}

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    fail "no readable layout in CHECK_DEF"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
    read_db $::env(CHECK_DEF)
} else {
    read_def $::env(CHECK_DEF)
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CHECK_DEF) holds no design"
}
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "the layout has no core rows"
}

# Keep-out
# The keep-out is the hard placement blockage in the north-east corner of the
# die. Only its part inside the core is taken off the core area.
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    fail "no placement blockage in the north-east corner"
}
set overlap_width [expr {max(0, min([$keepout xMax], [$core xMax]) - max([$keepout xMin], [$core xMin]))}]
set overlap_height [expr {max(0, min([$keepout yMax], [$core yMax]) - max([$keepout yMin], [$core yMin]))}]
set free_area [expr {([$core dx] * double([$core dy]) - $overlap_width * double($overlap_height)) / $dbu / $dbu}]

# Cells and RAMs
# Fill cells are left out, so that a routed layout reads like a placed one.
set cell_area 0.0
set macro_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}

set utilisation [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
puts [format "core_area_um2 %.0f" [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
puts [format "keepout_in_core_um2 %.0f" [expr {$overlap_width * double($overlap_height) / $dbu / $dbu}]]
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "macro_area_um2 %.0f" $macro_area]
puts "standard_cells $cells"
puts [format "utilisation_pct %.2f" $utilisation]

if {abs($utilisation - $target_pct) > $tolerance_pct} {
    fail [format "%.2f%% is outside %.1f%% +/- %.1f" $utilisation $target_pct $tolerance_pct]
}
puts [format "PASS utilisation: %.2f%% within %.1f%% +/- %.1f" $utilisation $target_pct $tolerance_pct]
