Release 2.4 views' setup against sign-off (g160p-view-setup)
============================================================

Release 2.4 as built reads three different setup figures at the slow corner. The
views' whole-path check reads +0.053 ns, sign-off reads +0.348 ns and the flow's own
timing at its final stage reads +0.182 ns. We timed the views' worst path and the next
eleven in all three timings, stage by stage, to find out where the difference comes
from. No layout was rebuilt and no new sign-off run was made.

.. list-table::
   :header-rows: 1

   * - timing
     - worst setup (ns)
     - worst path
     - how it was read
   * - the views' check
     - +0.053
     - ``u_fit_engine.tick[1]`` to ``stage_y[0][26]``
     - ``make check-view-setup`` with 2.4's variables (``G160P_OWN_VARS``),
       ``build/g160_power/checks/view_setup/setup.log``
   * - sign-off's timing
     - +0.348
     - ``u_sums_0.u_ram`` read data to ``u_sums_0.dout[29]``
     - the recorded run in ``build/signoff/nembus_aoa_g160_power``
       (``report.json``, ``timing/func/slow_1p08V_125C``)
   * - the router's timing, final stage
     - +0.182
     - ``g_lane[6]`` receiver 0 ``accumulator_i[0]`` to ``holding_i[23]``
     - ``build/g160_power/pd/reports/route_summary.rpt``, and ``resize_summary.rpt``
       of the sizing stage, which times the same database

The three worst figures belong to three different paths. On any one path the gap
is about the same. Sign-off times ``tick[1]`` to ``stage_y[0][26]`` at +0.398 ns
(its ``sta.tsv``) and the router at +0.202 ns.

How the paths were timed
------------------------

The scripts and their outputs are in ``build/u5``. The views' timing repeats the
check's own set-up (views netlist, the slow SPEF, ``constraints/g160/func.sdc``, the
same analysis settings) and reports each path with its clocks expanded. Sign-off's
timing was repeated on sign-off's own layout database and extracted parasitics, read
in the order that sign-off reads them. It gives sign-off's slacks to 0.1 ps (+0.3475 ns
worst, +0.3981 ns on the ``tick[1]`` path), so we could take its figures stage by
stage. The router's timing reads ``final.odb`` with ``final.spef``, both corners in
one session, as the final stage does (``make -f build/u5/Makefile flow-final``). The
same target with ``flow-route`` and ``flow-resize`` times ``6_2_route.odb`` and
``6_3_resize.odb`` with their own SPEFs. Changing one input at a time between these
set-ups separated the causes.

The path stage by stage
-----------------------

``u_fit_engine.tick[1]$_DFF_PN0_/Q`` to ``u_fit_engine.stage_y[0][26]$_DFF_P_/D``, in ns.
The clock arrivals are at the registers' clock pins, the capture one counted from the
second edge. The fixed check is the views' check with sign-off's cell Liberty (see
below).

.. list-table::
   :header-rows: 1

   * - term
     - views' check
     - fixed check
     - router
     - sign-off
   * - launch clock (cells + wires)
     - 1.254 (1.193 + 0.060)
     - 1.222
     - 1.219 (1.162 + 0.057)
     - 1.276 (1.145 + 0.131)
   * - clock to Q
     - 0.381
     - 0.372
     - 0.380
     - 0.371
   * - data cells (38)
     - 5.178
     - 4.952
     - 5.032
     - 4.832
   * - data wires
     - 0.011
     - 0.011
     - 0.011
     - 0.040
   * - data arrival
     - 6.824
     - 6.556
     - 6.641
     - 6.518
   * - capture clock (cells + wires)
     - 1.069 (1.019 + 0.050)
     - 1.105
     - 1.038 (0.991 + 0.047)
     - 1.155 (1.034 + 0.121)
   * - CRPR
     - +0.144
     - +0.093
     - +0.141
     - +0.095
   * - uncertainty
     - -0.230
     - -0.230
     - -0.230
     - -0.230
   * - setup time
     - -0.356
     - -0.354
     - -0.356
     - -0.354
   * - derate, cells and nets
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
     - 0.95 / 1.05
   * - slack
     - +0.053
     - +0.308
     - +0.202
     - +0.398

All three read the same ``constraints/g160/func.sdc``, with the same 5% early and late
derates on cells and nets, 0.23 ns of setup uncertainty and the same propagated clock,
and all three time with OCV and CRPR. The netlist is the same, cell for cell. The
clock terms together (launch less capture less CRPR) differ by 15 ps at most. Almost
all of the 0.345 ns lies in the 38 data cells. Every one of them is 4 to 7% slower in
the views' check than in sign-off, and the wires are slower in sign-off.

The next worst paths
--------------------

Slack in ns of the views' twelve worst endpoints and sign-off's worst. The paths are
the worst ones through the start point that the views' check names.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - views' check
     - fixed check
     - router
     - sign-off
   * - ``u_fit_engine.tick[1]``
     - ``stage_y[0][26]``
     - 0.053
     - 0.308
     - 0.202
     - 0.398
   * - ``u_fit_engine.tick[1]``
     - ``stage_y[1][26]``
     - 0.055
     - 0.300
     - 0.203
     - 0.386
   * - ``u_fit_engine.tick[1]``
     - ``stage_z[3][15]``
     - 0.072
     - 0.368
     - 0.186
     - 0.437
   * - ``g_lane[6]`` ``accumulator_i[0]``
     - ``holding_i[23]``
     - 0.095
     - 0.359
     - 0.182
     - 0.430
   * - ``u_fit_engine.corrected[4]``
     - ``product[29]``
     - 0.100
     - 0.362
     - 0.190
     - 0.436
   * - ``u_fit_engine.tick[0]``
     - ``sum_east[3]``
     - 0.114
     - 0.339
     - 0.314
     - 0.374
   * - ``u_fit_engine.tick[0]``
     - ``stage_z[0][15]``
     - 0.117
     - 0.390
     - 0.227
     - 0.484
   * - ``u_fit_engine.tick[0]``
     - ``sum_east[24]``
     - 0.133
     - 0.353
     - 0.337
     - 0.387
   * - ``g_lane[2]`` ``accumulator_i[0]``
     - ``holding_i[21]``
     - 0.136
     - 0.435
     - 0.228
     - 0.518
   * - ``u_sums_0.u_ram``
     - ``u_sums_0.dout[29]``
     - 0.331
     - 0.348
     - 0.330
     - 0.348

On the logic paths the views' check reads 0.25 to 0.38 ns under sign-off. On the RAM
read paths, which are sign-off's worst, it reads only 17 ps under. Release 2.3 shows
the same gap on the same kind of path. Its views' worst, ``corrected[1]`` to
``product[28]`` at +0.314 ns, is +0.602 ns in 2.3's sign-off run, whose worst is a RAM
read path at +0.365 ns. The difference is therefore not new in 2.4. It showed because
the sizing stage took the logic paths below the RAM read paths in the views' timing.

Diagnosis
---------

Three inputs differ between the timings. The constraints, derates, uncertainty and
CRPR handling do not. Reading the SPEF before or after the SDC changes nothing either.

1. **Cell Liberty, +0.254 ns on the path (views to sign-off).** The flow's settings,
   and so the views' check, read the kit's slow standard-cell Liberty
   (``libs.ref/sg13g2_stdcell``, revision 0.1.4). Sign-off reads the open flow
   platform's copy (``platforms/ihp-sg13g2/lib``, revision 0.1.3). Every cell of the
   path is 4 to 7% faster in 0.1.3, for example the ``tick`` fanout inverter ``_28601_``
   takes 0.345 ns against 0.330 ns. With sign-off's Liberty and nothing else changed,
   the views read +0.308 ns. The RAM models are the kit's in both.
2. **Extraction, +0.091 ns on the path (views to sign-off).** The views' SPEF (the
   router's extraction of ``final.odb``, capacitance scaled by 1.12) and sign-off's
   (its own extraction with the same rules file, also scaled by 1.12) differ in two
   ways. First, ``final.odb`` carries the cut resistances of the platform's wire
   estimate file, which the stages source (Via1 to Via4 2 ohm, TopVia1 0.4,
   TopVia2 0.22), where sign-off takes the technology LEF's (20, 4.0 and 2.2 ohm).
   Sign-off's nets therefore have 4.6 times the resistance, and the path's clock and
   data wires are 0.07 ns and 0.03 ns slower there. With the LEF's cut values the
   router's extraction matches sign-off's resistance within 0.4%, and the path reads
   12 ps worse. Second, the router's extractor reads 2.6% more capacitance in total and
   8% more on the median net, most of it coupling (1.85 times sign-off's). That costs
   the path about 0.10 ns of cell delay. With sign-off's SPEF alone the views read
   +0.142 ns, and with sign-off's SPEF and Liberty they read sign-off's +0.398 ns
   exactly.
3. **Capacitance scale, +0.149 ns on the path (views to router).** The router's own
   timing at the slow corner reads ``final.spef`` at nominal capacitance. The views
   scale it by 1.12, as sign-off does. The views' nominal SPEF is identical to
   ``final.spef``, net for net, and the views timed with it read +0.202 ns, the router's
   figure.

**The sizing stage's cells** are the same in all three timings, so they do not cause
the gap. They do explain why the gap showed in 2.4. The stage downsized 598 cells,
four of them on this path (``_28536_`` and ``_30799_`` ``inv_4`` to ``inv_2``,
``_31580_`` and ``_28601_`` ``inv_2`` to ``inv_1``). It worked to its 0.18 ns margin in
the router's timing, which has nominal capacitance and the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - ``tick[1]`` to ``stage_y[0][26]`` (ns)
     - ``6_2_route`` (before sizing)
     - ``6_3_resize`` / final
   * - router (nominal capacitance)
     - +0.495
     - +0.202
   * - views' way (1.12 capacitance, kit Liberty)
     - +0.391
     - +0.053
   * - sign-off's way (own extraction, its Liberty)
     - +0.719
     - +0.398
   * - worst path, views' way
     - +0.283 (``u_config.active_other[45]`` to ``u_pilot_loop.frequency[23]``)
     - +0.053
   * - worst path, sign-off's way
     - +0.349 (RAM read)
     - +0.348 (RAM read)

The sizing stage took about 0.3 ns from the long logic paths in every timing. Sign-off's
worst stayed on the RAM read paths, whose cells the stage left alone, while the views'
worst fell from +0.283 to +0.053 ns.

The fix
-------

The views' check used a different cell Liberty from sign-off, so the check was
changed. ``scripts/check_view_setup.tcl`` now reads the platform's slow standard-cell
Liberty that sign-off reads, and the kit's RAM models as before. It fails if the
flow's settings no longer name a standard-cell Liberty to replace, and its log names
the file (``view_setup_cell_liberty``).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
     - sign-off
   * - 2.4 views (``make check-view-setup`` with ``G160P_OWN_VARS``)
     - +0.053 (``tick[1]`` to ``stage_y[0][26]``)
     - +0.301 (``tick[1]`` to ``stage_y[1][26]``)
     - +0.348
   * - 2.3 views (``make check-view-setup`` with ``G160R_OWN_VARS``)
     - +0.314 (``corrected[1]`` to ``product[28]``)
     - +0.367 (``u_sums_1`` read data to ``dout[35]``)
     - +0.365
   * - 1.1 views at 6.25 ns (``check-view-setup-negative``)
     - 
     - -0.565, fails as expected
     - 
   * - 1.1 netlist with 1.0's SPEF
     - 
     - 391 drivers unannotated, fails as expected
     - 
   * - 1.1 views at 7.518 ns
     - 
     - +0.703, passes
     - 

2.3's views now read sign-off's worst within 2 ps. 2.4's views read 47 ps under
sign-off's worst and 86 ps under sign-off on the same path. That remainder is the
extraction, which the views carry and which the check must not repair.

Releases 1.0 to 2.4 keep their views and stages unchanged. A 3.0 copy of the views
script (``flow/g160_compact/``) should do the following:

- Before extraction, set the cut layers back to the technology LEF's resistances
  (Cont 22, Via1 to Via4 20, TopVia1 4.0, TopVia2 2.2 ohm), since the database keeps
  the wire estimate's values that the stages set.
- Write the SPEF by the extraction that sign-off runs, on a database read from the
  routed DEF and the platform's LEFs. Such an extraction of 2.4's ``final.def`` gave
  sign-off's SPEF net for net and its slacks to 0.1 ps. The router's own extraction
  reads 8% more capacitance on the median net with the same rules, which puts the
  long logic paths about 0.09 ns under sign-off, beyond the 50 ps that 3.0 allows.

The 3.0 stages' own timing at the slow corner should read the extracted SPEF scaled
by 1.12, as the views and sign-off do, so that any sizing margin means what it says
(0.149 ns on this path). 3.0 should run a sizing stage only if its saving is worth
the margin. In 2.4 the stage saved 0.04 mW and took about 0.3 ns from every long
logic path, while sign-off's worst stayed at +0.348 ns on the RAM read paths.

Unchecked and open
------------------

- The flow's stages, synthesis and the hand-off Liberty models still use the kit's
  cell Liberty 0.1.4, and sign-off uses 0.1.3. Sign-off's own margin on the long logic
  paths is therefore about 0.25 ns thinner under the kit's current revision. We did
  not judge which revision is right.
- The check's new failure, when no standard-cell Liberty is found to replace, has no
  bad-input target. The existing targets fail and pass as before.
- The other releases that run this check (``flow/g160.mk``, ``g160_eco2.mk`` and
  ``g160_spares.mk``) were not checked again. Their figures will rise in the same way
  when they are.
- The hold and fast-corner figures were not compared.
