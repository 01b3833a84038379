# Release 3.1 (3.0 with the memory test bus mended): settings read after 3.0's

# RAM clock branches
# Each RAM's drop from global to detailed routes, as measured on the first 3.1
# layout (run g160t-first) and rounded to 10 ps: the delay line's and bank 1's
# leads rose by 8 and 11 ps, the coefficient memory's fell by 5 ps and bank 0's
# by 21 ps.
set ram_branch_route_drop_by_ram {
    u_coef.u_ram 0.0
    u_delay.u_ram -0.01
    u_sums_0.u_ram 0.02
    u_sums_1.u_ram -0.01
}
