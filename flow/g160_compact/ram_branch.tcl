# nembus_aoa release 3.0 RAM clock branches on the global routes: 2.4's step,
# with the drop from global to detailed routes taken for each RAM
#
# 2.4's step aims every branch on the global routes at the window's middle plus
# one drop for all RAMs, which 2.3's layout measured. On the 3.0 outline the
# branches to the two south RAMs cross the crowded south edge and lost about
# 0.02 ns more than the north ones between global and detailed routes, so each
# RAM takes its own drop from 3.0's settings. This file is read right after
# 2.4's step and replaces its procedure of the same name.

proc ram_branch_trim {} {
    set block [ord::get_db_block]
    set rams [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
    foreach inst $rams {
        set buffer [$block findInst ram_branch_[string map {. _} [$inst getName]]]
        if {$buffer eq "NULL"} {
            error "ram branch: [$inst getName] has no branch buffer"
        }
        if {![dict exists $::ram_branch_route_drop_by_ram [$inst getName]]} {
            error "ram branch: no drop from global to detailed routes is set for [$inst getName]"
        }
        set drop [dict get $::ram_branch_route_drop_by_ram [$inst getName]]
        puts [format "ram branch: %s drop from global to detailed routes taken as %.3f ns" [$inst getName] $drop]
        unset_dont_touch [get_cells [$buffer getName]*]
        ram_branch_choose $inst $buffer global_routing $drop
        set_dont_touch [get_cells [$buffer getName]*]
    }
}
