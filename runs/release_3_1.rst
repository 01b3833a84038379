Release 3.1 (release-3.1)
=========================

One clean clone of commit 08d2806, with an empty build folder, made the release. Two
makes side by side built the results that 3.1's own checks read: ``make build-2.0
build-2.1 build-2.2 eco1-src g160r-src`` (the references and bad inputs of earlier
releases) and ``make build-3.0 build-3.1``, in 8.4 minutes. Then
``make signoff-3.1 SIGNOFF_ALONE_FLAGS="-j 8 --record"`` ran every own check of 3.1
with its bad inputs (94 expected failures seen) in 46 minutes and the sign-off run in
34 minutes, and ended with exit 0:

::

  SIGNOFF PASS nembus_aoa_g160_test_bus: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The lock check has nothing to compare in a clone outside the project's own folder;
``signoff lock`` passed in the working checkout before the first 3.1 commit and after
the last. The ``--record`` run rewrote 3.1's 14 rows of ``runs/signoff.csv`` as they
were. ``make power-breakdown-g160t`` then summed the run's power (46.596 mW in 34,957
instances), and ``signoff run signoff/nembus_aoa_g160_test_bus.toml --release`` applied
the release bars to the same build with the record compared and nothing open or
pending, in 15 minutes with the breakdown:

::

  SIGNOFF PASS nembus_aoa_g160_test_bus: 30 passed; not applicable: lock, frozen, rebuilt, levels

Results against the working build
---------------------------------

The clean build's 3.1 results equal those of the working build of run
``g160t-first`` file for file with ``cmp``: the synthesized netlist, every DEF of the
layout, the routed GDS, and the hand-off views (GDS, LEF, Liberty models of three
modes at two corners, netlist, SPEF at both corners, SDCs), 30 files. So that run's
figures stand for the release. Its 3.0 results equal those of this session's working
build of 3.0 in 35 of 36 files, the 36th being the final stage's log with its
timings. The power breakdown's unit table differs from that of ``g160t-first`` by up
to 0.3 mW a unit, from the hash order that nembus-aoa releases lists among 3.0's
open items; its kinds and total are equal.

Not run here: the whole ``make signoff`` of the nine releases. Releases 1.0 to 3.0
keep their inputs (sources, constraints, stage scripts and settings) unchanged by the
3.1 commits, except the lockstep rule's new option, which they do not set, and the
late-gates rule's new variables, whose defaults are 2.4's.

Own checks on release 3.1
-------------------------

From the clean build's ``make signoff-3.1``:

::

  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.005 ns, hold slack 0.564 ns, both above 0.360 ns of skew
  PASS clock_tree: insertion 1.306 ns, skew 0.437 ns, register spread 0.104 ns, RAM leads 0.318 to 0.369 ns at slow, within the bounds on skew, register spread, RAM lead window
  PASS g160t_seeds: all 1024 runs of release 3.1 pass
  PASS late_gates: every gate one cycle late fails its own assertion in both simulators
  PASS lint: build/g160_test_bus/design.json in both compilers
  PASS lockstep_netlist: 11 of 11 runs equal at every compared port in every cycle, 1 run differing where expected
  PASS lockstep_rtl: 11 of 11 runs equal at every compared port in every cycle, 1 run differing where expected
  PASS netlist_match: build/g160_test_bus/views/nembus_aoa.v equals build/g160_test_bus/pd/final.v in 1 module, 76770 instances and 121991 pin connections
  PASS reset_lead: B_MEN falls 0.505 ns after the common point and no clear arc reaches B_ADDR (16 registers) at the fast corner, worst B_ADDR hold slack 0.101 ns
  PASS test_bus_runs: sim mbist_entry, edges 3215
  PASS test_bus_runs: verilator mbist_reset, edges 1216
  PASS two_port_monitor groups seed 74: 24323 edges with both ports enabled, 0 on one row, in aoa_tb.dut.u_delay.u_ram.u_two_port_monitor
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 7.6 ps

CI passed on commit ee1eb93 (53 steps in seven lanes, beside a sign-off run and the
own checks) and on commit 07bc79d with the record, on a clean clone with an empty
``HOME`` and an otherwise idle machine, its slowest lane (``layouts``) at 13.1 minutes
and ``g160t`` at 2.9.
