# Release 3.0 (the grade in a smaller outline): settings read after 2.4's

# Outline
# 240 rows and 2,944 sites of core with 2.4's insets give a die of
# 1,420.80 x 914.76 um, 1,299,691 um2, under the die-area goal after rounding.
# Utilisation is held to 63% within one point and the aspect to 1.5:1 to 1.6:1.
set target_utilization 0.63
set utilization_tolerance_pct 1.0
set aspect_range {1.5 1.6}
set die_area_goal_um2 1300000.0
set core_rows 240
set core_sites 2944

# North edge
# The results pins sit between bank 1 and the keep-out, with each neighbour's
# halo kept clear of their span.
set results_pin_pitch 0.96
set results_pin_clearance_um 10.0

# South edge
# Between the delay line and the coefficient memory sit the clock, reset, sum
# beam and test bus pins at 0.48 um, alternating Metal2 and Metal4, and the
# scan pins west of the delay line. The delay line stands 40 um from the core's
# west edge, 20 um closer than in 2.4, which gives the south group's gap and
# its test bus registers 20 um more (run record of the south group probes).
set south_pin_pitch 0.48
set south_west_gap_um 40.0
set south_group_clearance_um 40.0
set scan_pin_pitch 0.96

# Pins taken out of the south group and placed west of the delay line, beside
# the scan pins
set south_west_ports {}

# Placement
# Extra sites each side of the test bus cells, which crowd at the south group
set test_bus_padding_sites 0

# Global routing
# Share of Metal2 that the router leaves unplanned over the south group, for
# the pins' own access
set south_group_metal2_cut 0.0

# RAM clock branches
# On the global routes each branch is aimed at the window's middle plus the
# drop that the RAM's lead shows from global to detailed routes. 2.4's one drop
# of -0.02 ns (detailed routes 0.02 ns above global ones) left the first 3.0
# layout's coefficient memory at 0.276 ns and its delay line at 0.295 ns,
# under the 0.30 ns floor. On that layout, with the views' slow extraction,
# the leads of the two south RAMs came out 0.020 ns under their global-route
# figures, bank 0's 0.002 ns under and bank 1's 0.011 ns over, so each RAM takes
# the drop measured there, rounded to 10 ps.
set ram_branch_route_drop_by_ram {
    u_coef.u_ram 0.02
    u_delay.u_ram 0.02
    u_sums_0.u_ram 0.0
    u_sums_1.u_ram -0.01
}
