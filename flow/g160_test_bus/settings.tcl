# Release 3.1 (3.0 with the memory test bus mended): settings read after 3.0's

# RAM clock branches
# Each RAM's drop from global to detailed routes, as measured on the first 3.1
# layout and rounded to 10 ps: the delay line's and bank 1's leads rose by 8
# and 11 ps, the coefficient memory's fell by 5 ps and bank 0's by 21 ps.
set ram_branch_route_drop_by_ram {
    u_coef.u_ram 0.0
    u_delay.u_ram -0.01
    u_sums_0.u_ram 0.02
    u_sums_1.u_ram -0.01
}

# Routing
# On the first 3.1 layout one lane multiplier path read -0.017 ns at the slow
# corner on the global routes after the hold repair's incremental pass, and
# +0.119 ns once routed in detail. Detailed routing starts from global routes
# down to 0.03 ns under zero at the slow corner's setup, and sign-off judges the
# routed block.
set route_setup_floor_ns -0.03
