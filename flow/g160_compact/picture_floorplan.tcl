# Floorplan pictures of release 3.0, drawn by OpenROAD's viewer without a
# display: the whole block, and the south edge between the delay line and the
# coefficient memory with its pin group
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Pin groups
# Each group is marked by a ruler along its edge, labelled with its pin count.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set groups {
    stream_in  {sin_*}
    stream_out {sout_*}
    south      {sum_data* rst_n clk mbist_*}
    scan       {scan_* test_mode}
    results    {res_*}
}
set rulers {}
foreach {group patterns} $groups {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1 }
        }
        if {!$hit || ![llength [$bterm getBPins]]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    lappend rulers [list $group [llength $xs] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Rulers" visible true
    foreach ruler $::rulers {
        lassign $ruler group count x0 y0 x1 y1
        gui::add_ruler $x0 $y0 $x1 $y1 "$group $count" $group
    }
    gui::fit
    save_image -width 900 $::env(PICTURE)
    save_image -area $::env(PICTURE_SOUTH_AREA) -width 900 $::env(PICTURE_SOUTH)
}
gui::show $view false
