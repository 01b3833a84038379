nembus-aoa design review
========================

The plan was reviewed before design work by readers who had no part in writing it and
were given only the requirements and the plan. They worked concrete cases through it
(normal operation, limits and mode changes, and budgets), recomputed its figures, and
reported only faults that they could show with a failing case. Each row below is one
such case, with the fix now in nembus-aoa specification or nembus-aoa interface and the
bench or flow run that covers it. Bench runs are named as the testbench names them.

Adding ``res_first`` changed the architecture, and that change was reviewed in the same
way. The last four rows were found by a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With ``res_ready`` registered, ready rising at cycle t lets the word shown at t
       be taken at t+1, but the word only advances at t+2, so it is taken again. The
       controller receives five words for a fit of four.
     - serious
     - ``res_ready`` drives the load enable of the result registers at the north pins
       directly.
     - bench run stalls, with ready toggling every cycle and in random bursts, each
       word checked once and in order
   * - 2
     - The last adds of dwell 31 reach the bank about 24 cycles after the next scan's
       first sample. A swap at the stream's scan boundary lets the fit read a bank that
       is still being written, or sends dwell 31 to the wrong bank. Subarrays 248 to 255
       are wrong in every fit.
     - serious
     - Each holding set carries its bank, dwell index and shift. Bank actions happen
       when the last write of dwell 31 retires.
     - bench runs workload (back-to-back scans against the model, subarray by
       subarray) and boundary, with an assertion that the fit and the dwell sums never
       access one bank together
   * - 3
     - With one register stage on ``mbist_en``, the delay line is still written and
       read in the cycle before BIST_EN rises, on every entry. The macros forbid it
       and their simulation model does not flag it.
     - serious
     - ``mbist_en`` passes three stages. The first turns the functional ports off,
       the second drives BIST_EN, and BIST accesses pass only with all three high.
       Exit runs in reverse.
     - bench run mbist, with an assertion at every memory that no access falls in the
       cycles around a BIST_EN edge, entering and leaving test in mid-scan
   * - 4
     - Instance 1 held in reset for 100 cycles stops the stream, so instances 2 and 3
       lose 102 samples and any packets, their dwell count slips, and the asynchronous
       assertion can upset their west registers.
     - serious
     - The pass-through registers and the hop-count logic have no reset. A reset stops
       packet taking, the lanes and the results port only.
     - bench runs reset (reset alone in mid-traffic, ``sout_*`` checked against
       ``sin_*`` throughout, an access in the first cycle after release) and hops
   * - 5
     - Memory test entered at subarray 100 of a fit feeds test data to the last 156
       subarrays and four wrong words go north. After test the coefficients hold a test
       pattern and the accumulation adds onto old rows.
     - serious
     - Entering test aborts the fit without sending words and drops the integration.
       After test the instance is in its reset state and waits for new coefficients and
       a scan-start packet.
     - bench run mbist, entering test in mid-fit and in mid-dwell, then reloading and
       resuming against the model
   * - 6
     - A fit engine that takes one subarray a cycle needs about 9,400 cells (16 CORDIC
       stages, three multipliers) and about 1,100 flops to carry the coefficients,
       against 6,500 planned, for a unit that is busy under 2% of a scan. At the fixed
       outline that pushes utilisation toward 60% or costs lanes.
     - serious
     - The engine is folded to one subarray every four cycles, with four CORDIC stages
       used four times, one shared multiplier and the coefficients read when the phase
       is ready. A fit takes about 1,050 cycles.
     - first synthesis, with cells counted per unit
   * - 7
     - The memories' hold on data inputs is 1.0 to 1.1 ns at the slow corner. A flop
       driving a data input directly misses by about 0.8 ns, and padding sized at the
       fast corner alone still leaves about -0.2 ns.
     - minor
     - Two delay cells are budgeted per memory input and hold is repaired at both
       corners in one run. The memory clocks may arrive early within the skew limit.
     - placed timing and routed timing, hold at the slow and fast corners
   * - 8
     - The delay that the loop gains see is seven cycles (NCO, table, reference,
       products, mixer sums, phase error, loop filter), not the five from the read
       register to the NCO.
     - minor
     - Both figures are stated, and the gains are set for seven.
     - bench run latency, whose model has exactly five cycles from the read register
       to the NCO and seven round the loop, so that a cycle more or less in either
       changes the checked sums after sum-beam steps and tones
   * - 9
     - A scan time measured from the first sample to the last result word reads about
       16,690 cycles, and a scan-start packet for every scan would add a cycle, against
       16,384.
     - minor
     - Scans run back to back after one scan-start packet, and ``scan_cycles`` is the
       interval between successive header words.
     - bench run workload, printing ``FIGURE scan_cycles``
   * - 10
     - Several inputs had no rule: a word with both ``sin_pkt`` and ``sin_dwell``, a
       delay of 0 or 1 (both delay-line ports on one row), a dwell cut short below the
       minimum while its predecessor's adds are in flight, and a reset during a memory
       write.
     - minor
     - The packet wins and the dwell flag is ignored. A delay of 0 or 1 sets 2. A dwell
       under 32 samples is dropped and counted. The memory enable registers clear at a
       clock edge.
     - bench run edges
   * - 11
     - A short dwell dropped in the first scan of an integration writes nothing. Its
       rows keep the previous integration's sums and later scans add onto them.
     - serious
     - Each bank has a written flag for every dwell's group of rows, cleared when an
       integration starts. The first accepted dwell of a group writes, later ones add,
       and a group never written adds nothing to the fit.
     - bench run review
   * - 12
     - Registers that take effect at a scan start were loaded when dwell 31 retired,
       about 24 cycles into the next scan, so the stream-side units began dwell 0 on
       the old settings.
     - serious
     - Every held register write takes effect at the first sample of dwell 0, the
       first scan included. Bank actions stay at retirement, and each dwell carries its
       own shift.
     - bench runs review and boundary
   * - 13
     - A reset between the words of a fit leaves the controller with a partial group,
       and since the words do not say their place, every later group is misframed.
     - serious
     - A north output ``res_first`` is high with the header, and the controller
       restarts its count on it.
     - bench runs reset and review
   * - 14
     - A dropped dwell 31 writes nothing and never retires. Its scan never ends and no
       fit starts.
     - serious
     - Every dwell 31, dropped or not, queues an end-of-scan marker behind the pending
       writes, and the scan ends when the marker retires.
     - bench run review

The readings also recomputed the macro sizes and total area, the outline, the macro
orientations, the pin counts on every edge, the memory read paths (about 1.3 ns of
slack), the abutted stream paths with their zero minimum delays, both accumulator
widths, the hop count over four instances and a clock insertion of about 2.0 to
2.6 ns, and found them sound.

Release 1.1
-----------

Release 1.1 adds the written row-group count to the result header as an ECO on the
routed database of release 1.0 (nembus-aoa specification, section Release 1.1). The
ECO plan was reviewed in the same way before it was carried out.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The view and model scripts read the 1.0 database through the flow settings,
       and only the GDS copy followed the make variable. Views made for 1.1 would
       pair the 1.1 GDS with the 1.0 abstract, netlist, parasitics and models, whose
       ``res_data[21:16]`` have no count, and every views check would compare 1.0
       with 1.0 and pass.
     - serious
     - The view scripts take the database folder from make (``build/pd`` by default).
       The 1.0 views rebuilt after that change equal the earlier ones, and the 1.1
       hand-off netlist is proved equal to the resynthesized copy.
     - ``make equivalence-eco1``; the views, abutment and hand-off SDC checks in
       ``make checks-eco1``; run eco1
   * - E2
     - The abstract's obstructions are grown from the wires and merged, so an ECO
       wire through an empty stretch adds an obstruction and a removed 1.0 wire can
       take one away. A byte compare of the 1.0 and 1.1 LEFs fails a correct ECO.
     - moderate
     - The comparison holds the size, every pin (shape, layer, antenna figures) and
       the open keep-out, and lets obstructions differ. The chip takes the 1.1 LEF.
     - ``make check-lef-compare``, and ``check-lef-compare-negative`` with a pin
       moved by 5 nm
   * - E3
     - The plan gave the count 7.1 ns and left out clock-to-output, the scan flop's
       setup of 0.3 to 0.5 ns, the OCV derate and the ``res_ready`` load-enable
       multiplexer. About 6.0 ns is left, against 3.7 to 4.3 ns for a 32-input count.
     - minor
     - The budget is corrected, and the path is timed on the 1.0 placement before
       the ECO runs.
     - ``make eco1-path``, and the ECO's sign-off slack, in run eco1
   * - E4
     - G is at most 32, which fits in ``[21:16]``, and bit 22 is zero for every G.
       Rewiring seven cones would add and remove cells for nothing and skew the
       ECO's cell bounds.
     - minor
     - Six cones are rewired, and bit 22 keeps its 1.0 cone.
     - the cell lists of run eco1, and the frozen check's figures against the
       configuration's bounds

Release 2.0
-----------

Release 2.0 is the 160 MHz grade, a new layout of release 1.1's function in release
1.0's outline (nembus-aoa specification, section Release 2.0). Its plan was reviewed
against the block as released in 1.1 and the kit's RAM and cell Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Flow scripts shared by every release, with the period and sources from make,
       would reopen the released design: 1.0's functional constraints carry
       7.518 ns, the early RAM clock needs a stage change that 1.0 lacks, and make
       lists those files as inputs of every 1.0 stage and of the 1.1 resynthesis, so
       any edit rebuilds 1.0 and reruns the ECO on a new database.
     - serious
     - 1.0's scripts, constraints and configuration stay as they are. The grade has
       its own 6.25 ns constraints, settings and stage scripts in ``flow/g160/``,
       which run 1.0's stage scripts with the grade's settings, and its own
       clock-tree step.
     - run release-2.0: the rebuilt 1.0 and 1.1 routed DEFs, netlists, GDS and
       views are byte-identical to release 1.1's
   * - S2
     - The LEF comparison of 1.1 holds every pin's antenna figures equal. In a new
       layout the ``clk`` pin's gate area follows the tree's first cells and the
       other figures follow the rerouted port nets, so a correct 2.0 LEF fails it.
     - moderate
     - Against 1.1 the grade's LEF is compared in outline, pin names, pin order
       along each edge, shapes and layers, supply pins and the open keep-out. Its
       antenna figures are held by the LEF antenna check against its own cells.
     - ``make check-lef-compare-g160`` and its negative (a moved pin, two pins
       swapped, a missing supply pin); ``check-lef-antenna`` on the 2.0 views
   * - S3
     - The count G does not fit 6.25 ns as laid out in 1.1 (+0.79 ns on global
       routes and +1.08 ns routed at 7.518 ns, so -0.48 to -0.19 ns), and its budget
       falls from about 6.0 to about 4.7 ns.
     - moderate
     - A class of its own in the timing records. A register on G was built and
       tried, but the grade's own placement puts the flags near the result word and
       the count meets 6.25 ns without it (+1.28 ns routed), so no RTL patch was
       applied.
     - the count class in runs g160-start (-0.52 ns on 1.1's layout) and g160-first;
       sign-off's timing of the grade; the lockstep check
   * - S4
     - The locked bench compares result words in order, not by cycle, and its model
       cannot follow an integration shorter than a fit. A change that makes each fit
       a few cycles longer still passes it, and at ``SCANS`` = 1 with a 33-sample
       dwell it would drop every second integration.
     - moderate
     - An own lockstep check records every port of release 1.1's RTL in every
       cycle of each bench run at its seed and replays the stimulus on release 2.0's
       RTL and hand-off netlist, which must match four-state exact.
     - ``make check-lockstep-rtl`` (CI), ``check-lockstep-netlist`` (make signoff),
       ``check-lockstep-negative`` with the result words one cycle late
   * - S5
     - 2.0 has 1.1's function, so the 1.1 netlist proves equal to the 2.0 RTL, and
       views built from the 1.1 database would pass every listed check.
     - moderate
     - The hand-off netlist must equal the netlist written from the 2.0 routed
       database cell for cell and net for net, and the hand-off netlist with its
       slow SPEF must meet setup over every path at 6.25 ns.
     - ``make check-netlist-match`` and ``check-view-setup``, each with its
       negative (release 1.1's views fail both)
   * - S6
     - ``res_ready`` drives 37 registers (32 data bits, ``res_valid``, ``res_first``
       and three bits of the word counter), not 33.
     - minor
     - Count corrected in the specification.
     - the ``res_ready`` port class in runs g160-start and g160-first
   * - S7
     - The grade's list of own checks left out the scan-enable check, whose window
       moves with a new clock tree.
     - minor
     - The scan-enable check runs on the 2.0 views, and the integration notes give
       the new window.
     - ``check-scan-enable`` in ``make checks-g160``

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells for metal-only changes
(nembus-aoa specification, section Release 2.1). Its plan was reviewed against
release 2.0 as signed off and the kit's cell Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - Spare flip-flops outside the chains fail the grade's floorplan check, which
       counts every scan flop and requires each on a chain and ``scan_en`` at each
       scan-enable pin. With 36 spare flops on a tied scan enable, 36 flops would be
       unchained and ``scan_en`` would reach 3,994 of 4,030 pins, and a spare flop
       that a later change uses would not be scannable.
     - serious
     - The spare flip-flops are stitched into the chains with scan enable from
       ``scan_en`` and data tied low. The chains grow to 503 or 504 flops.
     - floorplan check (4,030 scan flops, none outside the chains), scan chain and
       shift checks on 2.1, spare check (flops on a chain)
   * - P2
     - Nothing would show that the handed-off views hold the spares. Views written
       from the 2.0 database pass equivalence, lockstep, the LEF comparison and setup
       at 6.25 ns, and the netlist match reads the grade's folder by default.
     - moderate
     - The spare check also reads the hand-off netlist and GDS, and the 2.1 netlist
       match compares the hand-off netlist with the netlist written from the 2.1
       routed database. Both fail on 2.0's views.
     - ``check-spares`` and ``check-netlist-match`` on the 2.1 views, with 2.0's
       views as bad inputs (``check-spares-negative``,
       ``check-netlist-match-g160s-negative``)
   * - P3
     - A fix that reaches a RAM data input could not add its hold delay in metal.
       The inputs need up to 1.08 ns of hold at the slow corner, and the group had
       only a buffer and inverters.
     - moderate
     - One delay cell (``sg13g2_dlygate4sd3_1``) in every group.
     - spare check (counts by type, 36 delay cells)
   * - P4
     - The group's figures were wrong: 15 cells were listed as 16, and 576 cells as
       580.
     - minor
     - With the delay cell a group is 16 cells and 243.15 um2, and 36 groups are
       8,753 um2, 0.59 points of the core less the keep-out: 53.58% against 2.0's
       52.99%.
     - utilisation check on 2.1, read at global placement with the spares in
   * - P5
     - The plan placed decap cells after the spares as in 2.0, but 2.0 places filler
       only, because the kit's decap cells break a Metal1 rule.
     - minor
     - Filler only, as in 2.0.
     - DRC in sign-off

Release 2.2
-----------

Release 2.2 gates the delay line's read enable with the reset in the metal layers of
release 2.1 (nembus-aoa specification, section Release 2.2). Its plan was reviewed
against release 2.1 as signed off and the kit's RAM Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Q1
     - The gate closes the fault only at RTL. The reset asserts asynchronously and
       ``B_MEN`` is sampled from 0.46 ns before the edge, while ``B_ADDR`` must hold
       to 0.85 ns after it (slow). The AND and the clear arcs of the address's
       registers change their outputs within about 0.4 ns of each other, so a reset
       about 0.6 ns before an edge with a_addr = 254 still puts both ports on row
       254. About 0.9 to 1.3 ns of the 6.25 ns cycle would stay exposed, and
       zero-delay simulation cannot show it.
     - serious
     - The enable must reach ``B_MEN`` ahead of the first change at ``B_ADDR`` by
       the enable's setup plus the address's hold, 1.31 ns slow and 0.55 ns fast.
       The reset branches to ``write_address`` and to the active ``DELAY`` copy each
       pass two spare delay cells, and the AND takes the reset ahead of them.
     - reset lead check at both corners on the 2.2 views, with 2.1's views as the
       bad input; recovery and removal of the delayed branches in the ECO timing
       check and in sign-off timing
   * - Q2
     - The equivalence step of the views strips every instance named as a spare
       (576 expected). A used spare keeps its name, so the used AND would be
       stripped too and leave ``B_MEN`` undriven.
     - serious
     - The ECO writes a record of the used spares. The strip step keeps them and
       expects 576 less their number, 571.
     - equivalence of the 2.2 views with the used spares kept
   * - Q3
     - The plan held the outside of the 1.0 layout and the cells, tree and layers of
       the 2.1 layout, which needs two start layouts, while the sign-off
       configuration takes one ``[frozen]`` table with one start.
     - moderate
     - One ``[frozen]`` table from the 2.1 routed DEF. 2.1's own sign-off holds its
       outside equal to 1.0's.
     - frozen check in the 2.2 sign-off
   * - Q4
     - Every Via1 carries a Metal1 pad. A Via1 that is added or removed with its pad
       outside the pin changes Metal1, and a comparison shape by shape reports
       Metal1 for every via change.
     - moderate
     - Layers are compared by XOR after flattening and merging. A pin that only
       changes net keeps its Via1 and is joined from Metal2, and every Via1 that the
       ECO adds or removes is printed with whether its pad lies inside the pin.
     - mask list of 2.2 against 2.1, with bad layouts that change Metal1 and
       Metal5; the ECO stage's Via1 report
   * - Q5
     - An asynchronous clear on ``ram_enable`` (a spare flop, or its own reset pin
       moved from its tie) would let ``A_MEN`` and ``A_WEN`` fall within their hold
       after the edge and cut the write of a_addr short, against the rule that a
       reset never cuts a write short.
     - minor
     - Only the read enable is gated. The write enable keeps its register, and the
       asynchronous forms are recorded as considered and not taken.
     - lockstep of the 2.2 hand-off netlist; the bench's ``reset`` and ``groups``
       runs over 128 seeds on the 2.2 RTL; specification section Release 2.2

Release 2.3
-----------

Release 2.3 lays the grade out again with 2.2's fix in the RTL and the 2.1 base's tree
and stream hold repaired (nembus-aoa specification, section Release 2.3). Its plan was
reviewed against the tree-skew record of 2.1, the 2.2 ECO stage and the reset check.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The RAM lead window and the skew target contradict each other. Skew is the
       earliest sink's RAM lead plus the latest register's distance above that RAM's
       read registers' mean (0.08 to 0.11 ns on 2.0's tree), so a lead of 0.40 ns,
       inside the old window, gives 0.48 to 0.51 ns of skew against 0.45 ns.
     - serious
     - The lead's ceiling follows from the skew target, about 0.35 ns, and the
       branch step aims at 0.325 ns. The check prints each RAM's exact ceiling. The
       floor stays 0.30 ns.
     - own clock-tree check on the 2.3 views (skew, register spread, every RAM lead
       against floor and ceiling), failing on 2.1's views
   * - R2
     - Refusing a RAM clock move cannot reach the floor in the case that caused the
       rise: before its move the delay line led its read registers by 0.235 ns.
     - moderate
     - No move is refused: every RAM's clock pins go on a branch buffer of their own
       that clocks no register, and the read registers' mean and the latest register
       are measured again after every trial.
     - the tree stage's and routing stage's branch reports; own clock-tree check on
       2.3
   * - R3
     - The window is narrower than one tree level, and the plan did not say where it
       holds. Estimated leads of 0.25 to 0.41 ns routed to 0.33 to 0.36 ns on 2.0.
     - moderate
     - The bounds hold routed, at sign-off. Each RAM's lead is set by its branch's
       tap and buffer size, chosen on estimated wires at the tree stage and again on
       global routes, aimed 20 ps below the window's middle by the offset that the
       first 2.3 layout measured.
     - first 2.3 layout record (estimated, global-route and routed leads); own
       clock-tree check
   * - R4
     - The spare pin-access count named only a free Metal2 pad, and nothing showed it
       failing on a layout with a shut-in pin.
     - minor
     - The count uses the 2.2 ECO stage's three conditions, and the routing stage
       holds a Via1 site at every open spare pin.
     - spare report on 2.3 (none without a site), failing on 2.1's routed DEF at
       ``spare_pilot_loop_2_delay`` under ``clknet_leaf_159_clk`` and on bad copies
   * - R5
     - The reset check could not both fail on 2.2's netlist and keep passing in 2.2's
       own sign-off, which ``make signoff`` still runs.
     - minor
     - The check has a 2.3 mode (``B_MEN`` falls with the reset, no clear arc reaches
       ``B_ADDR``) beside its unchanged 2.2 mode.
     - reset check in both modes in ``make signoff``: the 2.3 mode fails on 2.2's
       views (clear arcs from 16 registers) and 2.1's (no reset path to ``B_MEN``);
       on the synthesized 2.3 netlist the 16 registers that reach ``B_ADDR`` have
       their reset pins tied off

Release 2.4
-----------

Release 2.4 recovers power on the grade's base with clock gates in the RTL, a tree
built around them and a sizing stage after routing (nembus-aoa specification, section
Release 2.4). Its plan was set against the power breakdown of 2.3's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - A gated register cannot hold 2.3's value in every cycle where 2.3's register
       has no load condition and takes a new value at every edge: ``coef_din``
       follows the stream, ``acc_addr`` loads a cycle before ``active`` would open a
       gate, and the bench strobes ``bist_addr`` after memory test with the gate
       closed.
     - serious
     - A gated register has 2.3's value in every cycle in which that value is used,
       and may differ only while it goes unused before its next load. A register
       that reaches a port has 2.3's value in every cycle. Each gate's rule is in the
       specification and in an assertion beside the gate.
     - the gates' assertions in every bench run of the RTL (seed sweep, both
       simulators), failing on a copy of each unit with its gates one cycle late;
       lockstep of the 2.4 RTL and hand-off netlist with 1.1's records
   * - T2
     - A sizing stage judged by the functional SDC sees the stream inputs with an
       early input delay of 0, so it could swap their delay cells for shorter ones
       and take about 0.17 ns from the flat pair's hold.
     - moderate
     - The sizing stage keeps every cell between a stream input and its register
       (port buffers and delay cells) as it is, and repairs hold after it with the
       stream hold target in place.
     - own abutment checks, flat and on the models, on the views written after the
       sizing stage
   * - T3
     - New gated branches must fit the skew that 2.3 left (0.442 against 0.45 ns),
       and a gate (``sg13g2_slgcp_1``, about 0.3 ns at the slow corner) puts its
       registers late.
     - moderate
     - The tree stage reports every gated branch against the registers behind no
       gate and against 2.3's latest register, and feeds a gate whose registers lie
       outside the others' range from another tree net. The builder's own skew bound
       is tightened to 0.1 ns. The RAM branch step tries its two-buffer form for
       every RAM. 2.3's absolute figure of 1.233 ns is not met, since the 2.4 tree as
       a whole is later (specification, section Release 2.4).
     - tree-stage report of gated branches; own clock-tree check on 2.4 (skew,
       spread, leads)
   * - T4
     - Moving the west input registers earlier in the tree cannot meet the stream
       hold target: each bit needs about 0.16 ns more at the fast corner, and the
       spread bound leaves about 0.04 ns.
     - minor
     - The option is struck. Delay cells chosen for the target remain, and the hold
       repair takes delay cells alone.
     - own abutment checks on 2.4

Release 3.0
-----------

Release 3.0 lays out 2.4's design in an outline of at most 1,300,000 um2 (nembus-aoa
specification, section Release 3.0). Its plan was checked against the netlist's areas,
the rows and sites of the kit and the edges' pin counts.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - U1
     - The plan's example die (1,420 x 916 um) is 1,300,720 um2, over the goal.
       Rounded up to sites and rows as 1.0's outline was, it becomes 1,419.84 x
       918.54 um, 1,304,178 um2, and at that height the goal allows at most
       1,415.04 um of width.
     - serious
     - The outline is rounded down: 240 rows and 2,944 sites give 1,420.80 x
       914.76 um, 1,299,691 um2 (1.553:1). The specification derives it with its
       neighbours and its margin of 309 um2. The floorplan script stops on a die
       over the goal.
     - sign-off's die-area goal; own floorplan check with 3.0's outline
   * - U2
     - The aspect range 1.5:1 to 1.65:1 conflicts with the floorplan check's 1.4 to
       1.6, and the results gap was given as 79 um with 2.4's 80 um guard
       included. Measured from the die edge it is 84 um, and the guard was the
       script's own choice.
     - moderate
     - The range is 1.5:1 to 1.6:1. 3.0's north guard is the results pins' span
       plus the bank's halo and 10 um clear of the keep-out (52.64 um).
     - own floorplan check; the floorplan script's guards
   * - U3
     - 1.0 to 2.4 hold utilisation to 53% within one point, and at 1.30 mm2 the
       design reads about 63%, so the utilisation and floorplan checks would fail
       on their literal 53.
     - serious
     - 3.0's own target is 63% within one point. The checks read target and aspect
       range from the release's settings, 1.0 to 2.4 keep 53%, and 2.4's placed
       database fails 3.0's check.
     - own utilisation and floorplan checks on 3.0, with 2.4's placed database as
       the bad input
   * - U4
     - The routing estimate left out that the RAMs and keep-out do not shrink
       (Metal2 to Metal4 lose about 18%). The south group at 0.48 um has about 191
       planned vertical tracks for 160 nets, twice 2.4's share, and its test bus
       registers need about twice the height. Pins under a RAM would break the
       floorplan check's rule that the south RAMs touch the core edge.
     - moderate
     - The south group was probed at global route on the candidate outline before
       it was frozen (Metal2 cut, test bus padding, split group, delay line moved
       west). The delay line moved 20 um west, the rest was not kept, and the
       fallback under a RAM was not needed.
     - ``runs/g160c_outline.rst`` (global routes and maps of each trial); own
       floorplan check
   * - U5
     - The figures behind the sizing stage were misattributed: +0.314 ns is 2.3's
       views, 2.4's views were not timed before sizing, and sign-off's +0.348 ns is
       its own worst path, not the one the views report.
     - minor
     - The figures are stated as measured. The cause of the views' lower figure is
       found path by path in the flow's timing, the views' check and sign-off.
     - ``runs/g160p_view_setup.rst``; 3.0's views against sign-off in
       ``runs/g160c_first.rst`` (+0.315 ns against +0.318 ns)

Release 3.1
-----------

Release 3.1 mends the memory test bus of 3.0 (nembus-aoa specification, section
Release 3.1). Its plan was worked edge by edge: every pattern of ``mbist_en`` over ten
edges, each with no reset or with ``rst_n`` falling in either phase of any of those
cycles for zero to three edges, with a write strobe and a functional access wanted in
every cycle, on the 3.1 and the 3.0 RTL, and a four-state power-up of the whole block.
No access came next to a BIST_EN change on 3.1, and the row write of edge x-1 reached
its memory. The 3.0 RTL failed the same sweep.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 32 25

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - A reset that no edge samples, during memory test, holds the internal reset for
       edges e1 and e2 only. The stages are then 0, 0, 1, 1 after e2, so the third
       stage held the logic at e3: a row packet sampled at e2 (x-1 when ``mbist_en``
       stays high, the first packet taken when it falls) was lost, and the plan's
       "every stage is low by edge e3" was false.
     - minor
     - A register of the reset at the last edge keeps the third stage from holding
       the logic at the edge after a reset, while it still keeps the ports off for
       the cycle after BIST_EN falls. The plan states the stages as they are after
       such a reset. An assertion holds the logic free at the first edge that samples
       the reset released.
     - the assertion, which fails on the RTL without the register; ``mbist`` run's
       resets that no edge samples, in both phases
   * - V2
     - With the clock started after a power-up reset, the stages come up unknown and
       only e1 and e2 are in reset, so ``test_hold`` was unknown after e2, and a
       four-state run of the block let the fit engine's gate and ``res_valid`` go
       unknown and then high at edges 1,050 to 1,053.
     - minor
     - The same register makes ``test_hold`` known after e2, since it masks the third
       stage there. BIST_EN may still be unknown in the cycle after e1 and
       ``func_off`` after e2, with no access wanted in either cycle.
     - not covered by a project check: the own four-state check holds the reset with
       the clock running, where every stage clears. Sign-off's netlist runs start
       from random values with the clock running too.
   * - V3
     - The comment at the input clock gate named stages two to four, where the enable
       is formed from stages one to three.
     - minor
     - The comment names the first three stages, before the edge.
     - -
