# Picture of the release 1.1 layout with the ECO's cells and nets highlighted
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The RAMs and the outline for orientation, and the new cells and the nets that
# they drive in colour. The block's other wiring is left out.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name eco1_cell_* -highlight 0
    select -type Inst -name fanout215* -highlight 1
    select -type Net -name eco1_net_* -highlight 0
    gui::fit
    save_image -width 640 $::env(PICTURE)
}
gui::show $view false
