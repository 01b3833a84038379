Runs
====

Setup figures are at the slow corner and hold figures at the worse of the two corners.
Where the sign-off command judged a run, its figures are given. Overflow counts the
tracks over the global router's planning capacity, and area is that of the cells and
RAMs without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
   * - ``synth_first``, first synthesis, ideal clock, no repair
     - synthesis
     - -0.80
     - -59.3
     - not timed
     - not placed
     - not routed
     - 729,118
   * - placement (``build/pd/4_place``), ideal clock
     - placement
     - 0 (worst +0.75)
     - 0
     - -0.70
     - 18
     - not routed
     - 811,274
   * - ``route_first``, first route
     - GDS, sign-off subset failed (port buffers)
     - 0 (worst +1.315)
     - 0
     - +0.061
     - 14
     - 0
     - 828,852
   * - ``route_first``, with port buffers
     - GDS, sign-off subset passed
     - 0 (worst +1.468)
     - 0
     - +0.066
     - 16
     - 0
     - 834,480
   * - ``route_congestion``, channel, pins and test bus registers moved
     - GDS, sign-off subset passed (slack, clocks)
     - 0 (worst +1.359)
     - 0
     - +0.050
     - 0
     - 0
     - 834,208
   * - ``signoff-1``, whole sign-off of the layout of 9518264
     - sign-off, all checks but the planted fault passed
     - 0 (worst +1.359)
     - 0
     - +0.050
     - 0
     - 0
     - 834,208
   * - ``signoff-2``, make signoff at 3246bed, same layout
     - sign-off, SIGNOFF PASS
     - 0 (worst +1.359)
     - 0
     - +0.050
     - 0
     - 0
     - 834,208
   * - ``glitch_guard``, registers clear to 0 and the bypass on a kit cell
     - GDS, sign-off subsets passed (function, timing, equivalence)
     - 0 (worst +1.305)
     - 0
     - +0.067
     - 0
     - 0 router violations, DRC not run
     - 833,633
   * - ``signoff-3``, make signoff at 99b8a45, after the reset change
     - sign-off, SIGNOFF PASS
     - 0 (worst +1.305)
     - 0
     - +0.067
     - 0
     - 0
     - 833,633
   * - ``lanes_4``, synthesis at four lanes, for the bench only
     - synthesis
     - estimate met (+0.08)
     - not timed
     - not timed
     - not placed
     - not routed
     - 659,318 (estimate)
   * - ``signoff-4``, make signoff on a clean clone of 7f4399f, same layout, hand-off checks
     - sign-off, SIGNOFF PASS (lock not compared)
     - 0 (worst +1.305)
     - 0
     - +0.067
     - 0
     - 0
     - 833,633
   * - ``release-1.0``, make signoff and the release run on a clean clone of 122004d
     - release, SIGNOFF PASS twice, nothing open
     - 0 (worst +1.305)
     - 0
     - +0.067
     - 0
     - 0
     - 833,633
   * - ``eco1``, the first ECO on the 1.0 routed database, in the working tree
     - ECO stage to GDS, own checks on 1.1, sign-off without the release bars
     - 0 (worst +0.717)
     - 0
     - +0.067
     - 15 in the incremental route, rerouted before detailed routing
     - 0
     - 836,090
   * - ``release-1.1``, make signoff and the release run for both releases on a clean
       clone of 559e00f
     - release, SIGNOFF PASS for both configurations, nothing open
     - 0 (worst +0.717 in 1.1, +1.305 in 1.0)
     - 0
     - +0.067
     - 0 in 1.0; 15 in the ECO's incremental route, rerouted before detailed routing
     - 0
     - 836,090 (1.1), 833,633 (1.0)
   * - ``g160-start``, release 1.1's routed block under the 6.25 ns constraints of
       release 2.0, commit 9d6f691
     - timing only
     - -0.709
     - -19.843
     - not timed
     - as in 1.1
     - 0
     - 836,090
   * - ``g160-first``, trial with G registered and the RAM clock lead at 0.25 ns
     - clock tree
     - 0 (worst +0.272, a RAM read, estimated wires)
     - 0
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - ``g160-first``, trial with G registered, lead at 0.30 ns
     - GDS, flow timing only
     - 0 (worst +0.438, a RAM read)
     - 0
     - +0.056
     - 1 track over planning capacity, with free tracks
     - 0
     - 837,657
   * - ``g160-first``, release 2.0 as released, no RTL change, lead at 0.30 ns
     - GDS, whole sign-off (record row missing until the release run)
     - 0 (worst +0.366, a RAM read)
     - 0
     - +0.065
     - 10 tracks over planning capacity, with free tracks
     - 0
     - 836,256
   * - ``release-2.0``, clean clone of a5223e4
     - release, SIGNOFF PASS for the three configurations, nothing open
     - 0 (worst +0.366 in 2.0 at 6.25 ns, +0.717 in 1.1, +1.305 in 1.0)
     - 0
     - +0.065 (2.0), +0.067 (1.0, 1.1)
     - 10 tracks over planning capacity in 2.0, with free tracks
     - 0
     - 836,256 (2.0), 836,090 (1.1), 833,633 (1.0)
   * - ``g160s-first``, release 2.1, the grade with the spare step
     - GDS, whole sign-off (record row missing until the release run)
     - 0 (worst +0.408, a RAM read)
     - 0
     - +0.070
     - 3 tracks over planning capacity, with free tracks
     - 0
     - 846,105
   * - ``release-2.1``, clean clone of cf51289
     - release, SIGNOFF PASS for the four configurations, nothing open
     - 0 (worst +0.408 in 2.1 and +0.366 in 2.0 at 6.25 ns, +0.717 in 1.1, +1.305 in 1.0)
     - 0
     - +0.070 (2.1), +0.065 (2.0), +0.067 (1.0, 1.1)
     - 3 tracks over planning capacity in 2.1, with free tracks
     - 0
     - 846,105 (2.1), 836,256 (2.0), 836,090 (1.1), 833,633 (1.0)
   * - ``g160e2-first``, release 2.2, the metal-only ECO on 2.1
     - GDS, whole sign-off (record row missing until the release run)
     - 0 (worst +0.408, a RAM read)
     - 0
     - +0.070
     - none in the ECO's route of 18 nets
     - 0
     - 846,105
   * - ``release-2.2``, clean clones of 83a76e0 and 7e4f679
     - release, SIGNOFF PASS for the five configurations, nothing open
     - 0 (worst +0.408 in 2.1 and 2.2 and +0.366 in 2.0 at 6.25 ns, +0.717 in 1.1, +1.305 in 1.0)
     - 0
     - +0.070 (2.1, 2.2), +0.065 (2.0), +0.067 (1.0, 1.1)
     - none in 2.2's ECO route; 3 tracks over planning capacity in 2.1, with free tracks
     - 0
     - 846,105 (2.1, 2.2), 836,256 (2.0), 836,090 (1.1), 833,633 (1.0)
   * - ``g160r-first``, release 2.3, the grade's next base
     - GDS, own checks, whole sign-off (record row missing until the release run)
     - 0 (worst +0.365, a RAM read)
     - 0
     - +0.083
     - 0 in the global router's final congestion report
     - 0
     - 848,032
   * - ``release-2.3``, clean clone of 3c7faee
     - release, SIGNOFF PASS for the six configurations, nothing open
     - 0 (worst +0.365 in 2.3, +0.408 in 2.1 and 2.2, +0.366 in 2.0 at 6.25 ns, +0.717 in 1.1, +1.305 in 1.0)
     - 0
     - +0.083 (2.3), +0.070 (2.1, 2.2), +0.065 (2.0), +0.067 (1.0, 1.1)
     - 0 in 2.3's final congestion report; none in 2.2's ECO route
     - 0
     - 848,032 (2.3), 846,105 (2.1, 2.2), 836,256 (2.0), 836,090 (1.1), 833,633 (1.0)
   * - ``g160p-first``, release 2.4, power recovery on the grade's base
     - GDS, own checks, whole sign-off (record row missing until the release run),
       46.67 mW
     - 0 (worst +0.348, a RAM read)
     - 0
     - +0.109
     - 1 track over the planning capacity after the incremental route, with free
       tracks
     - 0
     - 846,054
   * - ``release-2.4``, clean clone of 8c921e1, runs and bars from a5b70d2
     - release, SIGNOFF PASS for the seven configurations, nothing open
     - 0 (worst +0.348 in 2.4, +0.365 in 2.3, +0.408 in 2.1 and 2.2, +0.366 in 2.0 at
       6.25 ns, +0.717 in 1.1, +1.305 in 1.0)
     - 0
     - +0.109 (2.4), +0.083 (2.3), +0.070 (2.1, 2.2), +0.065 (2.0), +0.067 (1.0, 1.1)
     - 1 track in 2.4's final congestion report, 0 in 2.3's; none in 2.2's ECO route
     - 0
     - 846,054 (2.4), 848,032 (2.3), 846,105 (2.1, 2.2), 836,256 (2.0), 836,090 (1.1),
       833,633 (1.0)
   * - ``g160c-first``, release 3.0, the grade in a smaller outline
     - GDS, own checks, whole sign-off (record row missing until the release run),
       46.28 mW, die 1,299,691 um2
     - 0 (worst +0.318, a RAM read)
     - 0
     - +0.066
     - 9 tracks in the first global route after the tree, none left after the
       incremental routes
     - 0
     - 847,620
   * - ``release-3.0``, clean clone of 5cc5cf4
     - release, SIGNOFF PASS for the eight configurations, nothing open
     - 0 (worst +0.318 in 3.0, +0.348 in 2.4, +0.365 in 2.3, +0.408 in 2.1 and 2.2,
       +0.366 in 2.0 at 6.25 ns, +0.717 in 1.1, +1.305 in 1.0)
     - 0
     - +0.066 (3.0), +0.109 (2.4), +0.083 (2.3), +0.070 (2.1, 2.2), +0.065 (2.0), +0.067
       (1.0, 1.1)
     - none left in 3.0's and 2.3's routes, 1 track in 2.4's final congestion report;
       none in 2.2's ECO route
     - 0
     - 847,620 (3.0), 846,054 (2.4), 848,032 (2.3), 846,105 (2.1, 2.2), 836,256 (2.0),
       836,090 (1.1), 833,633 (1.0)
   * - ``g160t-first``, release 3.1, first netlist (trial 1, guard passed over)
     - GDS, not signed off; routed tree over two bounds
     - 0 (worst +0.119 in the flow)
     - 0
     - +0.041 in the flow
     - not read
     - 0
     - not read
   * - ``g160t-first``, release 3.1, the release's layout
     - GDS, own checks, whole sign-off with ``--record``, 46.60 mW, die 1,299,691 um2
     - 0 (worst +0.374, a RAM read)
     - 0
     - +0.083
     - 1 track over the planning capacity after the incremental route, with free
       tracks
     - 0
     - 849,581
   * - ``release-3.1``, clean clone of 08d2806
     - release of 3.1 alone: own checks, SIGNOFF PASS with ``--record`` and the release
       bars, nothing open
     - 0 (worst +0.374, a RAM read)
     - 0
     - +0.083
     - 1 track over the planning capacity after the incremental route, with free
       tracks
     - 0
     - 849,581
