Release 3.1 first layouts (g160t-first)
=======================================

Release 3.1's layouts: the first netlist of the mended memory test bus through 3.0's
stages, four trials of the tree and routing stages on it in scratch folders, and the
layout of the reviewed netlist that the release builds. The working build was made by
``make build-3.1`` from commits a4c8706 (first netlist) and 4e5f301 (the release's
layout), the trials by 3.0's stage scripts with ``G160_DIR`` set to a scratch folder and
a settings file named in ``G160C_TRIAL``. Figures are at the slow corner in the flow's
own extraction unless named.

The first netlist
-----------------

Synthesis of the first 3.1 sources gave 29,540 cells against 2.4's 29,431. Only the
test bus changed, but the whole netlist came out different, so placement did too. The
placed block's worst setup was +0.01 ns against 3.0's +0.15 ns, and the routing stage
stopped at its guard: after the hold repair's incremental pass one lane multiplier
path read -0.017 ns on the global routes (+0.206 ns before it).

::

    Startpoint: g_lane[6].u_lane.sample_copy[1]$_DFF_P_
    Endpoint: g_lane[6].u_lane.product_qq[14]$_DFF_P_
                              1.26    1.26   clock network delay (propagated)
                                      6.93   data arrival time
                              1.10    7.35   clock network delay (propagated)
                                     -0.02   slack (VIOLATED)

With the guard passed over (trial 1), the block routed at +0.119 ns, but its tree
missed two of the bounds that 2.3 set and 3.0 keeps:

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - routed
     - bound
   * - register spread
     - 0.116 ns
     - 0.169 ns (1.143 to 1.312 ns)
     - at most 0.15 ns
   * - delay line lead
     - 0.295 ns
     - 0.382 ns, ceiling 0.344 ns
     - 0.30 ns to the ceiling
   * - skew
     - 0.349 ns
     - 0.489 ns
     - at most 0.45 ns

The registers behind no gate came 0.063 ns earlier on average once routed than the
tree stage had estimated them, 0.03 ns at the middle of the block and up to 0.12 ns at
its corners, while the gated registers came only 0.03 ns earlier. The tree stage
estimates wires that the estimator leads round the RAMs, where the routes cross them.
The latest register (a gated lane register at 1.312 ns) then stood 0.169 ns above the
earliest (a free one at a corner).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - 2
     - the clock wire's estimate set to the routed clock nets' mix of layers (20%
       Metal2, 20% Metal3, 60% Metal4 and Metal5)
     - no effect: the router's estimator keeps its own clock wire resistance whatever
       is set, and the tree came out identical. Not kept.
   * - 3
     - the gated branches aimed 0.035 ns under the free registers' mean, and each
       RAM's drop measured in trial 1
     - every gate was tried and kept on its net, since the taps in reach landed its
       registers 0.1 ns apart. The trials changed the order of the tree's nets, and
       the rest of the stage came out differently: spread 0.145 ns, +0.196 ns.
       Not kept, since no gate moved.
   * - 4
     - a step after the first global route that sizes each leaf driver whose
       registers lie more than 0.06 ns from the median
     - the first round took the spread on the global routes from 0.168 to 0.205 ns,
       and the step took it back. Not kept.
   * - 5
     - each RAM's drop from global to detailed routes as trial 1 measured it (delay
       line -0.01 ns, bank 1 -0.01 ns, coefficient memory 0, bank 0 0.02 ns), and a
       floor of -0.03 ns for the guard
     - spread 0.145 ns, leads 0.308 to 0.325 ns against ceilings of 0.366 to
       0.397 ns, skew 0.399 ns, +0.089 ns routed. ``make build-3.1`` with these
       settings gave the same final DEF.

The drops of trial 5 are the release's setting. The design review of the plan then
found the stages' tail after a reset that no edge samples (row V1), and the mend's
extra register gave a new netlist.

The release's layout
--------------------

The reviewed sources synthesized to 29,460 cells. With the drops of trial 5 the
global routes read +0.237 ns, so the guard needs no floor and was set back to 3.0's.
``make build-3.1`` from 4e5f301 rebuilt the same final DEF as the build with the floor.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
     - 3.1, first netlist (trial 5)
     - 3.1, release
   * - setup, routed
     - +0.302 ns
     - +0.089 ns
     - +0.355 ns
   * - register spread
     - 0.148 ns
     - 0.145 ns
     - 0.101 ns
   * - RAM leads
     - 0.308 to 0.363 ns
     - 0.308 to 0.325 ns
     - 0.305 to 0.360 ns
   * - ceilings
     - 0.332 to 0.416 ns
     - 0.366 to 0.397 ns
     - 0.378 to 0.402 ns
   * - skew
     - 0.429 ns
     - 0.399 ns
     - 0.429 ns

The spread and skew of 3.0 are those of its own check on the views. The 3.1 figures
here are the flow's, on the final database with its own parasitics.

Own checks and sign-off
-----------------------

``make signoff-checks-g160t`` on the working build stopped at the lockstep, whose
reference needs 1.1's sources (``make eco1-src``), and then at the lockstep itself:
the ``mbist`` run differs from 1.1's record at cycle 1415, where 1.1 shows the row of
a read at edge x+2 and 3.1 takes that strobe no longer. The check now names that run
and the port of its first difference, and the other 11 runs must stay equal. From the
lockstep on, every own check passed and every bad input failed where it must. The
figures on the views:

::

    PASS clock_tree: insertion 1.306 ns, skew 0.437 ns, register spread 0.104 ns,
      RAM leads 0.318 to 0.369 ns at slow, within the bounds on skew, register
      spread, RAM lead window
    PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.005 ns,
      hold slack 0.564 ns, both above 0.360 ns of skew
    PASS views: every port of the models within 50 ps of the routed block in 3
      modes at 2 corners, worst 7.6 ps
    PASS lockstep_rtl: 11 of 11 runs equal at every compared port in every cycle,
      1 run differing where expected
    PASS g160t_seeds: all 1024 runs of release 3.1 pass

``signoff run signoff/nembus_aoa_g160_test_bus.toml -j 6 --record`` on the same build
ended ``SIGNOFF PASS`` with 30 items and wrote 3.1's rows of ``runs/signoff.csv``:

::

    setup/func/slow_1p08V_125C  0.37374 ns, u_sums_1.u_ram/A_DOUT[15] to u_sums_1.dout[15]$_DFF_P_/D
    hold/func/fast_1p32V_m40C   0.083101 ns, u_mbist_bus.bist_din[29]$_DFF_P_/Q to u_sums_0.u_ram/A_BIST_DIN[29]
    figures: bench_scan_cycles=16384 synth_cells=29456 die_area_um2=1.2997e+06 ...
      power_mw=46.596 period_ns=6.25 setup_slack_ns=0.37374 hold_slack_ns=0.083101 ...
    SIGNOFF PASS nembus_aoa_g160_test_bus: 30 passed; not applicable: frozen, rebuilt, levels, record

Its mutant draw caught 90% of the whole draw and 85% of the control draw, with
mutant 90 (the memory gate open at every edge) a new survivor beside 2.4's.

Not done: the leaf-driver step and the gate aim were judged on one layout each, and
the drops are those of the first netlist's layout, not the release's.
