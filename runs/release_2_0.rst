Release 2.0 (release-2.0)
=========================

A clean clone of commit a5223e4, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS="-j 8 --record"`` and then ``make release`` on the same
build. ``make signoff`` built every result of the three releases (release 1.0, the ECO
of 1.1 on its database, and the grade from its patched copy through synthesis at
6.25 ns, every stage, GDS and views), ran the own checks on each routed block and its
views with their bad inputs, the grade's LEF, netlist, view-setup and lockstep checks,
the equivalence of the 1.1 and 2.0 hand-off netlists, and the sign-off of the three
configurations, in 67.8 minutes. All three ended ``SIGNOFF PASS`` (30 passed
for 1.0, 31 for 1.1 and 31 for 2.0), and the recorded figures equal those in
``runs/signoff.csv``. The release run took 20.8 minutes and ended
``SIGNOFF PASS`` for all three (31 passed for 1.0, 32 for 1.1 and 32 for 2.0, the
record compared in each), with nothing open and no pending list. It leaves out the
kit's extra DRC rules for blocks over 10,000 cells, which the ``make signoff`` run
before it ran clean for all three.

An earlier clean clone of commit 7f3033c, before the bad inputs of the view checks
were added to the grade's checks, gave the same figures for the three releases
(63.8 minutes) and wrote the grade's rows of ``runs/signoff.csv``.

Releases 1.0 and 1.1 unchanged
------------------------------

The 1.0 and 1.1 results of this build were compared with those of the clean build of
release 1.1 (run release-1.1, commit 559e00f), file by file with ``cmp``: the routed
DEF, netlist and GDS of each, and the 18 hand-off views of each (GDS, LEF, netlist,
three SPEFs, six Liberty models and six SDCs). All 42 files are byte-identical. The
same comparison had passed at commit 9d6f691, the first with the grade's flow in, on a
clone that built only ``make build-1.0 build-1.1`` (4.5 minutes).

Own checks on release 2.0
-------------------------

::

  PASS utilization: 52.99% at global placement (788862 of 1488569 um2), target 53% +/- 1.0
  PASS stream_pairs: 131 west pins, 0 without an east partner at the same offset, layer and width
  PASS scan_chains: lengths 499 499 499 500 499 499 499 500
  check_floorplan: 0 failed
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS scan_shift: 8 chains, 596 shift cycles
  PASS clock_tree: insertion 1.218 ns, skew 0.443 ns at slow
  PASS clock_tree: insertion 0.518 ns, skew 0.197 ns at fast
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 2.1 ps
  PASS abutment_flat: 131 stream paths at the slow corner, setup slack 4.221 ns, hold slack 0.980 ns, both above 0.300 ns of skew
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.310 ns, hold slack 0.363 ns, both above 0.300 ns of skew
  PASS lef_antenna: 475 figures on 475 signal pins agree with their cells
  PASS handoff_sdc: every port slack of the hand-off SDCs within 1 ps of the project's, worst 0.0040 ps
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.485 to 34.359 ns at the slow corner
  (equivalence of the hand-off netlist with the grade's RTL: exit 0)
  PASS lef_compare: nembus_aoa outline, 477 pins and their order along each edge match, antenna figures not compared, ...
  PASS netlist_match: build/g160/views/nembus_aoa.v equals build/g160/pd/final.v in 1 module, 92569 instances and 120694 pin connections
  PASS view_setup: worst setup slack 0.353 ns from u_sums_0.u_ram/A_DOUT[22] to u_sums_0.dout[22]$_DFF_P_/D, no failing endpoint
  FAIL view_setup: worst setup slack -0.709 ns ... 181 failing endpoints   (release 1.1's views, expected)
  PASS lockstep_rtl: 12 of 12 runs equal at every compared port in every cycle
  PASS lockstep_netlist: 12 of 12 runs equal at every compared port in every cycle

Each of the grade's checks also failed on its bad inputs as expected: the view,
abutment, hand-off SDC, LEF antenna and scan-enable checks on the 2.0 views, the LEF
comparison on a moved pin, a swapped pair and a missing supply pin, the netlist match
on a changed master, a moved pin, a removed cell, an unread statement and release
1.1's netlist, and the lockstep check on the result words one cycle late.

Sign-off of release 2.0
-----------------------

::

  PASS  frozen       4 of 4 items passed
  PASS  slack        57 of 57 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: ... period_ns=6.25 setup_slack_ns=0.3663 hold_slack_ns=0.06453 ...
  SIGNOFF PASS nembus_aoa_g160: 31 passed; not applicable: rebuilt, levels, record

The mutant draw caught 90%, 90% in control logic, with the survivors of 1.1 (14, 16,
26, 93 and 96). The ``rtl`` check rests on random cycles for 327 of 13,100 compare
points, in the lanes' product registers, as in 1.1.

Release 1.1 against release 2.0
-------------------------------

Sign-off figures, and own checks where named. Setup is at the release's own period,
7.518 or 6.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (release-1.1)
     - 2.0 (release-2.0)
   * - setup, ``func``, slow / typical / fast
     - +0.717 / +2.199 / +2.820 ns
     - +0.366 / +1.290 / +1.521 ns
   * - hold, ``func``, slow / typical / fast
     - +0.219 / +0.128 / +0.067 ns
     - +0.238 / +0.117 / +0.065 ns
   * - setup, ``shift`` and ``capture``, slow
     - +15.05 ns
     - +15.30 ns
   * - worst path
     - ``words_left[0]`` to ``res_data[20]``, the ECO's re-added select
     - the read of ``u_sums_0`` into ``dout[22]``
   * - cells, synthesized / placed with fill excluded
     - 29,304 / 33,992
     - 29,511 / 34,190
   * - area, cells / RAMs
     - 543,689 / 292,401 um2
     - 543,856 / 292,401 um2
   * - utilisation, global placement (own check) / routed (sign-off)
     - 52.76% / 55.66%
     - 52.99% / 55.67%
   * - clock insertion, slow / fast (own check)
     - 1.189 / 0.505 ns
     - 1.218 / 0.518 ns
   * - clock skew, slow / fast (own check)
     - 0.301 / 0.134 ns
     - 0.443 / 0.197 ns, the RAM clock pins 0.33 to 0.36 ns early
   * - power, of which clock
     - 44.43 mW, 7.00 mW
     - 53.80 mW, 8.64 mW
   * - static IR drop, worst / average
     - 1.72 mV (0.14%) / 0.35 mV
     - 1.47 mV (0.12%) / 0.44 mV
   * - wire length, vias
     - 1,887,533 um, 262,384
     - 1,866,325 um, 264,118

Worst slack of each class at the slow corner, from ``flow/g160/classes.tcl`` on each
release's views at its own period (views' SPEF, so a few tens of ps off sign-off)::

  class               1.1 at 7.518 ns   2.0 at 6.25 ns
  ram_read u_coef          +1.657          +0.505
  ram_read u_delay         +1.742          +0.586
  ram_read u_sums_0        +1.537          +0.353
  ram_read u_sums_1        +1.497          +0.362
  port stream_in           +3.260          +1.990
  port stream_out          +3.533          +2.199
  port sum_beam            +2.519          +1.172
  port results             +3.000          +1.733
  port res_ready           +0.939          +0.673
  port test_bus_in         +2.240          +0.905
  port test_bus_out        +2.260          +0.886
  count G                  +0.749          +1.284
  register g_lane[0..7]    +1.019          +0.374
  register u_config        +2.056          +0.865
  register u_dwell_sums    +1.221          +0.531
  register u_fit_engine    +0.559          +0.367
  register u_mbist_bus     +2.100          +1.578
  register u_pilot_loop    +0.957          +0.378
  register u_stream_in     +4.043          +2.305

The grade lost most where the period cut bites, but every class keeps at least
0.35 ns, and the count, free of the ECO's long wire, gained.

Not run
-------

The kit's density rules were not run, and the RAMs are black boxes to DRC and LVS, as
for 1.0 and 1.1. Only ``func`` at the slow corner is timed over every path of the 2.0
views by the own check; the other modes and corners are timed by sign-off on the
routed block. No typical-corner model was written. CI (``.ci/run`` with an empty ``HOME``) passed
its 24 steps in 8.0 minutes on a clean clone of commit a581a5b, which adds only this
record to a5223e4.
