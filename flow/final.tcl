# nembus_aoa fill, final database and routed timing
source flow/settings.tcl
source flow/timing_reports.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/6_2_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# Fill
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Checks of the routed block
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "final: [$inst getName] has no net on [[$iterm getMTerm] getName]"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
if {[check_antennas -report_file $build/reports/final_antennas.rpt] > 0} {
    error "final: antenna violations, see $build/reports/final_antennas.rpt"
}
drt::check_drc -output_file $build/reports/final_drc.rpt
if {[file size $build/reports/final_drc.rpt] > 0} {
    error "final: routing rule violations, see $build/reports/final_drc.rpt"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Routed timing
# One extraction with the platform's rules serves both corners here. Sign-off
# extracts each corner with its own rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage_timing route $build/reports
report_ram_inputs route $build/reports
