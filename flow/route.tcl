# nembus_aoa global and detailed routing
source flow/settings.tcl
source flow/timing_reports.tcl

define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
# Metal2 carries most of the pin access in the rows and Metal3 their short
# horizontal hops, so the router plans with less of their capacity than of
# Metal4 and Metal5. Signals stay on Metal2 to Metal5, under the TopMetal1
# straps of the grid.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing grt_before_repair $build/reports

# Hold on global routes
# Hold on the routes' estimates comes out up to 0.1 ns below the placement's,
# so it is repaired again to the same margin at both corners.
global_route -start_incremental
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing grt $build/reports
report_ram_inputs grt $build/reports

# Detailed routing starts only from global routes that meet setup and hold.
foreach corner {slow fast} {
    foreach side {max min} {
        if {[worst_slack -$side -corner $corner] < 0.0} {
            error "route: $side slack at the $corner corner is [worst_slack -$side -corner $corner] ns on global routes"
        }
    }
}

# Antennas
# Diodes go in on the global routes, with 30% of each ratio in hand for the
# detailed routes, which are longer.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

write_db $build/6_1_grt.odb
write_def $build/6_1_grt.def

# Detailed route
detailed_route \
    -output_drc $build/reports/drt_violations.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -verbose 1
if {[file size $build/reports/drt_violations.rpt] > 0} {
    error "route: detailed routing left violations, see $build/reports/drt_violations.rpt"
}
check_antennas -report_file $build/reports/drt_antennas.rpt

write_db $build/6_2_route.odb
write_def $build/6_2_route.def
