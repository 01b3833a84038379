# Builds the clock_detour test layout as a placed DEF (CASE_DEF)

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_verilog tests/cases/clock_detour.v
link_design clock_detour

initialize_floorplan -die_area {0 0 120 60} -core_area {10 10 110 50} -site $site
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2

# Cells in a row, then legalised
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    $inst setLocation 10000 10080
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

write_def $::env(CASE_DEF)
