# A placed layout with two floorplan faults, which the floorplan check must reject:
# sout_data[5] two tracks below its west partner, and one flop inside the keep-out.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# stream pin off its partner's offset
set box [lindex [[lindex [[$block findBTerm "sin_data\[5\]"] getBPins] 0] getBoxes] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.84}]
place_pin -pin_name "sout_data\[5\]" -layer Metal3 -location [list [expr {[$die xMax] / double($dbu) - 0.4}] $y] \
    -pin_size {0.8 0.2}

# flop inside the keep-out
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbpq_1 [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 60 * $dbu}] [expr {[$die yMax] - 60 * $dbu}]
        break
    }
}

write_def $::env(BAD_DEF)
