# Picture of the routed layout, drawn by OpenROAD's viewer without a display
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The RAMs, the signal wiring on Metal2 to Metal5 and the TopMetal1 straps.
# Cells, fill and Metal1 are left out, since at this scale they only grey the
# picture over.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Layers/Metal5" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 640 $::env(PICTURE)
}
gui::show $view false
