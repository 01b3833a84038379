Release 2.4 (release-2.4)
=========================

One clean clone of commit 8c921e1, with an empty build folder, made the release. Its
``make signoff SIGNOFF_FLAGS=--record`` built every result of the seven releases and
ran every own check of each with its bad inputs, 358 expected failures seen, in
1 h 52 min on the machine's 15 cores. It stopped at the last own check in its list,
the power breakdown's bad input, which reads 2.3's sign-off run and found none on a
clean build. Commit a5b70d2 moved the breakdowns after the sign-off runs in
``make signoff`` and changed nothing that a build or a check reads. On that commit,
pulled into the clone, ``make signoff-runs SIGNOFF_FLAGS=--record``, the step of
``make signoff`` that follows the checks, ran the seven sign-off runs three at a time
with five cores each in 60 minutes, and ``make power-breakdowns`` then passed with its
4 bad inputs failing:

::

  SIGNOFF PASS nembus_aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_power: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_spares: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_eco2: 30 passed; not applicable: lock, rebuilt, levels, record
  SIGNOFF PASS nembus_aoa_g160_respin: 30 passed; not applicable: lock, rebuilt, levels, record
  signoff: all 7 runs ended with exit 0

The ``--record`` runs wrote the 14 rows of ``nembus_aoa_g160_power`` and rewrote the
others as they were (committed as c9f16a0). ``make release`` then applied the release bars to
the same build, seven runs three at a time with five cores each, in 33 minutes, with the
record compared in each (16 of 16 items for 2.4) and nothing open or pending:

::

  SIGNOFF PASS nembus_aoa: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS nembus_aoa_eco1: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_spares: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_eco2: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_power: 31 passed; not applicable: lock, rebuilt, levels
  signoff: all 7 runs ended with exit 0

``signoff lock`` passed before the first 2.4 commit and after the last, and the lock
check of every sign-off run compared the locked limits again.

Releases 1.0 to 2.3 unchanged
-----------------------------

The clean build's results were compared file by file with ``cmp`` against the working
build of this session, whose 1.0 to 2.3 results were made from release 2.3's inputs
and whose 2.4 results are run g160p-first's: the routed DEF, netlist and GDS of each
release, its hand-off views and the synthesized netlists of 1.0, 2.3 and 2.4, 150
files, all byte-identical. Run g160p-first's figures therefore stand for the release.

Own checks on release 2.4
-------------------------

From the clean build's ``make signoff``:

::

  PASS clock_tree: insertion 1.309 ns, skew 0.400 ns, register spread 0.110 ns, RAM leads 0.314 to 0.335 ns at slow, within the bounds on skew, register spread, RAM lead window
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.036 ns, hold slack 0.475 ns, both above 0.360 ns of skew
  PASS abutment: 131 stream paths at the fast corner, setup slack 5.032 ns, hold slack 0.480 ns, both above 0.360 ns of skew
  PASS reset_lead: B_MEN falls 3.189 ns after the common point and no clear arc reaches B_ADDR (16 registers) at the slow corner, worst B_ADDR hold slack 0.402 ns
  PASS reset_lead: B_MEN falls 1.252 ns after the common point and no clear arc reaches B_ADDR (16 registers) at the fast corner, worst B_ADDR hold slack 0.120 ns
  PASS spare_access: 0 of 1476 spare pins without a Via1 site in build/g160_power/pd/final.def
  PASS spares: 576 spares in 36 groups as planned in build/g160_power/views/nembus_aoa.gds
  PASS g160p_seeds: all 1024 runs of release 2.4 pass
  PASS late_gates: every gate one cycle late fails its own assertion in both simulators
  PASS lint: build/g160_power/design.json in both compilers
  PASS lockstep_netlist: 12 of 12 runs equal at every compared port in every cycle
  PASS netlist_match: build/g160_power/views/nembus_aoa.v equals build/g160_power/pd/final.v in 1 module, 92645 instances and 121579 pin connections
  PASS view_setup: worst setup slack 0.053 ns from u_fit_engine.tick[1]$_DFF_PN0_/Q to u_fit_engine.stage_y[0][26]$_DFF_P_/D, no failing endpoint
  PASS utilisation: 53.63% within 53.0% +/- 1.0

The whole-path setup on the 2.4 views keeps 0.053 ns (2.3: 0.314 ns), on a path of the
fit engine that the sizing stage took down towards its 0.18 ns margin on the flow's own
extraction. Sign-off's setup is +0.348 ns. The equivalence check of the 2.4 hand-off
netlist, less its 576 spares, with the 2.4 RTL ended with exit 0.

Power
-----

The power breakdown of the release's 2.4 sign-off run is kept in
``runs/g160p_power_breakdown.txt``. 2.4 takes 46.67 mW against 2.3's 54.24 mW, 14.0%
less. The table of 2.3 against 2.4 by kind and by unit is in run g160p-first.

CI
--

``.ci/run`` (39 steps in five lanes, the mutant draw among them) passed with an empty
``HOME`` on a clean clone of afdc6c9 in 7.4 minutes, and again on a clean clone of
dc9e5df in 6.0 minutes beside the last release bar, on the machine's 15 cores.

Not run
-------

``make signoff`` did not run to its end as one command, as told above: its sign-off
runs and breakdowns ran as its own sub-targets after the fix, on the same build. The
kit's density rules were not run, as for every release. A branch of two buffers at a
RAM has not been through sign-off.
