# nembus_aoa clock tree and timing repair
source flow/settings.tcl
source flow/timing_reports.tcl

# Corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $build/4_place.odb
read_sdc $func_sdc
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan enable stays free, as in placement, so that the shift paths get their
# hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

# Port buffers
# Sign-off wants a buffer between every port that switches and the logic
# behind it, and the port registers sit right at their pins. Each signal port
# but the clock gets a buffer at its pin here, and the buffers are kept out of
# the later repairs, which would take the ones on tight paths out again.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || [$bterm getNet] eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set port [get_ports $name]
    if {[$bterm getIoType] eq "INPUT"} {
        lappend port_buffers [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $port] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    } else {
        lappend port_buffers [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $port] \
            -load_pins $port -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers] inserted"
detailed_placement

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no leaf drives more
# than 8 pins. Without a skew bound the tree builder trades skew for slack on
# its own. We give it half of the specification's 0.6 ns and keep the rest for
# routing and extraction.
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -max_skew 0.3

# Port budgets count from the mean arrival at the registers, which the
# constraints read from the tree once it is built.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing cts_tree $build/reports

# Setup repair
repair_design
repair_timing -setup

# Hold repair at both corners
# The RAMs' data inputs need up to 1.08 ns of hold at the slow corner. A margin
# of 0.1 ns covers the move from estimated to extracted wires.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts $build/reports
report_ram_inputs cts $build/reports

write_db $build/5_cts.odb
write_def $build/5_cts.def
