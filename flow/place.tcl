# nembus_aoa placement
source flow/settings.tcl

read_db $build/3_pdn.odb
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}

# Constraints
# A query in the constraints that matches nothing stops the run here, rather
# than leaving a warning and an untimed path.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ${query}_loose
    proc $query {args} [string map [list QUERY $query] {
        set found [QUERY_loose {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $func_sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ${query}_loose $query
}
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/reports

# Registers at the pins
source flow/port_registers.tcl

# Global placement
# A density of 0.62, against 0.42 on average outside the RAMs, keeps each unit
# together. It left more slack than 0.55 or 0.70 and the least global-route
# overflow. Timing weights the nets, but the placer keeps none of its trial
# buffers, so the netlist at this stage is the one that the outline was sized
# for.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.62
foreach register $port_registers {
    $register setPlacementStatus PLACED
}
report_design_area
write_db $build/4_1_global.odb
write_def $build/4_1_global.def

# Scan chains
source flow/scan_stitch.tcl
write_db $build/4_2_scan.odb
write_def $build/4_2_scan.def

# Endpoints
# With the chains in place every endpoint must be timed.
check_setup -verbose -unconstrained_endpoints -no_clock > $build/reports/place_check_setup.rpt
set channel [open $build/reports/place_check_setup.rpt]
set report [read $channel]
close $channel
if {[regexp -nocase {unconstrained|no clock} $report]} {
    error "place: endpoints without timing, see $build/reports/place_check_setup.rpt"
}

# Scan enable
# The functional constraints hold scan_en low, which would leave its net to
# every scan flop unbuffered. The flow frees it from here on, so that repair
# buffers it like any other net and the shift paths can be repaired later.
# test_mode stays low, since it also selects the reset synchroniser's bypass.
unset_case_analysis [get_ports scan_en]

# Repair and legalisation
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Supplies
# Every cell and RAM must sit on VDD and VSS, and each grid must hold together.
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: [$inst getName] has no net on [[$iterm getMTerm] getName]"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 > $build/reports/place_hold.rpt
report_worst_slack -max > $build/reports/place_summary.rpt
report_wns >> $build/reports/place_summary.rpt
report_tns >> $build/reports/place_summary.rpt
report_worst_slack -min >> $build/reports/place_summary.rpt
report_design_area >> $build/reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_drv.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
