Release 3.0 (release-3.0)
=========================

One clean clone of commit 5cc5cf4, with an empty build folder, made the release. Its
``make signoff SIGNOFF_FLAGS=--record``, run once to its end as one command, built
every result of the eight releases, ran every own check of each with its bad inputs
(467 expected failures seen), ran the eight sign-off runs three at a time with
five cores each, and then the power breakdowns with their bad inputs, in 5 h 43 min on
the machine's 15 cores, and ended with exit 0. The own checks took 3 h 45 min, the
first 1.5 h of it beside other builds and checks on the machine, and the sign-off runs
1 h 57 min, beside a CI run at the lowest priority:

::

  SIGNOFF PASS nembus_aoa_g160_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_power: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_spares: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_respin: 30 passed; not applicable: lock, rebuilt, levels, record
  signoff: all 8 runs ended with exit 0

The ``--record`` runs wrote the 14 rows of ``nembus_aoa_g160_compact`` and rewrote the
others as they were (committed as the recorded figures of release 3.0). ``make release`` then applied the
release bars to the same build, eight runs three at a time with five cores each, in
67 minutes, with the record compared in each and nothing open or pending:

::

  SIGNOFF PASS nembus_aoa_g160_power: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS nembus_aoa_eco1: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_spares: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_eco2: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_respin: 31 passed; not applicable: lock, rebuilt, levels
  signoff: all 8 runs ended with exit 0

``signoff lock`` passed before the first 3.0 commit and after the last, and the lock
check of every sign-off run compared the locked limits again.

Releases 1.0 to 2.4 unchanged
-----------------------------

A second clean build of commit f027827 (release 2.4's record) in a worktree of its
own, by ``make all``, gave the results of 1.0 to 2.4 that the 3.0 commit must leave
alone. The clean 3.0 build's results were compared with it file by file with ``cmp``:
the routed DEF, netlist and GDS of each release, its hand-off views and the
synthesized netlists, 22 files for each of the seven releases, 154 files, all
byte-identical. The pictures of 1.0 to 2.4 and 3.0's floorplan pictures, which the
clean build draws again into its checkout, came out equal to the committed ones.

The ``--record`` runs rewrote the rows of 1.0 to 2.4 in ``runs/signoff.csv`` as they
were.

Release 3.0's results equal those of the working build of run ``g160c-first``
(routed DEF, netlist, GDS, LEF, SPEF at both corners, Liberty models, synthesized
netlist), so that run's figures stand for the release.

Own checks on release 3.0
-------------------------

From the clean build's ``make signoff``:

::

  PASS abutment: 131 stream paths at the fast corner, setup slack 5.029 ns, hold slack 0.495 ns, both above 0.360 ns of skew
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.035 ns, hold slack 0.490 ns, both above 0.360 ns of skew
  PASS clock_tree: insertion 1.390 ns, skew 0.429 ns, register spread 0.148 ns, RAM leads 0.308 to 0.363 ns at slow, within the bounds on skew, register spread, RAM lead window
  PASS g160c_seeds: all 1024 runs of release 3.0 pass
  PASS late_gates: every gate one cycle late fails its own assertion in both simulators
  PASS lint: build/g160_compact/design.json in both compilers
  PASS lockstep_netlist: 12 of 12 runs equal at every compared port in every cycle
  PASS lockstep_rtl: 12 of 12 runs equal at every compared port in every cycle
  PASS netlist_match: build/g160_compact/views/nembus_aoa.v equals build/g160_compact/pd/final.v in 1 module, 76272 instances and 121598 pin connections
  PASS outline_area: die 1299691 um2, goal at most 1300000 um2
  PASS reset_lead: B_MEN falls 1.286 ns after the common point and no clear arc reaches B_ADDR (16 registers) at the fast corner, worst B_ADDR hold slack 0.116 ns
  PASS reset_lead: B_MEN falls 3.296 ns after the common point and no clear arc reaches B_ADDR (16 registers) at the slow corner, worst B_ADDR hold slack 0.364 ns
  PASS spare_access: 0 of 1476 spare pins without a Via1 site in build/g160_compact/pd/final.def
  PASS utilisation: 62.94% within 63.0% +/- 1.0
  PASS view_setup: worst setup slack 0.315 ns from u_sums_0.u_ram/A_DOUT[20] to u_sums_0.dout[20]$_DFF_P_/D, no failing endpoint
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 2.1 ps

The equivalence check of the 3.0 hand-off netlist, less its 576 spares, with 2.4's RTL
ended with exit 0, and every bad input of 3.0's own checks failed as expected (106 of
the 467).

Power
-----

The power breakdown of the release's 3.0 sign-off run is kept in
``runs/g160c_power_breakdown.txt``. 3.0 takes 46.28 mW against 2.4's 46.67 mW.

CI
--

``.ci/run`` (46 steps in six lanes, the mutant draw and the ``g160c`` lane among them)
passed with an empty ``HOME`` on a clean clone of 5cc5cf4 in 15.0 minutes beside this
build's own checks, and on a clean clone of 00044d0 in 42.2 minutes at the lowest
priority beside its sign-off runs.

Not run
-------

The kit's density rules were not run, as for every release. A branch of two buffers at
a RAM has not been through sign-off. ``make signoff-3.0`` alone was not run on a clean
build; it needs the earlier releases' views first.
