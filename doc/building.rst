nembus-aoa build and test
=========================

``make`` rebuilds every result from the committed files: synthesis, floorplan, scan,
power grid, placement, clock tree, routing, fill and GDS, and the hand-off views of
release 1.0, then the ECO (patched copy, resynthesis, ECO stage and GDS) and the views
of release 1.1, then the grade (patched copy, synthesis at 6.25 ns, every stage,
GDS and views) of release 2.0, then release 2.1 on the grade's netlist with the
spare step, its views and its spare report, and then release 2.2 (patched copy,
resynthesis, the ECO stage on the routed 2.1 DEF, GDS and views). ``make build-1.0``
to ``make build-2.2`` build one release each, as nembus-aoa releases describes.

Sign-off
--------

``make signoff`` runs the own checks on each routed block and its views and then the
whole sign-off of the five releases, and ``make release`` applies the release bars to
that build. Release 2.0's own pass through placement, the spare check's bad GDS and
the mutant draws are left to ``make signoff``, not to CI.

CI
--

CI runs ``make ci``. It runs the sign-off command's function checks (lock, design,
bench, coverage) for release 1.0 and its lock, design and bench checks on the patched
copies of 1.1, 2.0 and 2.2 (2.2's with the ``groups`` seeds that failed on 2.1), the
lockstep check of the 2.0 RTL against the 1.1 RTL, and for 1.0 and release 2.1 the
flow through placement, equivalence of the placed netlist with the RTL, the sign-off
command's early constraint check on the placed layout and the floorplan check. Then
it runs the spare check on the routed 2.1 layout with its bad inputs (1.0's placed
layout as the one without spares), the 2.2 ECO on the routed 2.1 layout with the mask
list and its bad copies, and the project's own checks together with the bad inputs on
which each must fail.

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
``g160s-first``).

Views
-----

Each release writes its hand-off views: GDS, LEF, netlist, SPEF at each corner, and
Liberty models and SDCs for every mode at each corner. The nembus-aoa integration
notes describe them and what the chip must provide around the block.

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
                        release 2.1 in ``flow/g160_spares/`` and the metal-only ECO of
                        release 2.2 in ``flow/g160_eco2/``
``scripts/``            the project's own checks
``tests/``              the own checks' benches and bad inputs, and planted faults
``eco/eco1/``           the RTL and bench patches of release 1.1
``eco/eco2/``           the RTL patch of release 2.2
``grade/g160/``         the patch of release 2.0 (its design description's period and
                        constraints)
``signoff/``            the sign-off configurations of the five releases and their
                        locked limits
``doc/``                specification, interface, integration notes, design review,
                        verification plan, releases, and these notes
``runs/``               the run table and a record of each run that decided something
``tools/``              everything that names the design tools
======================  ==============================================================
