Release 2.1 first layout (g160s-first)
======================================

Release 2.1's first layout, built in the working tree by ``make g160s-gds``,
``make views-g160s`` and ``make signoff-checks-g160s`` from commit b9497a5 onwards,
and signed off with ``signoff run signoff/nembus_aoa_g160_spares.toml``. The layout
of every later commit up to the release run is the same, since only checks, reports
and documents changed after it. It is release 2.0 laid out again with the spare step
after global placement (nembus-aoa specification, section Release 2.1).

The spare step
--------------

The step found the units' registers by name (4,002 of them in 14 units, the result
registers traced back from the ``res_`` ports), clustered each unit's registers into
as many clusters as it has groups, and placed 36 groups of 16 cells at the clusters'
centres: 576 cells and 8,752.7 um2 of cell outlines. The first try stopped at the
legality check of placement with 18 overlapping spares in two groups by the south pins.
The site search had taken a free span of a row segment west of the delay line for the
segment east of it, because the spans of fixed cells were listed for every row at
their height whatever its extent. With spans limited to the row they lie in, and the
candidate held inside the row, every group legalised, and the stage's legality check
passed. The cells then had no supply pins, since cells made by the step are
not reached by the grid's connection rules until these are applied again, which the
step now does.

::

  spares: 36 groups, 576 cells, 8752.7 um2 of cell outlines
  spare_lane0_0          lane0            144 registers  centre (  333.94,   402.86) um
  spare_fit_engine_2     fit_engine       158 registers  centre ( 1152.20,   426.77) um
  spare_results_0        results           25 registers  centre ( 1305.11,   981.51) um
  kept free for the read registers of u_sums_0.u_ram: (0.76, 860.62) to (605.48, 891.96) um

Repair left every spare and both tie nets of each group as they were (the layout
tool reports 72 tie outputs that it left on more pins than its fanout rule allows,
one for each tie cell of the groups, because they are kept), and the final netlist
holds 36 of each single type and 72 of each double one.

Utilisation at global placement read 53.58% (797,615 of 1,488,569 um2), 0.59 points
above 2.0's 52.99%, as the specification works out. The stitching put the 36 spare
flops on the chains with the rest: 503 or 504 flops a chain, 4,030 scan flops, none
outside a chain, and ``scan_en`` at every one of their scan-enable pins.

Timing and the tree
-------------------

Worst setup slack at the slow corner, in the flow's own timing, and global-route
overflow:

.. list-table::
   :header-rows: 1

   * - stage
     - 2.0
     - 2.1
   * - placement, before the tree and repair
     - -0.32 ns
     - -0.33 ns
   * - after the tree and repair
     - +0.347 ns
     - +0.382 ns
   * - global route
     - +0.338 ns
     - +0.407 ns
   * - first global routes' overflow
     - 3,747 tracks on 1,297 edges
     - 3,353 tracks on 1,288 edges
   * - overflow left before detailed routing
     - 10 edges over the planning capacity, all with free tracks
     - 3 edges over the planning capacity, all with free tracks
   * - routed
     - +0.352 ns, hold +0.059 ns fast
     - +0.396 ns, hold +0.065 ns fast, 0 routing violations

The tree builder made 848 clock buffers for the 4,040 sinks (705 leaves) against 701
for 2.0's 4,004 (572 leaves). It clustered the sinks in a new way: most 2.0 leaves
drive seven or eight sinks, most 2.1 leaves five. The stage is 2.0's with the same
settings, and 36 more sinks were enough to change its clustering. The skew over all
sinks came to 0.532 ns at the slow corner (2.0: 0.443 ns), within the 0.6 ns limit, and
the RAM clock pins lead their read registers by 0.32 to 0.40 ns routed (2.0: 0.33 to
0.36 ns), within the 0.45 ns cap. Clock power stayed at 8.6 mW.

Every own check of 2.0 passed on the 2.1 views (``make signoff-checks-g160s``), as in
run release-2.1. Two of them needed changes for the spares:

- The whole-path setup check failed at first because 468 drivers had no parasitics.
  They are the outputs of the 468 combinational spares, which have no net. The check
  now counts driver pins without a net apart and still fails on any other driver
  without parasitics (its bad input with 1.0's SPEF still fails with 391).
- The equivalence proof of the hand-off netlist ended without an answer (exit 2,
  ``control-hazard``), since a spare flop has no partner in the RTL, and with the
  spares deleted the netlist was rejected (exit 3) for the scan links that they leave
  without a source. The proof now reads a copy without the 576 spares in which each
  spare flop's scan input drives its output net, and passes (exit 0). The three
  verdicts are in the tools' logs.

Sign-off of this layout ended with 31 checks passed and only ``record`` failing,
because ``runs/signoff.csv`` had no rows for the new configuration yet: setup +0.408
ns, hold +0.070 ns fast and +0.166 ns slow, 53.97 mW, IR drop 1.755 mV (0.146%),
DRC and LVS clean.

Spare report
------------

``make spare-report`` on this layout (``runs/g160s_spare_report.txt``):

::

  spare_report: 36 groups, 576 spares, 4002 registers in 14 units
  block largest / p95 um: nand2 257.6/157.7, nor2 272.9/155.8, and2 265.3/162.4, xor2 269.7/165.7,
    mux2 265.1/163.6, aoi21 260.6/161.6, oai21 274.8/164.0, inv 248.6/158.2, buf 271.7/162.1,
    delay 268.9/161.6, flop 261.4/162.5
  farthest register 274.8 um from a oai21 spare
  free tracks around a group, mean / least: Metal2 21.5/9.3, Metal3 36.1/19.1, Metal4 57.7/27.0

By unit, the 95th percentile of the distance to the farthest type is 140 to 158 um in
the lanes, 141 um in the pilot loop, 181 um in the fit engine, 221 um in the dwell
sums, 151 um for the stream and configuration registers, 90 um for the test bus and
70 um for the result registers. The farthest registers are the RAM read registers at
the block's west and east ends (``u_sums_0.dout`` at x = 13 um, ``u_coef.dout`` at
x = 1,487 um), which the dwell sums' three and the fit engine's six groups reach only
from the middle of their clusters. The free tracks come from the router's last global
route in the route stage's database, around each group's cells widened by two gcells
(14.4 um). Metal2 is the tightest layer, 2.5 free tracks per gcell of width in the
windows, about the same as over the whole die (2.4).

Not run
-------

No ECO was made with the spares, so the size of fix that they serve rests on the
group's contents and the distances above, not on a trial. The distances are to the
nearest spare of any unit, and are Manhattan distances between cell centres, not
routed lengths. The free tracks are the global router's view, with the capacity that
its layer adjustments hold back counted as used, and were not compared with the
detailed routing.
