# Release 2.1 (spare cells in the grade's base): settings
#
# Release 2.1 is release 2.0 laid out again with spare cells. Every 2.1 stage
# is the 2.0 stage script as it stands, run with G160_DIR=build/g160_spares, so
# that 2.0's settings put its database in build/g160_spares/pd. The placement
# stage adds the spare step after global placement. A 2.1 stage reads its
# settings in this order, each file after the one before:
#
#   1. flow/settings.tcl, release 1.0's, which the 1.0 stage script sources;
#   2. flow/g160/settings.tcl, release 2.0's, which flow/g160/grade.tcl reads
#      right after the first (its build folder from G160_DIR);
#   3. this file, which the spare step (flow/g160_spares/spares.tcl) reads when
#      it starts, after global placement. No other 2.1 stage reads it.
#
# Nothing here changes a setting of the first two; it only adds the spares'.

# The spare group
# Cell types and drives of one group (nembus-aoa specification, section
# "Release 2.1"), as name, kit cell and count. The tie cells come last and tie
# the inputs of the others.
set spare_cells {
    nand2 sg13g2_nand2_2       2
    nor2  sg13g2_nor2_2        2
    and2  sg13g2_and2_2        1
    xor2  sg13g2_xor2_1        1
    mux2  sg13g2_mux2_2        1
    aoi21 sg13g2_a21oi_2       1
    oai21 sg13g2_o21ai_1       1
    inv   sg13g2_inv_4         2
    buf   sg13g2_buf_4         1
    delay sg13g2_dlygate4sd3_1 1
    flop  sg13g2_sdfrbpq_1     1
    tiehi sg13g2_tiehi         1
    tielo sg13g2_tielo         1
}

# Inputs tied high; every other combinational input, and the flop's data input,
# is tied low. The flop's reset is inactive (high), its clock is the block's
# clock and its scan enable scan_en; its scan data input is left to the chains.
set spare_tied_high {
    nand2 {A B}
    and2  {A B}
    mux2  {A0 A1 S}
    aoi21 {A1 A2 B1}
    inv   {A}
    flop  {RESET_B}
}

# Units and their groups
# Each unit is found by query of instance names. Its registers (flops of the
# unit, RAMs aside) are clustered after global placement into as many clusters
# as it has groups, and a group goes to each cluster's centre. The result
# registers are the registers that drive the res_ ports, found through buffers,
# and are taken out of the fit engine's.
set spare_units {
    lane0         2 {{g_lane\[0\].*}}
    lane1         2 {{g_lane\[1\].*}}
    lane2         2 {{g_lane\[2\].*}}
    lane3         2 {{g_lane\[3\].*}}
    lane4         2 {{g_lane\[4\].*}}
    lane5         2 {{g_lane\[5\].*}}
    lane6         2 {{g_lane\[6\].*}}
    lane7         2 {{g_lane\[7\].*}}
    pilot_loop    4 {u_pilot_loop.* u_delay.*}
    fit_engine    6 {u_fit_engine.* u_coef.*}
    dwell_sums    3 {u_dwell_sums.* u_sums_0.* u_sums_1.*}
    stream_config 3 {u_stream_in.* u_config.*}
    results       2 {}
    test_bus      2 {u_mbist_bus.*}
}
set spare_result_ports {res_*}

# Legalisation
# A group's cells go, one by one and largest first, to the free sites nearest
# its cluster centre within spare_search_um rows up or down. Besides the rows
# themselves (none in the keep-out or the RAM halos), the band between each
# RAM's output pins and its read registers, widened by spare_ram_band_um, is
# kept free, as are the sites of the registers held at the block's pins.
set spare_search_um 60.0
set spare_ram_band_um 5.0
