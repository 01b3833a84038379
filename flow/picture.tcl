# Layout picture from a DEF, drawn by OpenROAD's viewer without a display
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The view shows the cells, RAMs, keep-out, pins and TopMetal1 straps, and
# leaves out the rails and signal pins of the cells, which would only add noise
# to a picture of this scale.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
    save_image -width 640 $::env(PICTURE)
}
gui::show $view false
