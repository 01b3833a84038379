# Density and congestion maps of a placed nembus_aoa block, drawn by
# OpenROAD's viewer without a display. The congestion map comes from this
# program's own global route with the routing stage's layer adjustments, so
# its figures are read beside the flow router's, not in place of them.
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $ram_lefs {
    read_lef $lef
}
read_def $::env(MAPS_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $::env(MAPS_OUT)/congestion.rpt

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_heatmap Placement GridX 14.4
    gui::set_heatmap Placement GridY 14.4
    gui::set_heatmap Routing GridX 14.4
    gui::set_heatmap Routing GridY 14.4
    gui::dump_heatmap Placement $::env(MAPS_OUT)/density.csv
    gui::dump_heatmap Routing $::env(MAPS_OUT)/congestion.csv
    gui::fit
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 450 $::env(MAPS_OUT)/density.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 450 $::env(MAPS_OUT)/congestion.png
}
gui::show $view false
