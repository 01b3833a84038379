Release 2.3 (release-2.3)
=========================

One clean clone of commit 3c7faee, with an empty build folder, made the release. It
ran ``make signoff SIGNOFF_FLAGS="-j 8 --record"``, which built every result of the
six releases and ran every own check of each with its bad inputs (1 h 33 min, 263
expected failures of bad inputs seen, and no check failing). To fit the session, the
make was then stopped as it started its first sign-off run, and the six sign-off
commands of its recipe ran on the same build three at a time with ``-j 5``: 1.0, 1.1
and 2.0, then 2.1, 2.2 and 2.3, 2.3's with ``--record`` and the others without it,
since their rows were committed and the record check compares them. Each ended
``SIGNOFF PASS``, in 40 minutes for the six:

::

  SIGNOFF PASS nembus_aoa: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS nembus_aoa_eco1: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_spares: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_eco2: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_respin: 30 passed; not applicable: lock, rebuilt, levels, record

The ``--record`` run wrote the 14 rows of ``nembus_aoa_g160_respin``, committed as
cb131f9, and left the other rows as they were. The release bars then ran on the same
build, the six commands of ``make release`` three at a time with ``-j 5``:

::

  SIGNOFF PASS nembus_aoa: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS nembus_aoa_eco1: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_spares: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_eco2: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS nembus_aoa_g160_respin: 31 passed; not applicable: lock, rebuilt, levels

The bars took 22 minutes for the six, with the record compared in each and nothing
open or pending. The runs noted that the kit's extra DRC rules are not run for a
release of over 10,000 cells.

``signoff lock`` passed before the first 2.3 commit and after the last, and the lock
check of every sign-off run compared the locked limits again.

Releases 1.0 to 2.2 unchanged
-----------------------------

The 1.0 to 2.2 results of the clean build were compared file by file with ``cmp``
against the working build of this session, whose 1.0 to 2.2 results were made from
release 2.2's inputs: the routed DEF, netlist and GDS of each release and its hand-off
views, 105 files, all byte-identical. The 2.3 routed DEF, netlist and GDS, its
synthesized netlist and its 18 views (22 files) equal those of the working build of
run g160r-first, so that run's figures stand for the release.

Own checks on release 2.3
-------------------------

From the clean build's ``make signoff``:

::

  PASS clock_tree: insertion 1.220 ns, skew 0.442 ns, register spread 0.130 ns, RAM leads 0.349 to 0.370 ns at slow, within the bounds on skew, register spread, RAM lead window
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 5.109 ns, hold slack 0.458 ns, both above 0.360 ns of skew
  PASS abutment: 131 stream paths at the fast corner, setup slack 5.103 ns, hold slack 0.465 ns, both above 0.360 ns of skew
  PASS reset_lead: B_MEN falls 1.283 ns after the common point and no clear arc reaches B_ADDR (16 registers) at the slow corner, worst B_ADDR hold slack 0.608 ns
  PASS reset_lead: B_MEN falls 0.478 ns after the common point and no clear arc reaches B_ADDR (16 registers) at the fast corner, worst B_ADDR hold slack 0.227 ns
  PASS spare_access: 0 of 1476 spare pins without a Via1 site in build/g160_respin/pd/final.def
  PASS spares: 576 spares in 36 groups as planned in build/g160_respin/views/nembus_aoa.v
  PASS g160r_seeds: all 1024 runs of release 2.3 pass
  PASS lockstep_netlist: 12 of 12 runs equal at every compared port in every cycle
  PASS netlist_match: build/g160_respin/views/nembus_aoa.v equals build/g160_respin/pd/final.v in 1 module, 93237 instances and 122926 pin connections
  PASS view_setup: worst setup slack 0.314 ns from u_fit_engine.corrected[1]$_DFFE_PP_/Q to u_fit_engine.product[28]$_DFF_P_/D, no failing endpoint
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 2.1 ps
  PASS utilisation: 53.61% within 53.0% +/- 1.0

The equivalence check of the 2.3 hand-off netlist, less its 576 spares, with the 2.3
RTL ended with exit 0. The table of 2.1 against 2.3 is in run g160r-first.

CI
--

``.ci/run`` (33 steps in four lanes, the mutant draw among them) passed with an empty
``HOME`` on a clean clone of 3c7faee in 7.8 minutes on the machine's 15 cores, beside
this release's ``make signoff``.

Not run
-------

``make signoff`` and ``make release`` did not run as single commands to their ends:
their sign-off runs ran three at a time with five workers each, not one at a time with
eight, and 1.0 to 2.2's sign-off runs did not rewrite their rows. The kit's density
rules were not run, as for every release. The second buffer of a RAM branch, which the
final layout did not need, has not been taken through sign-off.
