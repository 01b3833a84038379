nembus-aoa releases
===================

Release 1.0 is the block at 133 MHz. Release 1.1 adds G,
the number of row groups written in the finished integration, to the header of the
result words, as an ECO on the routed database of 1.0 (``eco/eco1/``,
``flow/eco1.tcl``). Release 2.0 is a 160 MHz grade with 1.1's function, cycle for
cycle at every port, laid out anew from synthesis to GDS at 6.25 ns in 1.0's outline
with the same ports, pins, pin order and keep-out, so a chip can place either grade in
the same floorplan. The grade's stages (``flow/g160/``) run 1.0's stage scripts with
the grade's own settings and constraints (``constraints/g160/``), and its clock tree
clocks the RAMs about 0.35 ns ahead of their read registers, since at 6.25 ns the
macros' clock-to-output leaves almost nothing for the read paths. Release 2.1 is
release 2.0 laid out again with 36 groups of 16 spare cells (576 cells, gates of the
kit's common kinds, a delay cell, a scan flip-flop and two ties) placed by the
registers of the logic they would serve, so that a small fix can be made later in
Via1 to Metal4 alone (``flow/g160_spares/``). Release 2.2 is the first such fix:
it disables the delay line's read port as soon as the reset asserts, so that a reset
in mid-traffic no longer puts both ports of the two-port RAM on one row, with one
spare AND and four spare delay cells wired in Via1 to Metal4 of the routed 2.1 layout
(``eco/eco2/``, ``flow/g160_eco2/``). Release 2.3 is the grade's next all-layer base:
2.2's gate and a read address that changes only after a clock edge, written in the
RTL (``grade/g160_respin/``), laid out again from synthesis with 2.1's floorplan and
spare step, sink clusters bounded at 120 um, each RAM's clock pins on a branch buffer
of their own, the stream inputs' hold repaired to the flat pair's 0.36 ns, and a Via1
site held free at every spare pin through routing (``flow/g160_respin/``). Release 2.4
is that base with its power recovered: 13 clock gates written in the RTL
(``grade/g160_power/``), a tree stage that balances the gated branches within a
skew bound of 0.1 ns, hold repair with delay cells alone, and a sizing stage after
routing (``flow/g160_power/``), for 46.67 mW on the bench's workload against 2.3's
54.24 mW. Release 3.0 is 2.4's design, its synthesized netlist unchanged, laid out in
a smaller outline: 1,420.80 x 914.76 um (1,299,691 um2, 14.6% less than 1.0 to 2.4) at
63% utilisation, with 2.4's ports, pin sides and order, keep-out, layers and every
bound, the south pins at half the pitch, and no sizing stage
(``flow/g160_compact/``). A 3.0 instance abuts 3.0 instances only. Release 3.1 is
3.0 with the memory test bus mended (``grade/g160_test_bus/``): a fourth enable
stage, so that a row write from a packet taken on the edge before memory test is done
before BIST_EN rises, and enable stages and strobes that a reset clears at clock
edges, so that a BIST write taken before the reset completes. It is synthesized again
and laid out with 3.0's floorplan and stages, with each RAM's own drop for its clock
branch (``flow/g160_test_bus/``), in 3.0's outline with 3.0's pins. Earlier releases'
scripts, constraints and databases are unchanged and rebuild byte-identical.

Releases 1.0 to 2.2 are signed off. From a clean checkout, ``make signoff`` builds
release 1.0, the ECO of 1.1, the grade, the grade with spares and the metal-only ECO
of 2.2, runs the project's own checks on each routed block and its views, and ends
``SIGNOFF PASS`` for each of the five sign-off configurations, and ``make release``
then applies the release bars to all five, with nothing open. Release 2.3 is signed
off with them on one clean build of 3c7faee: every own check of the six releases,
``SIGNOFF PASS`` for the six configurations (2.3's with ``--record``) and the release
bars for all six with nothing open (run ``release-2.3``). Release 2.4 is signed off with
all seven on one clean build (run ``release-2.4``): every own check, ``SIGNOFF PASS``
for the seven configurations with ``--record``, three at a time, and the release bars
for all seven with nothing open. That build's ``make signoff`` ran at 8c921e1 and
stopped at its last own check, the power breakdown's bad input, which needs a sign-off
run; a5b70d2 moved the breakdowns after the runs, and the runs, the breakdowns and
the bars then ran from it on the same build. Release 3.0 is signed off with all eight
on one clean build of 5cc5cf4 (run ``release-3.0``): one ``make signoff`` with
``--record``, run to its end, gave every own check, ``SIGNOFF PASS`` for the eight
configurations and the breakdowns, and ``make release`` the release bars for all eight
with nothing open. Release 3.1 is signed off on one clean build of 08d2806 (run ``release-3.1``):
the builds that its own checks read, ``make signoff-3.1`` with ``--record``, which ran
every own check with its bad inputs and ended ``SIGNOFF PASS``, the power breakdown,
and the release bars with nothing open. The whole ``make signoff`` of the nine
releases was not run for 3.1.

Releases by commit
------------------

A clone does not always carry tags, so each release is named by the commit on which
its ``make signoff`` ran.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - sign-off configuration
     - views
     - run
   * - 1.0
     - 122004d
     - ``signoff/nembus_aoa.toml``
     - ``make views``, in ``build/views``
     - ``release-1.0``
   * - 1.1, the first ECO (G in header bits ``[21:16]``)
     - 559e00f
     - ``signoff/nembus_aoa_eco1.toml``
     - ``make views-eco1``, in ``build/eco1/views``
     - ``release-1.1``, with the ECO's record in ``eco1``
   * - 2.0, the 160 MHz grade
     - a5223e4
     - ``signoff/nembus_aoa_g160.toml``
     - ``make views-g160``, in ``build/g160/views``
     - ``release-2.0``, with the records ``g160-start`` and ``g160-first``
   * - 2.1, the grade with spare cells
     - cf51289
     - ``signoff/nembus_aoa_g160_spares.toml``
     - ``make views-g160s``, in ``build/g160_spares/views``
     - ``release-2.1``, with the record ``g160s-first``
   * - 2.2, the delay line's read port at reset, metal-only on 2.1
     - 7e4f679
     - ``signoff/nembus_aoa_g160_eco2.toml``
     - ``make views-g160e2``, in ``build/g160_eco2/views``
     - ``release-2.2``, with the record ``g160e2-first``
   * - 2.3, the grade's next base
     - 3c7faee
     - ``signoff/nembus_aoa_g160_respin.toml``
     - ``make views-g160r``, in ``build/g160_respin/views``
     - ``release-2.3``, with the record ``g160r-first``
   * - 2.4, the grade's base with its power recovered
     - a5b70d2
     - ``signoff/nembus_aoa_g160_power.toml``
     - ``make views-g160p``, in ``build/g160_power/views``
     - ``release-2.4``, with 2.3's power breakdown and the record ``g160p-first``
   * - 3.0, the grade in a smaller outline
     - 5cc5cf4
     - ``signoff/nembus_aoa_g160_compact.toml``
     - ``make views-g160c``, in ``build/g160_compact/views``
     - ``release-3.0``, with the records ``g160c-outline``, ``g160p-view-setup`` and
       ``g160c-first``
   * - 3.1, the memory test bus mended
     - 08d2806
     - ``signoff/nembus_aoa_g160_test_bus.toml``
     - ``make views-g160t``, in ``build/g160_test_bus/views``
     - ``release-3.1``, with the record ``g160t-first``

Release 1.0 is also tagged ``v1.0``, and its RTL was frozen at commit 9518264 (tag
``rtl-freeze``) with the outline fixed at a die of 1,507.20 x 1,009.26 um, which the
limits hold as a goal. Two RTL changes followed the freeze and came before release
1.0. Every asynchronously reset register clears to 0 and the reset bypass is a kit
multiplexer, for the equivalence check's glitch guard (run ``glitch_guard``). The top
level stops at elaboration for a lane count other than 4 or 8, which used to build
with receivers left undriven, and the eight-lane netlist stayed the same (run
``lanes_4``). ``make build-1.0``, ``build-1.1``, ``build-2.0``, ``build-2.1``,
``build-2.2``, ``build-2.3``, ``build-2.4``, ``build-3.0`` and ``build-3.1`` build each
release (1.1 on 1.0's database, 2.2 on 2.1's, 3.0 from 2.4's netlist), and
``make signoff-1.0`` to ``signoff-3.1`` run each release's own checks and sign-off
alone.

Pictures
--------

``make picture-g160s`` draws the routed block of release 2.1 and its spare groups,
``make picture-g160e2`` the routed block of release 2.2 and its changed nets, and
``make picture-g160r`` the routed block of release 2.3, ``make picture-g160p``
that of release 2.4, ``make picture-g160c`` the floorplan of release 3.0 with its
pin groups and the routed 3.0 block, and ``make picture-g160t`` the routed 3.1 block,
which the README shows.

.. image:: layout_g160_compact.png
   :width: 480
   :alt: the routed block of release 3.0

.. image:: layout_g160_power.png
   :width: 480
   :alt: the routed block of release 2.4

.. image:: floorplan_g160_compact.png
   :width: 480
   :alt: the floorplan of release 3.0 with its RAMs, keep-out and pin groups

.. image:: layout_g160_respin.png
   :width: 480
   :alt: the routed block of release 2.3

.. image:: layout_g160_spares.png
   :width: 480
   :alt: the routed block of release 2.1, with the sums banks along the north edge, the
         delay line and coefficient memory along the south edge and the keep-out at the
         north-east corner

.. image:: spares_g160s.png
   :width: 480
   :alt: the placed cells of release 2.1 in grey with its 36 spare groups highlighted

.. image:: eco_g160_eco2.png
   :width: 480
   :alt: release 2.2's changed nets in yellow over the placed cells, above the delay
         line RAM at the south edge

Targets and results
-------------------

The 1.1 figures come from the ``release-1.1`` run at commit 559e00f, the 2.0 figures
from the ``release-2.0`` run at commit a5223e4, the 2.1 figures from the
``release-2.1`` run at commit cf51289, and the 2.2 figures from the ``release-2.2`` run
at commit 7e4f679 (each run's ``make signoff`` and release bars), unless the row names
another run. Release 1.0's figures are in run ``release-1.0``, and they equal 1.1's
wherever the ECO did not change them. Release 2.3's figures are in the second table
below and in run ``g160r-first``, with a table of 2.1 against 2.3; the clean build of
run ``release-2.3`` equals that run's file for file. Release 2.4's figures are in the
second table and in run ``g160p-first``, with a table of 2.3 against 2.4, release
3.0's in the README's table and in run ``g160c-first``, with a table of 2.4 against
3.0, and release 3.1's in the README's table and in run ``g160t-first``.
Runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 16 16 16 10

   * - target
     - specification
     - 1.1
     - 2.0
     - 2.1
     - 2.2
     - measured by
   * - clock period, setup at the slow corner with 5% OCV
     - 7.518 ns (1.x), 6.25 ns (2.x), slack >= 0
     - +0.717 ns (1.0: +1.305 ns)
     - +0.366 ns, on a RAM read; shift and capture +15.30 ns
     - +0.408 ns, on a RAM read; shift and capture +15.75 ns
     - +0.408 ns, on a RAM read, as 2.1; shift and capture +15.70 ns
     - sign-off
   * - hold, slow and fast corners, every mode
     - slack >= 0
     - +0.219 ns slow, +0.067 ns fast
     - +0.238 ns slow, +0.065 ns fast
     - +0.166 ns slow, +0.070 ns fast
     - +0.166 ns slow, +0.070 ns fast; RAM pins on the changed nets +0.706 ns slow,
       +0.205 ns fast
     - sign-off
   * - clock insertion delay, every flop and RAM clock pin
     - at most 2.7 ns
     - 1.189 ns slow, 0.505 ns fast
     - 1.218 ns slow, 0.518 ns fast
     - 1.341 ns slow, 0.540 ns fast, the spare flops among the sinks
     - 1.341 ns slow, 0.540 ns fast, equal to 2.1's
     - own clock-tree check
   * - clock skew, every flop and RAM clock pin
     - at most 0.6 ns
     - 0.301 ns slow, 0.134 ns fast
     - 0.443 ns slow, 0.197 ns fast, with the RAM clock pins 0.33 to 0.36 ns ahead
       of their read registers
     - 0.532 ns slow, 0.206 ns fast, with the RAM clock pins 0.32 to 0.40 ns ahead
     - 0.532 ns slow, 0.206 ns fast, and the RAM clock leads, equal to 2.1's
     - own clock-tree check; ``make g160-ram-clock``, ``make g160s-ram-clock``
   * - scan time
     - at most 16,384 cycles
     - 16,384 cycles
     - 16,384 cycles (102.4 us)
     - 16,384 cycles (102.4 us)
     - 16,384 cycles (102.4 us)
     - bench workload run
   * - utilisation at global placement, with scan flops
     - 53%, within one point
     - 52.76% (the 1.0 placement)
     - 52.99%
     - 53.58%, with the spares
     - 53.58%, 2.1's placement
     - own utilisation check
   * - outline
     - near 3:2, long east-west, frozen at RTL freeze
     - 1,507.20 x 1,009.26 um (1.49:1); outline, ports, pins, pin order and clock
       tree of 1.0
     - the same outline; ports, pins, pin order and outline of 1.0
     - the same as 2.0
     - 2.1's, frozen with its cells, fill, tree and the layers outside Via1 to Metal4
     - sign-off goal and frozen check
   * - cells, synthesized / placed without fill
     - about 32,000, at most 64,000 synthesized
     - 29,304 / 33,992
     - 29,511 / 34,190
     - 29,511 / 34,943, of which 576 spares
     - 29,595 in the resynthesized copy, the sign-off reference / 34,943, 2.1's cells
     - sign-off
   * - spare cells
     - 36 groups of 16, by the units' registers, tied and open, flops on the tree and
       the chains
     - none
     - none
     - 576 in 36 groups, as planned in the routed DEF, hand-off netlist and GDS
     - 571 as in 2.1, 5 used as the ECO's record gives them, against the
       specification's table
     - own spare check
   * - scan chains
     - eight, every flop, lengths within one
     - 499 or 500
     - 499 or 500
     - 503 or 504, spare flops included
     - 503 or 504, as 2.1
     - own floorplan and scan checks
   * - ECO cells
     - bounds of the 1.1 configuration
     - 275 added (at most 306), 20 removed (at most 122), none moved or resized
     - not an ECO
     - not an ECO
     - none added, removed, moved or resized; 18 nets rerouted (at most 30)
     - sign-off frozen check and goals
   * - DRC, LVS, routing, antennas
     - clean
     - clean, density rules not run
     - clean, density rules not run
     - clean, density rules not run
     - clean, density rules not run
     - sign-off
   * - static IR drop per rail
     - at most 3%, of which the block takes 0.5%
     - 0.14% (1.72 mV), at 44.4 mW
     - 0.12% (1.47 mV), at 53.8 mW
     - 0.15% (1.76 mV), at 54.0 mW
     - 0.15% (1.75 mV), at 54.0 mW
     - sign-off
   * - global-route overflow
     - none before detailed routing
     - 0 in 1.0; 15 tracks in the ECO's incremental route, rerouted before detailed
       routing
     - 10 gcell edges over the planning capacity, all with free tracks; 0 routing
       violations
     - 3 gcell edges over the planning capacity, all with free tracks; 0 routing
       violations
     - none in the ECO's route of 18 nets; 0 routing violations
     - layout logs
   * - east pins against west pins
     - offset, layer and width equal
     - 131 of 131 pairs, in the DEF and the LEF
     - 131 of 131 pairs, in the DEF and the LEF
     - 131 of 131 pairs, in the DEF and the LEF
     - 131 of 131 pairs, in the DEF and the LEF
     - own stream-pin check
   * - Liberty models against the routed block
     - within 50 ps at every port
     - worst 2.3 ps, 3 modes at 2 corners
     - worst 2.1 ps, 3 modes at 2 corners
     - worst 2.3 ps, 3 modes at 2 corners
     - worst 2.3 ps, 3 modes at 2 corners
     - own views check
   * - two abutted instances
     - setup and hold met at both corners
     - stream slack at least 0.310 ns (hold, fast), above 0.25 ns of neighbour skew
     - stream slack at least 0.363 ns (hold, fast), above 0.30 ns of neighbour skew
     - stream slack at least 0.321 ns (hold, fast), above 0.30 ns of neighbour skew
     - stream slack at least 0.321 ns (hold, fast), as 2.1
     - own abutment checks, on the models and flat
   * - hand-off SDCs against the project's
     - every port slack within 1 ps
     - worst 0.004 ps
     - worst 0.004 ps
     - worst 0.004 ps
     - worst 0.001 ps
     - own hand-off SDC check
   * - antenna figures on the LEF's signal pins
     - every pin, from its cell
     - 475 of 475
     - 475 of 475
     - 475 of 475
     - 475 of 475
     - own LEF antenna check
   * - LEF against the earlier release
     - 1.1 against 1.0: size, pins and keep-out; 2.x against the release before:
       outline, pins, pin order, supply pins and keep-out
     - equal; obstructions differ
     - equal to 1.1; obstructions and antenna figures differ
     - equal to 2.0; obstructions and antenna figures differ
     - equal to 2.1, antenna figures included; obstructions differ
     - own LEF comparisons
   * - hand-off netlist
     - equal to the release's design
     - proved equal to the resynthesized copy
     - proved equal to the grade's RTL; equal cell for cell and net for net to the
       netlist of the 2.0 routed database; setup met over every path at 6.25 ns with
       its slow SPEF (+0.353 ns)
     - proved equal to the grade's RTL with the spares taken out; equal to the
       netlist of the 2.1 routed database (2.0's fails); setup over every path
       +0.390 ns
     - proved equal to the resynthesized 2.2 copy with the 5 used spares kept and 571
       taken out; equal to the netlist of the 2.2 routed database (2.1's fails); setup
       over every path +0.390 ns
     - equivalence; own netlist and view-setup checks
   * - cycle behaviour at the ports
     - 2.x equal to 1.1 in every cycle
     - the reference
     - 12 of 12 bench runs equal at every port in every cycle, RTL and hand-off
       netlist
     - 12 of 12 bench runs equal on the hand-off netlist
     - 12 of 12 bench runs equal on the hand-off netlist
     - own lockstep check
   * - delay line's read port at reset
     - no same-row access; enable ahead of the address by setup plus hold, 1.307 ns
       slow and 0.549 ns fast
     - both ports on row 254 at about one reset in 256
     - as 1.1
     - as 1.1
     - read port off from the reset's assertion; lead 2.280 ns slow, 0.882 ns fast;
       1,024 bench runs pass, 2.1 fails 4 (``groups`` seeds 5 and 6 in sign-off's
       simulator)
     - own reset lead check, seed sweep and netlist monitor
   * - masks changed against the release before
     - a metal-only change: Via1 to Metal4 only
     - not metal-only
     - a new layout
     - a new layout
     - Via1, Metal2, Via2, Metal3, Via3 and Metal4 (drawing); 5 spares used
     - own mask list, by XOR of merged layers

The block is one flat level. Flat timing across the chip's row is covered by the flat
abutment check, two routed instances with their parasitics.

Up to release 2.4 the README's table also gave these figures of releases 2.2 and 2.3,
the 2.2 figures from run ``release-2.2`` and the 2.3 figures from run ``g160r-first``,
whose build the clean build of run ``release-2.3`` equals file for file, unless the row
names another run:

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 18 18 10

   * - target
     - specification
     - 2.2
     - 2.3
     - 2.4
     - measured by
   * - setup at the slow corner with 5% OCV
     - 7.518 ns (1.x), 6.25 ns (2.x), slack >= 0
     - +0.408 ns, on a RAM read
     - +0.365 ns, on a RAM read
     - +0.348 ns, on a RAM read
     - sign-off
   * - hold, slow and fast corners, every mode
     - slack >= 0
     - +0.166 ns slow, +0.070 ns fast
     - +0.260 ns slow, +0.083 ns fast
     - +0.303 ns slow, +0.109 ns fast
     - sign-off
   * - clock insertion delay
     - at most 2.7 ns
     - 1.341 ns slow, 0.540 ns fast
     - 1.220 ns slow, 0.514 ns fast
     - 1.309 ns slow, 0.553 ns fast
     - own clock-tree check
   * - clock skew
     - at most 0.6 ns
     - 0.532 ns slow, 0.206 ns fast
     - 0.442 ns slow (2.3's bound 0.45 ns), 0.194 ns fast
     - 0.400 ns slow (2.3's bound 0.45 ns), 0.173 ns fast
     - own clock-tree check
   * - scan time
     - at most 16,384 cycles
     - 16,384 cycles (102.4 us)
     - 16,384 cycles
     - 16,384 cycles
     - bench workload run
   * - utilisation at global placement
     - 53%, within one point
     - 53.58%, with the spares
     - 53.61%, with the spares
     - 53.63%, with the spares
     - own utilisation check
   * - outline
     - near 3:2, long east-west
     - that of 1.0
     - that of 1.0
     - that of 1.0
     - sign-off goal and frozen check
   * - cells, synthesized / placed
     - about 32,000
     - 29,595 / 34,943 with 576 spares
     - 29,536 / 35,285 with 576 spares
     - 29,427 / 34,699 with 576 spares
     - sign-off
   * - DRC, LVS, routing, antennas
     - clean
     - clean
     - clean
     - clean
     - sign-off
   * - static IR drop per rail
     - at most 3%, 0.5% for the block
     - 0.15% (1.75 mV) at 54.0 mW
     - 0.16% (1.98 mV) at 54.2 mW
     - 0.20% (2.41 mV) at 46.7 mW
     - sign-off
   * - east pins against west pins
     - offset, layer and width equal
     - 131 of 131 pairs
     - 131 of 131 pairs
     - 131 of 131 pairs
     - own stream-pin check
   * - Liberty models against the routed block
     - within 50 ps at every port
     - worst 2.3 ps
     - worst 2.1 ps
     - worst 2.6 ps
     - own views check
   * - two abutted instances, stream hold slack at the fast corner
     - setup and hold met at both corners
     - 0.321 ns, above 0.30 ns of neighbour skew
     - 0.458 ns flat, 0.465 ns on the models, above 2.3's 0.36 ns
     - 0.475 ns flat, 0.480 ns on the models, above 0.36 ns
     - own abutment checks, on the models and flat
   * - cycle behaviour at the ports
     - 2.x equal to 1.1 in every cycle
     - 12 of 12 bench runs equal on the hand-off netlist
     - 12 of 12, RTL and hand-off netlist
     - 12 of 12, RTL and hand-off netlist
     - own lockstep check
   * - delay line's read port at reset
     - no same-row access
     - off from the reset's assertion, 1,024 bench runs pass
     - off from the reset's assertion and the address still until the next edge,
       1,024 bench runs pass
     - as 2.3, 1,024 bench runs pass
     - own reset check, seed sweep
   * - register clock pins' spread (2.3)
     - at most 0.15 ns at the slow corner
     - 0.213 ns
     - 0.130 ns
     - 0.110 ns
     - own clock-tree check
   * - RAM clock pins ahead of their read registers (2.3)
     - at least 0.30 ns, at most what the skew bound leaves
     - 0.324 to 0.403 ns
     - 0.349 to 0.370 ns, ceilings 0.378 to 0.395 ns
     - 0.314 to 0.335 ns, ceilings 0.375 to 0.392 ns
     - own clock-tree check
   * - spare pins without a Via1 site (2.3)
     - none
     - 30 of 1,476
     - 0 of 1,476
     - 0 of 1,476
     - spare report
   * - power on the bench's workload at the typical corner (2.4)
     - at most 48.8 mW
     - 54.0 mW
     - 54.24 mW
     - 46.67 mW
     - sign-off
   * - gated registers against 2.3's latest register on its built tree (2.4)
     - no later than 1.233 ns at the slow corner
     -
     -
     - 0.080 to 0.129 ns later, missed; routed spread 0.110 ns
     - tree-stage report

Open items
----------

Release 3.1
~~~~~~~~~~~

Release 3.1 writes a row packet taken on the edge before memory test and completes a
BIST write taken before a reset, which 1.0 to 3.0 lose. It keeps 3.0's outline, pins,
limits and every own bound, with more room on the tree than 3.0 (register spread
0.104 ns, skew 0.437 ns) and on setup (+0.374 ns), at 46.60 mW against 3.0's 46.28 mW
and a static IR drop of 2.15 mV (run ``g160t-first``). What stays open for 3.1:

* The reference model follows neither a reset that no edge samples nor a memory test
  that is still requested when a reset ends. The bench's ``mbist`` run checks the
  first through its own reads and the test bus's assertion that the logic runs from
  edge e3. The second, and a clock that starts only after the reset, rest on the
  design review's sweep of the test bus and a four-state run of the block, which are
  not project checks (review rows V1 and V2). The model also keeps ``mbist_rdata``
  through a reset, which the block clears at once, so the run reads a row of zeros
  before each reset.
* The lockstep against 1.1 compares the ``mbist`` run only up to its first difference,
  on ``mbist_rdata`` where 1.1 takes a strobe at edge x+2. The new edges after it are
  held by the bench and model of 3.1.
* Bank 0's clock leads its read registers by 0.364 ns, 14 ps under its ceiling. Each
  RAM's branch is aimed with the drop measured on the layout of 3.1's first netlist,
  which the review's fix replaced, so the drops are again one layout's measure.
* The sign-off draw leaves mutant 90, the fit engine's memory gate open at every
  edge, which only power shows, beside the survivors that 2.4 and 3.0 left.
* Only two 3.1 instances were checked abutted. A 3.0 instance beside a 3.1 instance
  has equal pins and outline but its stream hold was not timed.
* ``make signoff-3.1`` reads 1.1's sources, 2.0's layout and 2.1's, 2.2's and 3.0's
  views as references and bad inputs, so it wants ``make`` first.
* 3.0's items on the views' extraction and Liberty, the view-setup check's missing
  Liberty and the power breakdown's unit split hold for 3.1 too.

Release 3.0
~~~~~~~~~~~

Release 3.0 meets the die-area goal (1,299,691 um2, 309 um2 under 1,300,000 um2) at
62.94% utilisation with every bound of 2.4 held, 46.28 mW against 2.4's 46.67 mW and
a static IR drop of 1.59 mV. It closes 2.4's item on the views' setup: the check times
the cells with sign-off's Liberty, and with no sizing stage 3.0's views read +0.315 ns
against sign-off's +0.318 ns. What stays open for 3.0:

* The tree bounds hold with little room: the register clock pins' spread is 0.148 ns
  against 0.15 ns (2.4: 0.110 ns), and the delay line's and bank 0's clock leads are
  21 and 24 ps under their ceilings (2.4: 51 ps). Each RAM's branch is aimed on the
  global routes with a drop measured on 3.0's first layout, where 2.4's one drop left
  two leads under the 0.30 ns floor; each branch then found a new tap, so the drops
  are one layout's measure (run ``g160c-first``).
* The fast-corner hold is +0.066 ns, from ``u_dwell_sums.acc_addr[5]`` into bank 1,
  against 2.4's +0.109 ns, with 28 more hold cells; neither cause was looked into.
* The gated registers come 0.104 to 0.140 ns later than 2.3's latest register on its
  built tree, as in 2.4 (0.080 to 0.129 ns).
* The views keep the router's extraction with the wire estimate's cut resistances,
  which read the long logic paths about 0.09 ns slower than sign-off, and the flow,
  synthesis and views use the kit's cell Liberty 0.1.4 where sign-off uses 0.1.3 (run
  ``g160p-view-setup``). On 3.0 the worst paths are RAM reads in both timings.
* The view-setup check's failure for a missing cell Liberty has no bad input.
* The own checks of 3.0 read 2.0's layout and 2.1's, 2.2's and 2.4's views as bad
  inputs, so ``make signoff-3.0`` wants ``make`` first.
* The 3.0 stream pins sit 47.04 um lower than 2.x's, so a chip row holds 2.x or 3.0
  instances, never both, and the south group at 0.48 um asks the chip's wires to reach
  Metal2 and Metal4 pins 0.48 um apart (nembus-aoa integration notes, section Release
  3.0).
* No fallback floorplan with pins under a RAM was built, since the frozen outline
  routed (run ``g160c-outline``).
* The power breakdown splits cells without a unit in their name (buffers the repair
  added, for example) among units in Python's hash order, so the unit figures of one
  sign-off run move by up to about 0.15 mW between runs of the script; the kinds, the
  tree levels and the total do not. The unit tables of 2.3, 2.4 and 3.0 carry that
  spread.

Release 2.4
~~~~~~~~~~~

Release 2.4 meets its power goal (46.67 mW against 48.8 mW) with every bound of 2.3
held, and closes three of 2.3's items: ``make signoff`` and ``make release`` run the
configurations side by side themselves, the spare check has a bad copy with a spare
flop behind an odd number of inverters (on its clock and on its scan enable), and the
views rule stops when only one of ``VIEWS`` and ``VIEWS_DB`` is named. The ``DELAY``
field has a register of its own, and the 2.4 RTL lints clean in both simulators. Its
skew (0.400 ns) and RAM leads (at least 51 ps under their ceilings) leave more room
than 2.3's. What stays open for 2.4:

* The gated registers come 0.080 to 0.129 ns later than 2.3's latest register on its
  built tree (1.233 ns), the figure that review row T3 set. The builder balances each
  gated branch against the whole tree, and the 2.4 tree comes about 0.12 ns later
  than 2.3's as a whole. Six gates' registers lie up to 22 ps above the latest
  register behind no gate. A trunk of its own that fed the gates from near the root
  would be needed to meet the figure; the skew, spread and lead bounds hold
  (run ``g160p-first``).
* The RAM branch step tries its two-buffer form for every RAM and kept one buffer for
  all four. A trial that forced the form routed three of the four leads under the
  0.30 ns floor, so a branch of two buffers has still not been through sign-off.
* The sizing stage saved 0.04 mW against 0.3 mW estimated, and at a margin of 0.20 ns
  the resizer took its whole repair back, so the stage runs at 0.18 ns.
* The gates' assertions run on the RTL only. The netlists are covered by lockstep and
  equivalence.
* Sign-off's activity gives ``sin_data[0]`` to ``sin_data[97]``, and the nets from
  them to the west registers' data pins, no toggles in the workload, while those
  registers' outputs toggle in half the cycles. Its power therefore leaves out about
  0.5 mW of the stream's input cells in 2.3 and 2.4 alike. The power item passes with
  room for it, so no pending row stands; the own estimate, which counts those toggles,
  gives 47.49 mW for the routed 2.4 block, 1.017 times sign-off's figure as on 2.3
  (run ``g160p-first``).
* Mutant 6 holds a gate's enable at 1, which loses no value and shows only as power,
  which the bench does not measure.

Release 2.3
~~~~~~~~~~~

Release 2.3 closes at RTL the read port's race at reset, the 2.1 tree's skew and
register spread (0.442 and 0.130 ns against 0.532 and 0.213 ns), its stream hold
margin (0.458 ns flat against 0.321 ns), the spare pins shut in by wires (none against
30), the reset check's 2.3 mode, and the mutant draw's place in CI. What stays open
for 2.3:

* In run ``release-2.3`` the sign-off runs and the release bars ran three at a time
  on the clean build, after ``make signoff`` had built everything and run every own
  check, not as the single ``make signoff`` and ``make release`` runs.
* The clock bounds are met with little to spare: skew 0.442 ns against 0.45 ns, and
  ``u_sums_0``'s lead 0.370 ns against its ceiling of 0.378 ns. This tree's taps give
  leads in two bands on global routes (about 0.26 and 0.34 ns), buffer sizes move a
  lead by tens of picoseconds on a long branch wire, and the clock slew bound rules out
  the smaller sizes. A tree whose taps fall between the bands would leave more margin.
* The RAM branch step can put a second buffer at the RAM when no single buffer lands
  the lead in the window. The final layout did not need one, so a branch of two
  buffers has not been taken through sign-off.
* The bounded clusters leave ten spare flops on leaves of their own, and many leaves
  hang from pairs of inverters. The spare check now takes both; no bad copy shows it
  failing on an inverted leaf.
* The ``DELAY`` field of ``active_stored`` is written by a process of its own, and
  Verilator warns that the variable has two driving processes.
* The reset check's 2.3 mode is structural and static; the race it rules out is not
  simulated with delays.
* The views rule takes its database from ``VIEWS_DB``, whose default is 1.0's. A
  command that names another release's ``VIEWS`` without ``VIEWS_DB`` rebuilds that
  release's views from 1.0's database; every make target names both, but a command
  typed by hand can miss it.

Release 2.2
~~~~~~~~~~~

Release 2.2 closes the fault at reset: the read port's gate in the RTL and in metal,
the reset's lead over the read address at both corners with the delay cells that make
it, the metal-only change with its mask list, the used spares kept in the equivalence
proof and held by the spare check against the ECO's record and the specification's
table, the netlist monitor, the seed sweep, every 2.1 check on the 2.2 views, the
record of 2.1's skew rise, and CI under its time. What stays open for 2.2:

* Releases 1.0 to 2.1 keep the fault: about one reset in 256 in mid-traffic puts both
  ports of the delay line's RAM on row 254 for one cycle, which changes no result.
* The reset lead (2.280 ns slow, 0.882 ns fast, against 1.307 and 0.549 ns) is a
  static figure from clear arcs. No simulation with delays was run, and the check
  counts every clear arc as a change at ``B_ADDR``, also where a register already
  holds 0.
* The sign-off command's frozen check counts a via on both its layers, so the five
  Via1s that reach the used spares' outputs, open in 2.1, count as Metal1 changes.
  Their five nets are listed under the frozen table's ``except``. That their pads lie
  inside the pins rests on the ECO stage's Via1 report, and that Metal1 is unchanged
  on the mask list's XOR.
* ``spare_pilot_loop_2_delay`` cannot be used in metal alone, since a 2.1 clock wire
  covers its output on Metal2. How many other spares' pins are shut in the same way
  is not counted; the ECO stage checks only the spares that it considers.
* The netlist monitor runs in the project's simulator, whose random numbers put the
  ``groups`` run's fault at seeds 28 and 74 instead of sign-off's 5 and 6, so its
  seeds follow that simulator. The ``reset``, ``review`` and ``saturation`` runs
  assert their resets at fixed write addresses and cannot meet the fault at any seed.
* The skew of the 2.1 tree, which 2.2 keeps, leaves two neighbours 21 ps of stream
  hold margin above the grade's 0.30 ns bound instead of 60 ps. The cause is in run
  ``g160s-tree-skew``: the grade's RAM clock step put the delay line's clock pins above
  33 registers, and the builder clustered the whole tree anew. The next base should
  keep each RAM clock pin on a net of its own, and fix the stream inputs' hold delay.
* CI left release 2.0 through placement and the mutant draw to ``make signoff``, and
  took 6.8 minutes on a clean clone on the machine of run release-2.2, where the same
  steps with the draw took 13.7. Release 2.3 put the draw back into CI, in a lane of
  its own (nembus-aoa build and test, section CI).

Release 2.1
~~~~~~~~~~~

Release 2.1 closes the spares' items: the specification of the spare group, its
placement by unit and the layers of a metal-only change, the spare step as its own
script that runs 2.0's placement, the spare check on the routed DEF, hand-off netlist
and GDS with its bad inputs, the spare report, every 2.0 check on the 2.1 views, and
CI through placement with the spare check. What stays open for 2.1:

* No fix has been made with the spares, so what size of fix they serve rests on the
  group's contents and the spare report. The registers farthest from a spare are the
  RAM read registers at the block's west and east ends, up to 275 um from the nearest
  spare of a type, and the dwell sums' 95th percentile is 221 um, since that unit's
  three groups serve registers along the whole north edge.
* The tree builder clustered the 4,040 sinks of 2.1 into 705 leaves, against 572 for
  2.0's 4,004, with the same settings, and the skew rose from 0.443 to 0.532 ns at the
  slow corner (limit 0.6 ns). Two 2.1 neighbours therefore tolerate about 0.26 ns of
  clock skew, not 2.0's 0.30 ns: the abutment checks pass the grade's 0.30 ns bound
  with 21 ps to spare (hold 0.321 ns at the fast corner), short of the 60 ps that the
  integration notes keep for the chip. A chip keeps to 0.25 ns for every release.
* The equivalence proof of the 2.1 hand-off netlist reads a copy without the spares,
  because a spare flop has no partner in the RTL. The spare check, not the proof,
  holds the spares' ties, open outputs and chain links.
* The spare check accepts either tie level on a combinational input, and its Metal1
  rule in the GDS relies on the net names that the GDS merge writes. Since release
  2.2 it also holds the plan to the specification's table of groups and types.
* The spare report's distances are between cell centres and to the nearest spare of
  any unit, and its free tracks are the global router's, not the detailed routing's.
* CI, with 2.1 through placement and the spare check, took 11.7 minutes on the machine
  of run g160s-first and 26.6 minutes alone on the slower machine of run release-2.1,
  above the 20 minutes that it is held to there (closed in 2.2, above).

Release 2.0
~~~~~~~~~~~

Release 2.0 closed the grade's items: the starting point on 1.1's layout sorted by
class, the grade's own constraints, settings and stages beside 1.0's with 1.0 and 1.1
rebuilding byte-identical, closure at 6.25 ns by synthesis, placement and the RAM
clock lead without an RTL change, the lockstep check, every own check on the 2.0 views
with the LEF, netlist and whole-path setup checks, and CI for the grade. Release 1.1
closed the ECO's items. What stays open:

* Release 2.0's worst path is a RAM read, +0.366 ns at sign-off, set by the macros'
  5.6 ns clock-to-output (with the late derate) and the RAM clock lead. The lead is
  0.33 to 0.36 ns on the routed block, and one more tree level would take it past the
  0.45 ns that the skew limit leaves.
* The register on G that the plan proposed was built and tried but not applied, since
  the grade's own placement brings the written flags within about 350 um of the result
  word and the count meets 6.25 ns with 1.28 ns to spare. A later layout that moved the
  flags away would need it again (run ``g160-first``).
* The lockstep check replays records made by the simulator, whose random stream
  differs from that of sign-off's bench runs, so it holds the bench's runs and seeds
  but not the same bits as sign-off. It samples once a cycle on zero-delay netlists,
  starts netlists from X only, and never switches ``scan_en`` or ``test_mode``.
* The grade's whole-path setup check of the views covers ``func`` at the slow corner
  only. The netlist match compares two files written from one database, so it is the
  setup check at 6.25 ns that tells the grade's views from 1.1's.
* Sign-off reads a lower worst static IR drop for 2.0 (1.47 mV, 0.12%) than for 1.1
  (1.72 mV) although its power is 21% higher. The average drop rose with the power,
  from 0.35 to 0.44 mV, so the worst node of 1.1 was a local one that the new
  placement does not repeat. Where it lay was not looked into; both are far inside
  the block's share.

Every release
~~~~~~~~~~~~~

The rest hold for every release, except the first two, which are the ECO's in 1.1:

* The ECO found only 22 of the 272 cells of the resynthesized cones in the 1.0
  netlist, because the synthesizer gave the unchanged parts of those cones (the sum
  select and the rounding carry of bits 16 to 21) another structure. It adds them
  again beside the 1.0 logic, which other bits still use, and matches cells by
  structure only, not by function. The memory-test hold that the new cones read is
  decoded again by the memory-test registers at the south edge, and its output runs
  about 700 um north to the result word (``doc/layout_eco1.png``).
* The block's worst setup path is now one of the ECO's: from ``words_left[0]`` through
  the re-added sum select, whose word-select fanout is buffered twice, and the
  rounding carry to ``res_data[20]``, at +0.717 ns against the +1.305 ns of 1.0. The
  count path from the written flags read +1.08 ns in the layout tool's timing after
  routing; the sign-off reports list only the worst paths, and it is not among them.
* Mutants survive the sign-off draw without showing at a port that the interface
  specifies (nembus-aoa verification plan, section Not covered). The draw asks a
  prover about each mutant first and replaces those it proves, so the survivors vary
  from run to run with the prover's time limit and the machine's load. Every survivor
  seen in a whole run is listed: 6, 13, 15, 25, 93 and 96 in the 1.0 draw, and 14,
  16, 26, 93 and 96 in the 1.1 draw, which are the same changes shifted by the new
  file. The 1.1 draw caught 27 of 30, and 18 of 20 in control logic. The 2.0 and 2.1
  draws, on the same RTL, gave the survivors of 1.1.
* Seeds 5 and 6 of the bench's ``groups`` run stop on the delay line's assertion that
  its ports never address one row in a cycle, in releases 1.0 to 2.1, which can meet
  one reset in 256 in mid-traffic. No result changes, and the sign-off runs use seed
  1. Release 2.2 removes the fault and runs both seeds in its sign-off.
* The reference model cannot follow an integration shorter than a fit, so no run
  covers overruns caused that way.
* The kit's density rules were not run at block level. The block is not filled to the
  chip's metal and active density: its GDS has filler cells in the rows but no density
  fill, the chip fills it after assembly, and the sign-off command judges density only
  when asked for a filled layout, which neither configuration asks.
* The RAMs are black boxes to DRC and LVS.
* The specification accepts 4 to 8 lanes, but the RTL builds only 4 and 8, and stops
  at elaboration for 5 to 7. Verilator reports that stop as a warning, so a Verilator
  build with ``-Wno-fatal`` would go on; the lane-count check raises it to an error. At
  four lanes only the 1.0 bench was run, without coverage, mutants, netlist runs or a
  layout, and no run has an accepted dwell of an odd number of samples.
* There is no typical-corner Liberty model. The sign-off command times a typical corner
  of its own.
* The models leave ``scan_en`` and ``test_mode`` as pins without arcs, since every mode
  holds them constant. When ``scan_en`` may switch is given by its own check, not by the
  models, and the chip's constraints must hold both pins as the block's SDCs do.
* The views' SPEF comes from the layout tool's own extraction, which reads the block's
  worst hold at the fast corner 27 ps below the sign-off command's (0.040 ns against
  0.067 ns, run abutment_clock), so the views err on the safe side there.
* The sign-off command's ``rtl`` check rests on 20,000 random cycles for 328 of 13,100
  compare points in 1.1 (323 in 1.0, 327 in 2.0 and 2.1), in the lanes' product registers.
* A shift-mode pair of instances with scan chains stitched across them is not checked.
* The test-bus data registers sit up to about 200 um from their pins, placed along the
  coefficient memory to keep its corner free for routing.
* The mutant draw runs in ``make signoff`` only, since release 2.2, and no longer in
  CI. In CI it ran on one core, because the sign-off command's mutant runner once
  failed to start a bench run ("Text file busy") at eight cores on a loaded machine.
