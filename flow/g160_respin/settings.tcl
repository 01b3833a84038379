# Release 2.3 (the grade's next base): settings read after the grade's
#
# The floorplan, scan, grid and placement stages are release 2.1's, run with
# G160_DIR=build/g160_respin. The clock-tree and routing stages are 2.3's own
# (flow/g160_respin/cts.tcl, route.tcl) and read this file after the grade's.

# Sink clusters
# The tree builder clustered 2.1's sinks differently from 2.0's with the same
# settings. 2.0's leaves span a median of 60 um and 90% of them less than
# 91 um (half perimeter of the sinks). With its diameter bounded near that the
# builder makes tighter clusters than 2.0's (90% under 76 um at 120 um), and
# of the bounds tried at the tree stage 120 um gave the least register spread
# once routed.
set clock_cluster_size 8
set clock_cluster_diameter_um 120

# RAM clock branches
# Each RAM's clock pins get a buffer of their own, fed from a tree net of the
# same polarity, that clocks no register. The lead over the read registers'
# mean is held routed between the floor and a ceiling that leaves the skew
# target room for the latest register's distance above that mean (about
# 0.10 ns). The branch is chosen on estimated wires. Routing took a lead 0.05
# to 0.08 ns down on 2.0's shared leaf nets, but a branch of its own drives a
# short wire, and the first 2.3 layout routed every lead 0 to 16 ps above its
# estimate, so the aim is set 10 ps below the window's middle.
set ram_branch_lead_min_ns 0.30
set ram_branch_lead_max_ns 0.35
set ram_branch_drop_ns -0.03
set ram_branch_route_drop_ns -0.02
set ram_branch_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ram_branch_search_cell sg13g2_buf_8
set ram_branch_reach_um 600.0

# A branch drives a long wire from its tap, and sign-off bounds every clock
# pin's slew at 150 ps at the typical corner. The trials read the slow corner,
# whose slews are about 1.5 times the typical ones, so 0.20 ns there keeps
# about 20 ps in hand.
set ram_branch_slew_max_ns 0.20
set ram_branch_trials 12
set ram_branch_skew_target_ns 0.45
set ram_branch_near_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ram_branch_near_trials 9

# Stream input hold
# The hold repair gives each stream input bit enough delay for the flat pair:
# the west neighbour's launch at its sout port, the same block's, into our
# west register at the fast corner, with the neighbour skew that the
# integration notes allow and 60 ps kept.
set stream_hold_target_ns 0.36
