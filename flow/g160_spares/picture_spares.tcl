# Picture of the spare groups on the placed cells, drawn by OpenROAD's viewer without a display
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and RAMs only, with the spares highlighted
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    select -type Inst -name spare_* -highlight 0
    gui::fit
    save_image -width 960 $::env(PICTURE)
}
gui::show $view false
