nembus-aoa build and test
=========================

``make`` rebuilds every result from the committed files: synthesis, floorplan, scan,
power grid, placement, clock tree, routing, fill and GDS, and the hand-off views of
release 1.0, then the ECO (patched copy, resynthesis, ECO stage and GDS) and the views
of release 1.1, then the grade (patched copy, synthesis at 6.25 ns, every stage,
GDS and views) of release 2.0, then release 2.1 on the grade's netlist with the
spare step, its views and its spare report, and then release 2.2 (patched copy,
resynthesis, the ECO stage on the routed 2.1 DEF, GDS and views), and then release
2.3 (patched copy, synthesis at 6.25 ns, every stage with 2.1's spare step, GDS,
views and spare report), and then release 2.4 (2.3's copy with the new clock gates,
synthesis at 6.25 ns, every stage with the tree built around the gates and a sizing
stage after routing, GDS and views), and then release 3.0 (2.4's synthesized netlist
in the smaller outline, 3.0's floorplan and 2.4's later stages without the sizing
stage, GDS and views), and then release 3.1 (2.4's copy with the test bus patches,
synthesis at 6.25 ns, 3.0's stages with 3.1's RAM branch drops, GDS and views).
``make build-1.0`` to ``make build-3.1`` build one release each, as nembus-aoa
releases describes.

Sign-off
--------

``make signoff`` runs the own checks on each routed block and its views and then the
whole sign-off of the nine releases, and ``make release`` applies the release bars to
that build. ``make signoff-1.0`` to ``make signoff-3.1`` do the same for one release,
with eight cores for its run. The own checks of 2.3 to 3.1 take the views and layouts
of earlier releases as their bad inputs (2.1's and 2.2's views, 2.0's layout, 2.4's
views for 3.0, 3.0's views and 1.1's sources for 3.1), so ``make signoff-2.3`` to
``make signoff-3.1`` want ``make`` first. Release 2.0's own pass through placement, the spare
check's bad GDS and the mutant draws of 1.1 to 2.3 are left to ``make signoff``, not
to CI.

The sign-off runs start once every own check has passed, and they go three at a time
with five cores each (``-j 5``). A run takes every core of the machine unless it is
told otherwise, and up to about 10 GB, so three runs of five cores fill the 15 cores
and stay well inside the 47 GB. Release 3.1 starts first, so that its verdict comes
early, and each of the others starts as soon as a run ends. Each run writes its log
to ``build/signoff/logs`` (``nembus_aoa_g160_power.log``, for example) and prints the
last lines of it when it ends. The target fails once all runs have ended if any run
failed or left no exit status, and it names those configurations.
After the runs, ``make power-breakdowns`` sums the power of 2.3's, 2.4's, 3.0's and 3.1's runs
by kind, unit, tree level and register group (``build/g160_respin/power``,
``build/g160_power/power``, ``build/g160_compact/power``) and sees the script fail on its bad inputs, which read
those runs too. ``make signoff-runs`` starts the same runs on what is already built. ``make release``
runs the release bars in the same way, with logs named ``release_NAME.log`` and
reports in ``build/signoff/release_NAME``.

The schedule is set by make variables. ``SIGNOFF_JOBS`` (3) is the number of runs at
a time and ``SIGNOFF_RUN_FLAGS`` (``-j 5``) their flags. ``SIGNOFF_FLAGS`` adds flags
to every sign-off run, alone or side by side, and should not set cores, because the
last ``-j`` on a command line wins. ``SIGNOFF_FLAGS=--record`` renews
``runs/signoff.csv`` from every run. Recording runs can go side by side, because the
sign-off command locks that file while a run rewrites its own rows. ``SIGNOFF`` names
the command, so a stand-in can try the schedule without a real run
(``make signoff-runs SIGNOFF=echo``).

A configuration took 17 to 30 minutes at eight cores alone. In run ``release-2.4`` the
builds and own checks of the seven releases took 1 h 52 min, the seven sign-off runs
three at a time 60 minutes, and the release bars 33 minutes, on the machine's 15 cores
and 47 GB. In run ``release-3.0`` one ``make signoff`` took 5 h 43 min: the builds and
own checks of the eight releases 3 h 45 min, the first 1.5 h of it beside other builds
and checks on the machine, and the eight sign-off runs 1 h 57 min, beside a CI run at
the lowest priority. Its release bars took 67 minutes.

CI
--

CI runs ``make ci``. Its steps run in seven lanes side by side, each lane a make of its
own that runs its steps one after another, so that no two steps build the same file at
once. The patched copies of the sources of 1.1, 2.0, 2.2, 2.3 and 2.4 are made first,
because several lanes read them, and so is 2.4's synthesized netlist, which the
``g160p`` and ``g160c`` lanes both read. A step that no rule makes fails CI before any lane
starts, so a step cannot pass with nothing done.

.. list-table::
   :header-rows: 1

   * - lane
     - steps
   * - ``mutants``
     - the sign-off command's function checks of release 1.0 (lock, design, bench,
       coverage) with its mutant draw, on one core
   * - ``layouts``
     - release 1.0 through placement with equivalence of the placed netlist, the early
       constraint check, the floorplan check and its bad layout, and the scan,
       utilisation and stream-pin checks on the placed layout; release 2.1 through
       placement with equivalence, the early check and the floorplan check, then
       routed, with the spare check and its bad inputs; the 2.2 ECO on the routed 2.1
       layout with the mask list and its bad copies
   * - ``g160r``
     - the lock, design and bench checks of release 2.3, and its flow through
       placement with the early check, the floorplan check and equivalence of the
       placed netlist
   * - ``g160p``
     - the lock, design and bench checks of release 2.4, and its flow through
       placement with the early check, the floorplan check and equivalence of the
       placed netlist, then 2.4's placed layout as the bad input of 3.0's floorplan
       and utilisation checks
   * - ``g160c``
     - release 3.0 through placement from 2.4's netlist, with the early check, the
       floorplan and utilisation checks against 3.0's settings and equivalence of the
       placed netlist with 2.4's RTL
   * - ``g160t``
     - release 3.1's synthesis, its lock, design and bench checks, and its layout
       through placement with the early check, the floorplan and utilisation checks
       against 3.0's settings and equivalence of the placed netlist with 3.1's RTL
   * - ``function``
     - the lock, design and bench checks of 1.1, 2.0 and 2.2 (2.2's with the ``groups``
       seeds that failed on 2.1), the lockstep check of the 2.0 RTL against the 1.1 RTL
       and its bad copy, and the bad inputs of the four-state reset, lane-count, scan,
       utilisation and stream-pin checks, with the four-state and lane-count checks
       themselves, and the views rule's two bad commands

Releases 1.0, 2.1 and 2.2 share a lane because the spare check reads 1.0's placed
layout as the one without spares beside 2.1's routed layout. Release 2.0 is not placed
in CI, since 2.1 runs its stage scripts. The spare check's bad GDS and the mutant draws
of 1.1 to 2.4 are left to ``make signoff``.

The mutant draw runs on one core. At more cores the sign-off command's runner can
start a bench script while a process that another of its threads has just forked
still holds the script open for writing, and the draw then stops with "Text file
busy". That happened once on a loaded machine. In trials on clean clones the draw
at four cores took 2.1 minutes instead of 6.3, but CI took just as long, because the
``layouts`` lane then slowed from 5.3 to 6.3 minutes on the shared cores.

Each lane keeps its log in ``build/ci`` and prints a line for each step with its time.
CI fails when a lane fails, once every lane has ended, and prints the end of that
lane's log. The last line counts the steps, for example ``ci: 46 passed, 0 failed``.

CI passed on clean clones with an empty ``HOME``, both times on a loaded machine, so
the times are long: on commit 5cc5cf4 in 15.0 minutes beside the clean build of run
``release-3.0``, on commit 00044d0 in 42.2 minutes at the lowest priority beside
that build's three sign-off runs. With the ``g160t`` lane CI passed on commit ee1eb93
at the lowest priority beside a sign-off run and 3.1's own checks, 53 steps, with the
slowest lane (``layouts``) at 14.2 minutes and ``g160t`` at 5.1. On an idle machine 2.4's five lanes took 6.0 to 7.4
minutes (run ``release-2.4``).

.. list-table::
   :header-rows: 1

   * - lane
     - steps
     - minutes, beside the own checks (5cc5cf4)
     - minutes, beside the sign-off runs (00044d0)
   * - ``mutants``
     - 1
     - 13.8
     - 40.2
   * - ``layouts``
     - 15
     - 14.7
     - 41.7
   * - ``g160r``
     - 5
     - 3.3
     - 10.2
   * - ``g160p``
     - 7
     - 4.0
     - 10.9
   * - ``g160c``
     - 5
     - 3.4
     - 10.2
   * - ``function``
     - 13
     - 2.4
     - 9.5
   * - ``make ci``
     - 46
     - 15.0
     - 42.2

Other targets
-------------

``make g160-baseline`` times release 1.1's routed block under the grade's constraints
and sorts its failing endpoints by class, and ``make g160-classes`` does the same on
the grade. ``make bench-lanes4`` runs the testbench with the design built at four
lanes.

``make eco2-seeds`` runs the bench's ``groups``, ``reset``, ``review`` and
``saturation`` runs at seeds 1 to 128 on the 2.1 and 2.2 RTL, and
``make check-reset-lead``, ``check-mask-list``, ``check-two-port-monitor``,
``check-spares-g160e2``, ``check-eco-timing`` and ``check-clock-same`` are 2.2's own
checks, each with a ``-negative`` target for its bad inputs. ``make spare-report``
reports, by unit, the distance from every register to the nearest spare of each type,
and the global router's free Metal2 to Metal4 tracks around each group (run
``g160s-first``), and for 2.3 the spare pins without a Via1 site.

Release 2.3's own checks beside the grade's are ``make check-clock-tree-g160r`` (skew,
register spread and RAM leads against 2.3's bounds), ``check-abutment-g160r`` and
``check-abutment-flat-g160r`` (stream hold of two 2.3 instances against 0.36 ns),
``check-spare-access-g160r``, ``check-reset-lead-g160r``, ``g160r-seeds``,
``check-two-port-monitor-g160r`` and the lockstep checks ``check-lockstep-rtl-g160r``
and ``check-lockstep-netlist-g160r``, each with a ``-negative`` target for its bad
inputs. ``make g160r-tree-trial`` reports the built trees of 2.0 and 2.1 as 2.3's tree
stage reports its own.

Views
-----

Each release writes its hand-off views: GDS, LEF, netlist, SPEF at each corner, and
Liberty models and SDCs for every mode at each corner. The nembus-aoa integration
notes describe them and what the chip must provide around the block.

The views rule writes the views in ``VIEWS`` from the routed database in ``VIEWS_DB``,
and both default to release 1.0's (``build/views`` and ``build/pd``). Every release's
own target names both. A command that names only one of them stops before any rule
runs, because it would otherwise build another release's views from 1.0's database,
or write them over 1.0's views. For example, ``make views VIEWS=build/g160/views``
stops with "VIEWS is build/g160/views but VIEWS_DB is not given", and
``make views VIEWS=build/g160/views VIEWS_DB=build/g160/pd`` rebuilds 2.0's views.
``make check-views-db-negative`` sees both cases stop, and runs with 1.0's own checks.

.. list-table::
   :header-rows: 1

   * - release
     - target
     - folder
   * - 1.0
     - ``make views``
     - ``build/views``
   * - 1.1
     - ``make views-eco1``
     - ``build/eco1/views``
   * - 2.0
     - ``make views-g160``
     - ``build/g160/views``
   * - 2.1
     - ``make views-g160s``
     - ``build/g160_spares/views``
   * - 2.2
     - ``make views-g160e2``
     - ``build/g160_eco2/views``
   * - 2.3
     - ``make views-g160r``
     - ``build/g160_respin/views``
   * - 2.4
     - ``make views-g160p``
     - ``build/g160_power/views``
   * - 3.0
     - ``make views-g160c``
     - ``build/g160_compact/views``
   * - 3.1
     - ``make views-g160t``
     - ``build/g160_test_bus/views``

Repository
----------

======================  ==============================================================
``rtl/``                the RTL of release 1.0, one module per file, and the table
                        generator
``model/``, ``tb/``     the reference model and the top-level testbench of release 1.0
``constraints/``        one SDC for each mode: ``func``, ``shift`` and ``capture``,
                        and those of release 2.x in ``constraints/g160/``
``flow/``               floorplan, scan, power grid, placement, clock tree, routing,
                        final and GDS stages, views, the ECO stage of release 1.1, the
                        stages of release 2.0 in ``flow/g160/``, the spare step of
                        release 2.1 in ``flow/g160_spares/``, the metal-only ECO of
                        release 2.2 in ``flow/g160_eco2/``, and the stages of 2.3, 2.4
                        and 3.0 in ``flow/g160_respin/``, ``flow/g160_power/`` and
                        ``flow/g160_compact/``, and 3.1's settings in
                        ``flow/g160_test_bus/``
``scripts/``            the project's own checks
``tests/``              the own checks' benches and bad inputs, and planted faults
``eco/eco1/``           the RTL and bench patches of release 1.1
``eco/eco2/``           the RTL patch of release 2.2
``grade/g160/``         the patch of release 2.0 (its design description's period and
                        constraints), and those of 2.3, 2.4 and 3.1 in
                        ``grade/g160_respin/``, ``grade/g160_power/`` and
                        ``grade/g160_test_bus/``
``signoff/``            the sign-off configurations of the nine releases and their
                        locked limits
``doc/``                specification, interface, integration notes, design review,
                        verification plan, releases, and these notes
``runs/``               the run table and a record of each run that decided something
``tools/``              everything that names the design tools
======================  ==============================================================
