# nembus_aoa release 3.0: global route of the placed block, to judge the
# outline and its pin groups before the tree and detailed routing
source flow/g160_compact/compact.tcl
source flow/g160/grade.tcl
source flow/settings.tcl

foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
read_db $build/4_place.odb
read_sdc $func_sdc
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route with the routing stage's layer adjustments
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source flow/g160_compact/south_cut.tcl
cut_south_metal2 $south_group_metal2_cut
file mkdir $build/probe
global_route -congestion_report_file $build/probe/grt_congestion.rpt -allow_congestion -verbose

# Overflow markers by region
# Each marker of the congestion report is counted in the first region that
# holds its centre.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
proc box_of {inst} {
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
    list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
set south_pins {}
foreach bterm [$block getBTerms] {
    if {![string match {mbist_*} [$bterm getName]] && ![string match {sum_data*} [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend south_pins [expr {[$box xMin] / $dbu}]
}
set south_left [expr {[tcl::mathfunc::min {*}$south_pins] - 40.0}]
set south_right [expr {[tcl::mathfunc::max {*}$south_pins] + 40.0}]
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        RM_IHPSG13_1P_256x64_* { set coefficients [box_of $inst] }
    }
}
set die_top [expr {[[$block getDieArea] yMax] / $dbu}]
set regions [list \
    south_group [list $south_left 0 $south_right 200.0] \
    coefficient_channel [list [expr {[lindex $coefficients 0] - 40.0}] 0 [expr {[lindex $coefficients 0] + 40.0}] 200.0] \
    south_band [list 0 0 100000 200.0] \
    north_band [list 0 [expr {$die_top - 200.0}] 100000 $die_top] \
    middle_band [list 0 200.0 100000 [expr {$die_top - 200.0}]]]
set counts {}
set channel [open $build/probe/grt_congestion.rpt]
set text [read $channel]
close $channel
set markers [regexp -all -inline {violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
foreach {all direction x0 y0 x1 y1} $markers {
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    foreach {name box} $regions {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            dict incr counts "$name $direction"
            break
        }
    }
}
puts "probe: south group from [format %.1f $south_left] to [format %.1f $south_right] um"
puts "probe: overflow markers [expr {[llength $markers] / 6}]"
dict for {key count} $counts {
    puts "probe: markers $key $count"
}
write_guides $build/probe/route.guide
write_db $build/probe/6_1_grt_probe.odb
