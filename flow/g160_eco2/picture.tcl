# Picture of the release 2.2 layout with the used spares and the changed nets highlighted
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The changed nets come from the ECO's list, the used spares from its record.
set nets {}
set channel [open $::env(PICTURE_NETS)]
foreach line [split [read $channel] \n] {
    if {$line ne ""} {
        lappend nets $line
    }
}
close $channel
set spares {}
set channel [open $::env(PICTURE_SPARES)]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match instance,* $line]} continue
    lappend spares [lindex [split $line ,] 0]
}
close $channel

# The view takes the extent of the changed nets' cells with 20 um around it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set area [lmap value [list [expr {$x0 / $dbu - 20}] [expr {$y0 / $dbu - 20}] [expr {$x1 / $dbu + 20}] \
    [expr {$y1 / $dbu + 20}]] { format %.1f $value }]

# The RAMs for orientation, the used spares and the changed nets in colour. The
# block's other wiring is left out.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach spare [lsort -unique $spares] {
        select -type Inst -name $spare -highlight 0
    }
    foreach net $nets {
        select -type Net -name $net -highlight 1
    }
    gui::zoom_to {*}$area
    save_image -area $area -width 640 $::env(PICTURE)
}
gui::show $view false
