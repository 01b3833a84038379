Release 2.2 (release-2.2)
=========================

Two clean clones made the release. The first, of commit 83a76e0, ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"``, which built every result of the five releases and
ran the own checks of 1.0 to 2.1, and then stopped after 34 minutes at the four-state
check on the 2.2 views: in a clean build that check came before the 2.2 copy of the
sources, whose file list it reads. Commit 7e4f679 orders the two, and changes
nothing else. Pulled into the first clone, it let ``make signoff-checks-g160e2`` pass
on the same build in 18.3 minutes, and ``signoff run
signoff/nembus_aoa_g160_eco2.toml -j 8 --record`` there ended ``SIGNOFF PASS`` (31
checks) and wrote the 14 rows of ``nembus_aoa_g160_eco2``, committed as 455b580. With
that commit pulled, ``make release`` ran on the same build in 41 minutes and ended
``SIGNOFF PASS`` for all five configurations (31, 32, 32, 32 and 32 checks passed,
the record compared in each, 16 of 16 items), with nothing open and no pending list.

The second clone, of commit 7e4f679 with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` from the start in 136 minutes (beside the first
clone's release run and a CI run for part of it). It built every result, ran every own
check of the five releases with their bad inputs, and ended ``SIGNOFF PASS`` for all
five configurations (30, 31, 31, 31 and 31 checks passed). Its ``--record`` wrote the
rows of ``nembus_aoa_g160_eco2`` byte for byte as 455b580 commits them and left the
other rows equal.

``signoff lock`` passed before the first 2.2 commit and after the last, and the lock
check of every sign-off run compared the locked limits again.

Releases 1.0 to 2.1 unchanged
-----------------------------

The 1.0, 1.1, 2.0 and 2.1 results of both clean builds were compared file by file
with ``cmp`` against the working build of this session, made by ``make all`` at commit
66892cd, whose inputs for those releases are release 2.1's (cf51289): the routed DEF,
netlist and GDS of each release and its 18 hand-off views. All 84 files are
byte-identical in both. The 2.2 routed DEF, netlist and GDS and its views are
byte-identical between the working build of run g160e2-first and both clean builds.
CI (28 steps) also passed on a clean clone of 3dfe591 in 8.4 minutes, beside the
second clone's sign-off.

CI
--

``.ci/run`` (28 steps) passed with an empty ``HOME`` on a clean clone of 0f02944 in
13.7 minutes, of which the mutant draw on one core took 7, and on a clean clone with
83a76e0's Makefile, which leaves the draw to ``make signoff``, in 6.8 minutes, both on
this session's machine. Neither was timed on the slower machine of release 2.1.

Own checks on release 2.2
-------------------------

From the first clone's ``make signoff-checks-g160e2``:

::

  PASS utilisation: 53.58% within 53.0% +/- 1.0
  PASS scan_chains: lengths 503 504 504 504 503 504 504 504
  PASS scan_enable: scan_en reaches 4030 SCE pins, largest fanout 8 of 8
  PASS clock_tree: insertion 1.341 ns, skew 0.532 ns at slow
  PASS clock_tree: insertion 0.540 ns, skew 0.206 ns at fast
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 2.3 ps
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.328 ns, hold slack 0.321 ns, both above 0.300 ns of skew
  PASS handoff_sdc: every port slack of the hand-off SDCs within 1 ps of the project's, worst 0.0010 ps
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.107 to 33.765 ns at the slow corner
  strip_spares: 5 used spares of build/g160_eco2/pd/eco_spares.csv kept: spare_lane0_0_delay, spare_pilot_loop_0_and2, ...
  strip_spares: 571 spare cells taken out of build/g160_eco2/views/nembus_aoa.v
  PASS lef_compare: nembus_aoa outline, 477 pins and their antenna figures match, keep-out clear on Metal1, Metal2, Metal3, Metal4
  PASS netlist_match: build/g160_eco2/views/nembus_aoa.v equals build/g160_eco2/pd/final.v in 1 module, 92752 instances and 122298 pin connections
  FAIL netlist_match: 33 differences (connections 28, wires 5) between build/g160_spares/views/nembus_aoa.v and build/g160_eco2/pd/final.v   (2.1's views, expected)
  PASS view_setup: worst setup slack 0.390 ns from u_fit_engine.tick[1]$_DFF_PN0_/Q to u_fit_engine.stage_z[1][15]$_DFF_P_/D, no failing endpoint
  PASS lockstep_netlist: 12 of 12 runs equal at every compared port in every cycle
  PASS spares: 576 spares in 36 groups as planned, 5 used as build/g160_eco2/pd/eco_spares.csv gives them and 571 untouched, in build/g160_eco2/views/nembus_aoa.gds
  PASS mask_list: 6 layers differ, all among Via1 to Metal4 (drawing, pin, text)
  PASS reset_lead: lead 2.280 ns at the slow corner, at least the 1.307 ns of B_MEN setup and B_ADDR hold (u_delay.u_ram/B_ADDR[6] earliest)
  PASS reset_lead: lead 0.882 ns at the fast corner, at least the 0.549 ns of B_MEN setup and B_ADDR hold (u_delay.u_ram/B_ADDR[5] earliest)
  PASS two_port_monitor groups seed 28: 24265 edges with both ports enabled, 0 on one row, in aoa_tb.dut.u_delay.u_ram.u_two_port_monitor
  PASS eco2_seeds: all 1024 runs of release 2.2 pass; release 2.1 fails 4, 0 of them with a cause other than the same-row assertion
  PASS eco_timing: 4 RAM pins and 23 reset pins meet setup, hold, recovery and removal at the slow corner, worst 0.706 ns
  PASS eco_timing: 4 RAM pins and 23 reset pins meet setup, hold, recovery and removal at the fast corner, worst 0.205 ns
  PASS clock_same: insertion, skew and RAM clock leads of release_2_2 equal release_2_1's

The equivalence check of the stripped netlist against the resynthesized 2.2 copy,
which runs between the strip step and the LEF comparison, ended with exit 0 (Tools,
section Equivalence).

Each check also failed on its bad inputs as expected: the grade's view, abutment,
hand-off SDC, LEF antenna and scan-enable checks on their bad copies, the netlist
match on 2.1's hand-off netlist, the spare check on 13 bad cases (among them the AND's
input back on its tie, an unused spare's output driving a net, a record naming an
untouched spare, and 2.1's DEF, netlist and GDS with the 2.2 record), the strip step
expecting 576 with the record, the mask list on the 2.1 layout with a Metal1 and
with a Metal5 square added, a renamed top cell and a missing file, the reset lead on
2.1's views at both corners (no reset path reaches ``B_MEN``), the two-port monitor
on the 2.1 routed netlist at seeds 28 and 74 (ports A and B enabled on row 254), the
seed sweep's 2.1 half (``groups`` 5 and 6 in sign-off's simulator, 28 and 74 in the
project's, each on the same-row assertion), the ECO timing check on 2.1's views, and
the clock-same check against 2.0's tree.

Sign-off of release 2.2
-----------------------

::

  PASS  frozen       12 of 12 items passed
          note: layer/Metal1: frozen.except allows 5 changes
  PASS  goals        7 of 7 items passed
  PASS  bench        15 of 15 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        57 of 57 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
  figures: ... cell_area_um2=5.537e+05 wire_length_um=1.882e+06 power_mw=53.974 period_ns=6.25 setup_slack_ns=0.40773 hold_slack_ns=0.069745 ...
  SIGNOFF PASS nembus_aoa_g160_eco2: 31 passed; not applicable: rebuilt, levels, record

The bench check holds the twelve runs and ``groups`` at seeds 5 and 6. The mutant
draw on the 2.2 copy caught 27 of 30, and 18 of 20 in control logic, with the
survivors of 1.1 (14, 16, 26, 93 and 96; 14 sits six lines further down the pilot
loop's file, below the patch). The goals hold 0 cells added, removed, moved and
resized and 18 nets rerouted (at most 30).

2.1 against 2.2
---------------

Sign-off figures of the release bars on the first clone's build, and own checks where
named. Setup is at 6.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - setup, ``func``, slow / typical / fast
     - +0.408 / +1.144 / +1.459 ns
     - +0.408 / +1.144 / +1.459 ns
   * - hold, ``func``, slow / typical / fast
     - +0.166 / +0.105 / +0.070 ns
     - +0.166 / +0.105 / +0.070 ns
   * - setup, ``shift`` and ``capture``, slow
     - +15.753 ns
     - +15.702 ns, recovery of ``write_address`` from ``rst_n`` through the two
       delay cells, which test mode takes straight from the port
   * - RAM pins on the changed nets (own ECO timing check)
     - not changed
     - setup at least +1.817 ns slow (``B_MEN``), hold at least +0.706 ns slow and
       +0.205 ns fast (``B_REN``)
   * - recovery and removal at the reset pins on the changed nets (own ECO timing
       check)
     - not changed
     - recovery at least +1.472 ns slow, removal at least +0.596 ns fast
   * - reset lead over the read address, slow / fast (own reset lead check)
     - no reset path to ``B_MEN`` (fails)
     - 2.280 / 0.882 ns, against 1.307 / 0.549 ns
   * - clock insertion and skew, slow / fast (own checks)
     - 1.341 / 0.540 ns, 0.532 / 0.206 ns
     - equal, RAM clock leads included
   * - cells placed / cell area
     - 34,943 / 553,704 um2
     - 34,943 / 553,704 um2, none added, removed, moved or resized
   * - spares used
     - none
     - 5: one AND, four delay cells
   * - nets rerouted
     - 
     - 18 (13 of 2.1 and 5 new), 2,166 um against 979 um in 2.1
   * - wire length / vias
     - 1,880,771 um / 268,002
     - 1,881,961 um / 268,021
   * - masks changed (own mask list)
     - 
     - Via1, Metal2, Via2, Metal3, Via3, Metal4 (drawing)
   * - power, ``func`` workload
     - 53.97 mW
     - 53.97 mW
   * - static IR drop, worst rail
     - 0.15% (1.75 mV)
     - 0.15% (1.75 mV)
   * - bench runs over seeds 1 to 128 (own seed sweep)
     - 4 of 1,024 fail, each on the same-row assertion
     - 1,024 of 1,024 pass

Not run
-------

No simulation with delays was run, so the race at the reset's assertion rests on the
static lead. The seed sweep covers seeds 1 to 128 of four runs. The release run leaves
out the kit's extra DRC rules for blocks over 10,000 cells, which ``make signoff``
ran. The release bars were applied to the first clone's build only; the second
clone's build is the same file for file in 1.0 to 2.2 (see above) and was not run
through them again.
