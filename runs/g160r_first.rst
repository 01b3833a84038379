Release 2.3 first layouts (g160r-first)
=======================================

Release 2.3's layouts, built in the working tree by ``make build-2.3`` and by trial
runs of the tree and routing stages in scratch folders, from the 2.3 copy of the
sources (commit 517f4de onwards) to commit 094ef9a, whose layout the release run
rebuilds. They are 2.1's floorplan and spare step with 2.3's own tree stage, hold target
and spare pin sites (nembus-aoa specification, section Release 2.3). The figures come
from the stages' logs and reports (``build/g160_respin/pd``), the tree report
(``flow/g160_respin/tree_report.tcl``) and the own clock-tree and abutment checks on
the views of each layout, at the slow corner unless named.

Sink clusters: the tree-stage trial
-----------------------------------

The tree stage was run on the 2.3 placement with no cluster bound, as 2.0 and 2.1 had
it, and with diameters of 60, 91, 120 and 150 um, all with at most 8 sinks a leaf.
Spans are half perimeters of the sinks of each leaf that clocks registers, and the
register spread is that of the built tree before the RAM branches, on estimated wires.
2.0's and 2.1's rows are their built trees read by the same report
(``make g160r-tree-trial``).

.. list-table::
   :header-rows: 1

   * - tree
     - leaves
     - span median / 90% / largest (um)
     - register spread (ns)
     - latest register (ns)
   * - 2.0
     - 561
     - 60.4 / 90.8 / -
     - 0.086
     - -
   * - 2.1
     - 693
     - 48.0 / 83.9 / -
     - 0.172
     - -
   * - 2.3, no bound
     - 527
     - 64.3 / 97.5 / 476.4
     - 0.093
     - 1.570
   * - 2.3, 60 um
     - 785
     - 45.7 / 60.9 / 96.4
     - 0.079
     - 1.313
   * - 2.3, 91 um
     - 835
     - 37.8 / 71.8 / 121.4
     - 0.072
     - 1.247
   * - 2.3, 120 um
     - 820
     - 38.7 / 76.4 / 133.6
     - 0.071
     - 1.233
   * - 2.3, 150 um
     - 820
     - 38.4 / 75.6 / 178.2
     - 0.076
     - 1.343

Without a bound the builder came close to 2.0's spans on this placement, but left a
leaf 476 um wide and the whole tree 0.3 ns later. Any bound made it pack the sinks far
tighter than the bound (median 38 to 46 um), with less spread than 2.0's tree and half
of 2.1's. The clustering is therefore pinned, though not to 2.0's spans. Taken through
routing with the same branch step (global-route choice of tap and size, before the slew
rule below), 91 um gave a register spread of 0.143 ns and 0.411 ns of skew, and
120 um gave 0.112 ns and 0.390 ns, so the stage uses 120 um. A trial with the
builder's skew bound at 0.2 ns instead of 0.3 ns gave 0.124 ns of spread at 91 um and
was not taken further.

RAM clock branches
------------------

The first layouts put each RAM's branch buffer next to the RAM and chose its tap on
estimated wires at the tree stage alone. The step went through these versions, each
taken to the routed views:

.. list-table::
   :header-rows: 1

   * - version
     - routed leads (ns)
     - skew (ns)
     - spread (ns)
     - what was seen
   * - buffer at the RAM, aim 0.385 ns estimated (2.0's drop)
     - 0.394 to 0.411
     - 0.492
     - -
     - leads routed 0 to 16 ps above their estimate, not below it as on 2.0
   * - the same, aim 0.315 ns, one RAM at a time
     - 0.343 to 0.393
     - 0.449
     - -
     - later branches moved the earlier RAMs' read registers
   * - second pass, taps within 300 um
     - 0.251 to 0.381
     - -
     - -
     - no tap in reach gave the lead
   * - sizes trimmed on global routes
     - 0.328 to 0.356
     - 0.506
     - -
     - the branch wire loaded its level-4 tap, and ``u_coef``'s read registers
       became the latest sinks (1.302 ns)
   * - buffer at the tap, latest register measured
     - 0.310 to 0.329
     - 0.423
     - 0.145
     - passes
   * - tap and size chosen again on global routes
     - 0.308 to 0.324
     - 0.411
     - 0.143
     - passes
   * - the same at 120 um
     - 0.316 to 0.342
     - 0.390
     - 0.112
     - passes, but ``u_sums_1``'s clock pin slew 0.277 ns at the slow corner
   * - slew bound of 0.20 ns at the slow corner (d4e4bdc)
     - 0.349 to 0.370
     - 0.445
     - 0.136
     - passes; ten spare flops on leaves of their own
   * - the same with the lone spare flops moved to register leaves
     - 0.288 to 0.359
     - -
     - 0.159
     - two moves of 105 and 150 um in the fit engine put long wires on late leaves
   * - lone spare flops kept, a second buffer at the RAM allowed (094ef9a)
     - 0.349 to 0.370
     - 0.442
     - 0.130
     - passes, no second buffer needed, the layout taken to sign-off

The step's trials and choices are in ``cts.log`` and ``route.log`` (lines
``ram branch:``). The last version, per RAM:

.. list-table::
   :header-rows: 1

   * - RAM
     - tap, buffer (global routes)
     - tree stage (ns)
     - global routes (ns)
     - routed (ns)
     - ceiling (ns)
   * - ``u_coef``
     - ``clknet_3_0_0_clk``, ``sg13g2_buf_8``
     - 0.317
     - 0.334
     - 0.365
     - 0.395
   * - ``u_delay``
     - ``clknet_3_0_0_clk``, ``sg13g2_buf_8``
     - 0.293
     - 0.329
     - 0.349
     - 0.389
   * - ``u_sums_0``
     - ``clknet_leaf_3_clk``, ``sg13g2_buf_8``
     - 0.326
     - 0.345
     - 0.370
     - 0.378
   * - ``u_sums_1``
     - ``clknet_leaf_5_clk``, ``sg13g2_buf_8``
     - 0.354
     - 0.349
     - 0.359
     - 0.385

Routed leads came out 10 to 31 ps above the global-route ones, which the step's drop of
20 ps covers on average, and up to 0.06 ns off the tree stage's estimate. The slew
bound is what put the leads near the top of the window. Sign-off bounds clock pin slew
at 150 ps at the typical corner, and the version before it drove ``u_sums_1``'s long
branch wire with an ``sg13g2_buf_2`` (0.277 ns at the slow corner). With the slew bound
every branch takes an ``sg13g2_buf_8``, and this tree's taps then give leads in two
bands on global routes, about 0.26 and about 0.34 ns. The upper band lies inside every
RAM's ceiling, with 8 to 40 ps to spare, and the skew with 8 ps. On one layout of the
series, with the lone spare flops moved, no single buffer gave ``u_sums_1`` a lead inside
its window, and a second buffer at the RAM, which the step tries in that case, came to
0.288 ns routed, still under the floor.

Spare flops
-----------

The bounded clusters left ten spare flops on leaves of their own, and 26 more on leaves
behind pairs of inverters, which the spare check of 2.1, written for a tree of buffers
whose spare flops shared leaves, rejected. Moving the ten onto the nearest register
leaves, six tried for each and the one that delayed the latest register least kept,
still needed moves of 105 and 150 um in the fit engine and widened the spread to
0.159 ns. The flops were left on their leaves, and the check now asks for a leaf that
reaches ``clk`` through buffers and an even number of inverters and drives no further
cell of the tree (nembus-aoa specification, section Release 2.3). 2.1's layout and the
check's bad copies give the same results as before.

Stream hold
-----------

Before each hold repair the 131 stream inputs' early input delays were set from the
block's own ``sout`` arrivals at the fast corner less 0.36 ns: from -0.150 ns
(``sin_data[4]``) at the tree stage and from -0.176 ns (``sin_data[12]``) on global
routes. The tree stage's hold repair put in 661 buffers against 2.1's 532, and the
route stage's 139 against 141. Two abutted instances then give, flat and at the fast
corner, 0.458 ns of hold slack (2.1: 0.321 ns), and 0.465 ns on the models; the first
layout with the target gave 0.483 ns.

Spare pin sites
---------------

With the routing stage's obstructions, 0 of the 1,476 spare pins of the final layout
are without a Via1 site (2.1: 30). Detailed routing ended with no violations.

Sign-off
--------

``make signoff-2.3`` at commit 094ef9a ran 2.3's own checks and then
``signoff run signoff/nembus_aoa_g160_respin.toml`` on that layout. The grade's checks
did not run in it: their list shared its name with the seed sweep's check folder,
which the sweep's include set later, so the loop made that folder and nothing else.
Commit 44edf77 renamed the list, and ``make checks-g160r`` then ran the grade's
checks on the same build, all passing, with 18 bad inputs failing as they must. The
sign-off passed 31 checks, and ``record`` failed because ``runs/signoff.csv`` had no
row for the new configuration yet, which a run with ``--record`` writes.

::

  PASS  slack        57 of 57 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for nembus_aoa_g160_respin: run once with --record, and commit it
  SIGNOFF FAIL nembus_aoa_g160_respin (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The draw caught its mutants as in 2.2, with survivors 6, 14, 17, 27, 92 and 95 of
that draw (nembus-aoa verification plan, section Release 2.3).

2.1 against 2.3
---------------

Sign-off figures of 2.1 from run ``release-2.1`` and of 2.3 from this run, own checks
where named. Setup is at 6.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.3
   * - setup, ``func``, slow / typical / fast
     - +0.408 / +1.144 / +1.459 ns
     - +0.365 / +1.232 / +1.500 ns
   * - hold, ``func``, slow / typical / fast
     - +0.166 / +0.105 / +0.070 ns
     - +0.260 / +0.159 / +0.083 ns
   * - setup, ``shift`` and ``capture``, slow
     - +15.75 ns
     - +15.98 ns
   * - worst setup path
     - the read of ``u_sums_1`` into ``dout[45]``
     - the read of ``u_sums_1`` into ``dout[35]``
   * - clock skew, slow / fast (own check)
     - 0.532 / 0.206 ns
     - 0.442 / 0.194 ns
   * - register clock pins' spread, slow (own check)
     - 0.213 ns
     - 0.130 ns
   * - clock insertion, slow / fast (own check)
     - 1.341 / 0.540 ns
     - 1.220 / 0.514 ns
   * - RAM clock leads, slow (own check)
     - 0.324 to 0.403 ns
     - 0.349 to 0.370 ns, against ceilings of 0.378 to 0.395 ns
   * - stream hold, two abutted instances, fast, flat / models
     - 0.321 / 0.326 ns
     - 0.458 / 0.465 ns
   * - cells, synthesized
     - 29,511
     - 29,536
   * - cell area
     - 553,704 um2
     - 555,630 um2
   * - utilisation, global placement (own check) / routed (sign-off)
     - 53.58% / 56.33%
     - 53.61% / 56.46%
   * - wire length / vias
     - 1,880,771 um / 268,002
     - 1,896,988 um / 268,681
   * - power / clock power
     - 53.97 / 8.59 mW
     - 54.24 / 8.85 mW
   * - static IR drop, worst
     - 1.76 mV (0.15%)
     - 1.98 mV (0.16%)
   * - spare pins without a Via1 site
     - 30 of 1,476
     - 0 of 1,476

Not done
--------

In the final layout no RAM needed the second buffer, so a branch of two buffers has
not been taken through sign-off. No bad copy shows the spare check failing on an
inverted leaf, only on the flop's clock on the clock port's net. A tree whose taps
fall between the two bands would let the leads sit in the window's middle and leave
more skew margin. The register spread was not taken below the 120 um tree's, and the
typical corner was not looked at.
