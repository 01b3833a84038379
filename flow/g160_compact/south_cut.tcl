# Metal2 over the south pin group
# The global router plans this many fewer Metal2 tracks over the group, from
# the die edge up to the top of the delay line, so that the pins' own access
# keeps its tracks and the escapes move to Metal4 and sideways.
proc cut_south_metal2 {share} {
    if {$share <= 0} {
        return
    }
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set along {}
    foreach bterm [$block getBTerms] {
        if {![string match mbist_* [$bterm getName]] && ![string match sum_data* [$bterm getName]]} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMin] > 0} continue
        lappend along [expr {[$box xMin] / $dbu}]
    }
    set top 0.0
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
            set top [expr {[[$inst getBBox] yMax] / $dbu}]
        }
    }
    if {![llength $along] || $top == 0.0} {
        error "south cut: no south pins or no delay line found"
    }
    set region [list [expr {[tcl::mathfunc::min {*}$along] - 10.0}] 0.0 [expr {[tcl::mathfunc::max {*}$along] + 10.0}] $top]
    set_global_routing_region_adjustment $region -layer Metal2 -adjustment $share
    puts "south cut: Metal2 $share over $region"
}
