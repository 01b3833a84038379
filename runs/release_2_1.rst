Release 2.1 (release-2.1)
=========================

A clean clone of commit cf51289, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"``; the commit that records its rows (b53cf2d, which
changes only ``runs/signoff.csv``) was then pulled into the clone and ``make release``
ran on the same build. ``make signoff`` built every result of the four releases
(release 1.0, the ECO of 1.1 on its database, the grade from its patched copy, and
release 2.1 from the grade's netlist with the spare step, each through GDS and views),
ran the own checks on each routed block and its views with their bad inputs, the 2.0
and 2.1 LEF, netlist, view-setup and lockstep checks, the spare check on the 2.1
layout, netlist and GDS with its bad inputs, the equivalence of the 1.1, 2.0 and 2.1
hand-off netlists, and the sign-off of the four configurations, in 216 minutes, of
which the four sign-off runs took the last 122 (for part of the run a clean build of
release 2.0 and a CI run shared the machine). All four ended ``SIGNOFF PASS`` (30, 31,
31 and 31 checks passed), and ``--record`` wrote the rows of
``nembus_aoa_g160_spares`` to ``runs/signoff.csv``, while the rows of the other three
came out equal to those committed. The release run took 60.1 minutes and ended
``SIGNOFF PASS`` for all four (31, 32, 32 and 32 checks passed, the record compared in
each, 16 of 16 items), with nothing open and no pending list. It leaves out the kit's
extra DRC rules for blocks over 10,000 cells, which the ``make signoff`` run before it
ran clean for all four. ``signoff lock`` passed before the first 2.1 commit, and the
lock check of every sign-off run compared the locked limits again.

CI (``.ci/run``, 29 steps) passed on a clean clone of the same commit in 11.7 minutes,
with an empty ``HOME``. On the machine of the release run it passed on clean clones of
e2be8b0 (records only after cf51289) in 25.7 minutes, beside the sign-off, and of
b233992 (the release's records and README) in 26.6 minutes alone. That machine ran about twice as slow as
the one of release 2.0 (whose release run took 20.8 minutes for three configurations,
against 60.1 for four here), so CI stays near the 20 minutes that it is held to only
on the faster one; it is listed as a miss on this machine.

Releases 1.0, 1.1 and 2.0 unchanged
-----------------------------------

The 1.0, 1.1 and 2.0 results of this build were compared file by file with ``cmp``
against a clean build of release 2.0 (``make all`` on a clean clone of commit a5223e4,
made on the same machine during this run): the routed DEF, netlist and GDS of each
release, and the 18 hand-off views of each (GDS, LEF, netlist, three SPEFs, six
Liberty models and six SDCs). All 63 files are byte-identical. The 2.1 placed, clock
tree and routed DEFs, the final DEF, netlist, GDS and SPEF and the spare plan of this
build are byte-identical to those that the CI run on e2be8b0 built. The working build
of run g160s-first was compared in the same way with an earlier clean build of
cf51289 in an earlier session, with the same outcome; neither build is kept.

Own checks on release 2.1
-------------------------

::

  PASS utilization: 53.58% at global placement (797615 of 1488569 um2), target 53% +/- 1.0
  PASS scan_chains: lengths 503 504 504 504 503 504 504 504
  PASS scan_flops: 4030 scan flops, 0 outside the chains
  PASS scan_enable: scan_en reaches 4030 SCE pins, largest fanout 8 of 8
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS scan_shift: 8 chains, 600 shift cycles
  PASS clock_tree: insertion 1.341 ns, skew 0.532 ns at slow
  PASS clock_tree: insertion 0.540 ns, skew 0.206 ns at fast
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 2.3 ps
  PASS abutment_flat: 131 stream paths at the slow corner, setup slack 4.278 ns, hold slack 0.901 ns, both above 0.300 ns of skew
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.328 ns, hold slack 0.321 ns, both above 0.300 ns of skew
  PASS lef_antenna: 475 figures on 475 signal pins agree with their cells
  PASS handoff_sdc: every port slack of the hand-off SDCs within 1 ps of the project's, worst 0.0040 ps
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.106 to 33.765 ns at the slow corner
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.105 to 37.488 ns at the fast corner
  (equivalence of the hand-off netlist less its 576 spares with the grade's RTL: exit 0)
  PASS lef_compare: nembus_aoa outline, 477 pins and their order along each edge match, antenna figures not compared, ...
  PASS netlist_match: build/g160_spares/views/nembus_aoa.v equals build/g160_spares/pd/final.v in 1 module, 92752 instances and 122293 pin connections
  FAIL netlist_match: 71933 differences ... between build/g160/views/nembus_aoa.v and build/g160_spares/pd/final.v   (2.0's views, expected)
  PASS view_setup: worst setup slack 0.390 ns from u_fit_engine.tick[1]$_DFF_PN0_/Q to u_fit_engine.stage_z[1][15]$_DFF_P_/D, no failing endpoint
  PASS lockstep_netlist: 12 of 12 runs equal at every compared port in every cycle
  PASS spares: 576 spares in 36 groups as planned in build/g160_spares/pd/final.def
  PASS spares: 576 spares in 36 groups as planned in build/g160_spares/views/nembus_aoa.v
  PASS spares: 576 spares in 36 groups as planned in build/g160_spares/views/nembus_aoa.gds
  INFO metal1 def: 72 tie nets routed, 1044 Via1, 0 Metal1 wires and 0 Metal1 patches

The LEF comparison is against release 2.0's LEF. Each check also failed on its bad
inputs as expected: the view, abutment, hand-off SDC, LEF antenna and scan-enable
checks on the 2.1 views, the netlist match on 2.0's hand-off netlist, and the spare
check on a DEF with a spare removed, an input left open, a spare moved by one site,
an output on a tie net, the flop's clock on the port's net and a Metal1 wire outside
the cells, on a netlist with a spare removed and one with an input open, on a GDS with
a spare removed and one with a Metal1 bar outside the cells, on a missing DEF, and on
2.0's routed DEF, hand-off netlist and GDS (576 spares missing in each).

Sign-off of release 2.1
-----------------------

::

  PASS  lock         2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        57 of 57 items passed
  PASS  frozen       4 of 4 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  figures: ... cell_area_um2=5.537e+05 wire_length_um=1.8808e+06 power_mw=53.972 period_ns=6.25 setup_slack_ns=0.40773 hold_slack_ns=0.069714 ...
  SIGNOFF PASS nembus_aoa_g160_spares: 31 passed; not applicable: rebuilt, levels, record

The mutant draw caught 27 of 30, and 18 of 20 in control logic, with the survivors of
1.1 (14, 16, 26, 93 and 96). The ``rtl`` check rests on random cycles for 327 of 13,100
compare points, in the lanes' product registers, as in 2.0. The sign-off checks read
the 576 spares as part of the design and none of them failed on them; the equivalence
that the project runs itself reads a copy without them (run g160s-first).

2.0 against 2.1
---------------

Sign-off figures, and own checks where named, from this run. Setup is at 6.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup, ``func``, slow / typical / fast
     - +0.366 / +1.290 / +1.521 ns
     - +0.408 / +1.144 / +1.459 ns
   * - hold, ``func``, slow / typical / fast
     - +0.238 / +0.117 / +0.065 ns
     - +0.166 / +0.105 / +0.070 ns
   * - setup, ``shift`` and ``capture``, slow
     - +15.30 ns
     - +15.75 ns
   * - worst path
     - the read of ``u_sums_0`` into ``dout[22]``
     - the read of ``u_sums_1`` into ``dout[45]``
   * - worst path by class on the views (own classes, slow corner)
     - RAM reads +0.353 to +0.586, lanes +0.374 to +0.493, pilot loop +0.378, fit
       engine +0.367, dwell sums +0.531, count G +1.284, ``res_ready`` +0.673 ns
     - RAM reads +0.401 to +0.563, lanes +0.416 to +0.616, pilot loop +0.414, fit
       engine +0.390, dwell sums +0.694, count G +1.279, ``res_ready`` +0.747 ns,
       spare flops (scan data only) +4.44 ns or more
   * - cells, synthesized / placed with fill excluded
     - 29,511 / 34,190
     - 29,511 / 34,943, of which 576 spares
   * - clock buffers (leaves)
     - 701 (572)
     - 848 (705)
   * - area, cells / RAMs
     - 543,856 / 292,401 um2
     - 553,704 / 292,401 um2, the spares 8,753 um2
   * - utilisation, global placement (own check) / routed (sign-off)
     - 52.99% / 55.67%
     - 53.58% / 56.33%
   * - clock insertion, slow / fast (own check)
     - 1.218 / 0.518 ns
     - 1.341 / 0.540 ns
   * - clock skew, slow / fast (own check)
     - 0.443 / 0.197 ns, RAM clock pins 0.33 to 0.36 ns early
     - 0.532 / 0.206 ns, RAM clock pins 0.32 to 0.40 ns early
   * - scan chains
     - 8 of 499 or 500 flops
     - 8 of 503 or 504 flops
   * - power / clock power
     - 53.8 / 8.64 mW
     - 53.97 / 8.59 mW
   * - static IR drop, worst
     - 1.47 mV (0.12%)
     - 1.76 mV (0.15%)
   * - wire length / vias
     - 1,866,325 um / 264,118
     - 1,880,771 um / 268,002
   * - global-route overflow before detailed routing
     - 10 gcell edges over the planning capacity, all with free tracks
     - 3 gcell edges over the planning capacity, all with free tracks
   * - stream hold, two abutted instances, fast, flat
     - 0.363 ns
     - 0.321 ns

The spare report of this layout (distances and free tracks) is in run g160s-first and
``runs/g160s_spare_report.txt``.

Not run
-------

No metal-only change was made with the spares. The kit's density rules were not run,
as for every release. The lockstep check ran on the 2.1 hand-off netlist only; its
RTL is the grade's, whose lockstep run is 2.0's.
