# Layout settings shared by the stages of nembus_aoa

# design
set design nembus_aoa
set build build/pd
set netlist build/synth/nembus_aoa.v

# kit views
# Sign-off reads the technology and cell LEFs of the open flow's platform for
# this kit, whose via rules are named apart from the kit's own, so the layout is
# made with the same two files. The RAMs and the Liberty models come from the kit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set ram_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}
set ram_lefs [lmap ram $ram_masters { string cat $kit/sg13g2_sram/lef/$ram.lef }]

# corners: standard cells, then the RAMs
dict set corner_libs slow [concat \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [lmap ram $ram_masters { string cat $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib }]]
dict set corner_libs fast [concat \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [lmap ram $ram_masters { string cat $kit/sg13g2_sram/lib/${ram}_fast_1p32V_m55C.lib }]]

# wire estimates
set rc_file $platform/setRC.tcl

# constraints
set func_sdc constraints/func.sdc

# floorplan
set site CoreSite
set target_utilization 0.53
set keepout_size 120.0

# Each plain flop is swapped for the scan flop of the same drive and outputs.
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 8

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
