nembus-aoa verification
=======================

The top-level testbench ``aoa_tb`` drives one ``nembus_aoa`` instance, named ``dut``,
and checks it against a reference model written from nembus-aoa interface alone. The
model is the package ``aoa_model_pkg`` in ``model/aoa_model.sv``. At every rising edge
it is given exactly the port values that the DUT samples at that edge, so its pilot
loop, dwell controller, dwell sums and fit run in step with the design's and agree with
it bit for bit. The bench never looks inside the DUT.

Checks
------

Where the interface gives an edge, the bench checks that edge. Where it leaves the
timing free, as for the fit's latency, the bench checks order and content instead.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - check
   * - ``sout_*``
     - every cycle, the word sampled one edge earlier, with the hop count decremented
       on packets, in reset and memory test too
   * - ``res_*``
     - words are grouped from ``res_first`` and each group of four is compared with
       the model's fit, in order. A word shown while ``res_ready`` is low must stay
       unchanged, ``res_first`` must be high on the header alone, and ``res_valid``
       must be low in reset, in memory test and in the release cycles
   * - ``mbist_rdata``
     - after every BIST read, from the third edge after the read until the next read

Three rules keep the comparison exact where the interface allows more than one
outcome:

* A fit starts some cycles after dwell 31 ends. The model decides between fit and
  overrun, and takes the header's counts, 64 edges after that end. A run fails if a
  count changes inside that window or the previous fit ended in it, because the design
  could then differ from the model without a fault. The lock bit is compared only when
  the lock state holds over the window.
* A coefficient row written during a fit may or may not be seen by that fit. The model
  accepts every combination of the rows changed during the fit. Rows written with
  their old value add nothing.
* The delay line reads zero until it has wrapped, and a change of ``DELAY`` may repeat
  or skip one sample. The bench holds ``sum_data`` at zero for 600 cycles after every
  reset or memory test and around every ``DELAY`` change, so both are invisible.

Runs
----

A run is chosen with ``+test=NAME``, and ``+seed=N`` changes its stimulus (default 1).
The clock period comes from ``+period_ns``. Each run stops itself with a watchdog and
ends with ``BENCH PASS`` or ``BENCH FAIL``. The numbers in the last column are the rows
of nembus-aoa design review.

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - run
     - what it covers
     - review case
   * - workload
     - Three scans back to back at ``DWELL_LEN`` 512, a sample every cycle and a pilot
       tone on the beam, with ``res_ready`` always high. It prints
       ``FIGURE scan_cycles N``, the longest interval between successive header words,
       and gives the activity for power.
     - 2, 9
   * - hops
     - Coefficient rows, register writes and scan starts at hop counts 0 to 3 and
       broadcast. Only hop 0 and broadcast packets may act, which the results show.
       Unknown packet types are forwarded and ignored.
     - 4
   * - stalls
     - ``res_ready`` toggling every cycle, then in random bursts, then held low across
       the end of the next integration so that it overruns.
     - 1
   * - boundary
     - ``SCANS`` 2 with 32-sample dwells back to back, distinct coefficient rows so that
       a wrong row shows, gaps inside dwells, and ``DWELL_LEN`` writes of 5 and 1023.
     - 2, 12
   * - mbist
     - Test entered in mid-dwell and in mid-fit. Strobes in the first two cycles and in
       the first cycle after ``mbist_en`` falls are ignored. Writes and reads of every
       memory and port, a write and read of one row in one cycle, and reads of the
       unused selects. On leaving, a packet on the first release edge is lost and a scan
       start on the second is taken, with a sample right after it.
     - 3, 5
   * - reset
     - ``rst_n`` in mid-traffic with the stream checked throughout. A register write,
       two coefficient rows and a scan start on the release edges e1 (lost) and e2
       (taken), and a sample on e3. Coefficient rows survive the reset.
     - 4, 13
   * - latency
     - Phase and amplitude steps and held values on the beam with the loop gains set,
       and 48-sample dwells. A change in the loop latency or in the pairing of samples
       with the reference changes the sums.
     - 8
   * - edges
     - A packet with the dwell flag set, ``DELAY`` writes of 0, 50 and 1, ``SCANS`` 0,
       dwells cut at 20 and 31 samples (dropped) and at 32 (kept), packets and a scan
       start in mid-dwell, and coefficient rows written during a fit.
     - 10
   * - review
     - Registers written before the scan start and in the gap before dwell 0, dwells
       dropped in a two-scan integration over a bank that holds old sums, dwell 31
       dropped, and a reset between the words of a group.
     - 11, 12, 13, 14
   * - saturation
     - ``SUM_SHIFT`` 0 and full-scale samples over three scans, so that rows saturate at
       24 bits. Then -128 on every receiver and on the beam, coefficient rows of
       -32768, KP 7 and a ``DELAY`` write of 255.
     -
   * - lock
     - A constant beam on the real axis keeps the loop still, so the lock level settles
       to a known value, and ``LOCK_LEVEL`` is set at that value and one above it.
       The run fails unless the header's lock bit has been compared both low and high.
       Coefficients are odd multiples of 128, so fit results often fall exactly half
       way and test the rounding.
     -

Release 1.1
-----------

The bench and model of release 1.1 are the patch ``eco/eco1/2_bench.patch``, applied
with the RTL patch to the copy of the sources that the ECO's sign-off configuration
reads. The model computes G when an integration finishes, and every header of every
run is compared with it, so every run above checks G. A twelfth run covers the
directed cases, each against the model and against the value listed.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - case in run ``groups``
     - G
   * - every group written
     - 32
   * - dwells 0, 13 and 31 cut below 32 samples
     - 29
   * - ``SCANS`` 2, groups 5 and 30 dropped in the first scan only, 9 in both, 22 in
       the second only
     - 31
   * - every dwell dropped: four words still sent, P, E and N zero
     - 0
   * - a whole integration right after that
     - 32
   * - the first fit after a reset in mid-dwell, with groups 0 to 3 written in both
       banks before it and dropped in this integration
     - 28
   * - the first fit after memory test entered in mid-fit and mid-dwell, with groups 0
       to 7 of the next integration already written
     - 26
   * - a fit waiting on ``res_ready`` through two overruns, one before its header is
       loaded (that integration has G = 6) and one while the header waits (G = 32)
     - 25
   * - the next integration, in the reused bank, whose header counts two overruns
     - 27

Dropped dwells of 31 samples and kept dwells of exactly 32 sit side by side. The
workload run still prints ``scan_cycles`` 16,384. Faults planted in a scratch copy of
the patched RTL (G off by one, bit 22 set, G from the accumulating flags, group 31 not
counted, G cut to five bits, an overrun copying its flags into the waiting fit, and
flags kept through memory test, reset or between integrations) each failed the
``groups`` run, and most failed every run. The mutant draw on the patched copy caught
27 of 30, with one proved equivalent, and 18 of 20 in control logic. Its survivors
are 14, 16, 26, 93 and 96 of that draw, which are the changes of mutants 13, 15, 25,
93 and 96 below at the same lines, and a mutant in the new count was caught.

Seeds 5 and 6 of the ``groups`` run, as sign-off's simulator draws them, fail on the
delay line's assertion that its two ports never address one row in a cycle, a check
of release 1.0 that the ECO does not touch. The project's simulator draws other
numbers from a seed and fails at seeds 28 and 74 instead. When ``rst_n`` asserts, the write address and ``DELAY`` reset at once, so the
read address becomes 254, while the write port's registered address and enable
change only at the next edge. If that registered address is 254, both ports address
row 254 for one cycle. The read is ignored until the line wraps, so no result
changes, but the assertion stops the run. About one reset in 256 in mid-traffic can
meet it. Only the ``groups`` run moves its mid-traffic reset with the seed. The
``reset``, ``review`` and ``saturation`` runs assert theirs at the same write
addresses whatever the seed (224, 9 and 10, then 242, then 234), so none of their
seeds meets the fault (run ``g160e2-first``, seeds 1 to 128 in both simulators). The
sign-off runs use seed 1, which passes. Release 2.2 removes the fault (section
Release 2.2 below).

Release 2.0
-----------

Release 2.0 has release 1.1's RTL and is verified with release 1.1's bench and model,
which are locked for the grade. The grade's sign-off configuration runs them on the
grade's copy of the sources, and every run passes there with ``scan_cycles`` 16,384.
The bench compares result words in order, not by cycle, so it would pass a grade that
sent the same words later. The lockstep check holds the cycles.

For each of the bench's twelve runs at its seed, the lockstep check first runs the
bench on release 1.1's RTL with a recorder bound into the DUT, which writes every
input and output port in every cycle, sampled just before each rising edge and kept
four-state. A replay testbench then drives the recorded inputs into release 2.0's RTL
(in CI) or its hand-off netlist (in ``make signoff``), one cycle at a time, and
compares every output port in every cycle, four-state exact, from the first cycle on.
A record counts only if the bench passed. On the netlist ``scan_out`` is left out, since
the chains are stitched in the layout while the RTL ties it low. All twelve runs match
on the RTL and on the hand-off netlist, and a copy of the grade's sources with the
result words one cycle late fails at the first cycle where the result register moves
(``check-lockstep-negative``). The check has these limits:

- The simulator's random stream differs from the one that sign-off's bench runs use,
  so the records hold the same runs and seeds but not the same bits as sign-off's
  runs.
- One sample per cycle, with zero-delay netlists, so glitches are not seen.
- ``scan_en`` and ``test_mode`` are low in every run, so the test modes are not
  compared.
- Netlists start from X only. Sign-off's netlist runs also start from random and
  all-ones states, which this check does not repeat.

The mutant draw on the grade's copy gives the survivors of release 1.1 (14, 16, 26,
93 and 96), since the RTL is the same. Their reasons are those of mutants 13, 15, 25,
93 and 96 below.

Release 2.1
-----------

Release 2.1 has release 2.0's netlist, and its sign-off configuration runs release
1.1's bench, model and mutant draw on the grade's copy of the sources, as for 2.0.
What is new is in the layout, so it is held by the checks of the layout and views:

- The lockstep check replays the twelve recorded runs of release 1.1's RTL on the
  2.1 hand-off netlist, every output port but ``scan_out`` in every cycle.
- The equivalence proof compares the 2.1 hand-off netlist with the grade's RTL. The
  spares have no partner in the RTL, so they are taken out of a copy of the netlist
  first (all 576 must be there, and each spare flop's chain is bridged), and the
  proof covers the rest. The spare check holds the spares themselves.
- The spare check reads the routed DEF, the hand-off netlist and the GDS against the
  plan that the spare step wrote. It fails on a layout with a spare removed, on one
  with a spare input left open and on release 2.0's views.
- The scan chain and shift checks run on the 2.1 netlist, whose chains hold the spare
  flops, and the floorplan check counts every scan flop on a chain.
- The netlist match compares the hand-off netlist with the netlist written from the
  2.1 routed database, and fails on 2.0's views.

The spare flops start unknown, like every flop without reset, and take their tied
data input at the first clock edge. No run drives a spare, so a later change that uses
one needs its own tests.

Release 2.2
-----------

Release 2.2 changes one function of the RTL, the delay line's read enable at reset,
and runs release 1.1's bench and model unchanged on its own copy of the sources. Its
sign-off configuration adds ``groups`` at seeds 5 and 6 as an extra bench run, since
those are the runs that failed on 2.1 in sign-off's simulator. The fault and its fix
are shown directly:

- ``make eco2-seeds`` runs ``groups``, ``reset``, ``review`` and ``saturation`` at
  seeds 1 to 128 on the 2.1 and 2.2 RTL, in sign-off's simulator and in the
  project's. On 2.1 it must see the same-row assertion at ``groups`` seeds 5 and 6
  (sign-off's simulator) and some same-row failure in each simulator, and on 2.2
  every one of its 1,024 runs must pass. On 2.1 ``groups`` fails at seeds 5 and 6
  and at 28 and 74 in the project's simulator, each on the same-row assertion and
  nothing else, and no other run fails.
- The RTL assertion is not in a netlist, so an own monitor bound to the two-port
  RAM's model in netlist simulation fails when both ports are enabled on one row at
  an edge with memory test off. It fires on the 2.1 routed netlist at ``groups``
  seeds 28 and 74 and passes on the 2.2 routed netlist, where it counts the edges
  with both ports enabled to show that it is bound.
- Simulation has no delays, so the race between the enable and the address at the
  reset's assertion is held by the reset lead check instead (specification, section
  Release 2.2): the timer follows the flops' clear arcs from the reset's common point
  to ``B_MEN`` and every ``B_ADDR`` bit at both corners, and 2.1's views fail it.
- The lockstep check replays release 1.1's twelve recorded runs on the 2.2 hand-off
  netlist, so the function at the ports is 1.1's in every cycle of those runs.
- The equivalence proof keeps the used spares and strips the 571 others.

The mutant draw on the 2.2 copy is sign-off's, over the changed RTL.

Release 2.3
-----------

Release 2.3 carries 2.2's read enable in the RTL and makes the read address change
only after an edge (specification, section Release 2.3). It runs release 1.1's bench
and model unchanged on its own copy of the sources, with ``groups`` at seeds 5 and 6
as an extra bench run in its sign-off configuration, as 2.2 has. Its own checks, all
in ``make signoff-2.3`` and seen to fail on their bad inputs, are these (figures from
run ``g160r-first`` on the layout of commit 094ef9a):

.. list-table::
   :header-rows: 1

   * - check
     - on 2.3
     - bad input that must fail
   * - seed sweep (``g160r-seeds``): ``groups``, ``reset``, ``review``, ``saturation`` at
       seeds 1 to 128, both simulators
     - 1,024 of 1,024 runs pass
     - 2.1's copy: ``groups`` 5 and 6 (sign-off's simulator), 28 and 74 (the
       project's), same-row assertion
   * - two-port monitor on the hand-off netlist, ``groups`` seeds 28 and 74
     - 24,265 and 24,322 edges with both ports enabled, none on one row
     - 2.1's routed netlist, both seeds
   * - lockstep against 1.1's records, RTL and hand-off netlist
     - 12 of 12 runs equal in every cycle
     - result words one cycle late
   * - reset check, 2.3 mode: ``B_MEN`` falls with the reset, no clear arc reaches
       ``B_ADDR``, hold into ``B_ADDR``
     - ``B_MEN`` 1.283 ns slow and 0.478 ns fast after the common point, 0 of the 16
       registers behind ``B_ADDR`` with a clear, worst hold 0.608 / 0.227 ns
     - 2.2's views (clear arcs reach ``B_ADDR``), 2.1's (no reset path to ``B_MEN``)
   * - clock tree with 2.3's bounds at the slow corner
     - skew 0.442 ns, register spread 0.130 ns, RAM leads 0.349 to 0.370 ns against
       ceilings of 0.378 to 0.395 ns, insertion 1.220 ns
     - 2.1's views (skew 0.532 ns, spread 0.213 ns)
   * - two abutted instances, stream hold at the fast corner against 0.36 ns
     - 0.458 ns flat, 0.465 ns on the models
     - 2.1's views (0.321 ns flat, 0.326 ns on the models)
   * - spare pins without a Via1 site
     - 0 of 1,476
     - 2.1's routed DEF (30, ``spare_pilot_loop_2_delay`` among them) and bad copies
   * - spare check on DEF, netlist and GDS
     - 576 spares in 36 groups as planned
     - bad copies of the 2.3 layout, and 2.0's layout without spares
   * - equivalence of the hand-off netlist less its 576 spares with the 2.3 RTL
     - exit 0
     - -
   * - hand-off netlist against the routed database
     - 93,237 instances and 122,926 pin connections equal
     - 2.2's hand-off netlist

The reset check's 2.3 mode proves the fix structurally. Every register in the fan-in
of each ``B_ADDR`` bit must have its clear tied off, no gate between those registers
and the pin may hang from the reset tree, and the timer, which follows the flops'
clear arcs, must find no path from ``rst_n`` to any bit. With the common point held at
0, ``B_MEN`` must come out 0. Its 2.2 mode, which measures the lead and which 2.2's
sign-off runs, is unchanged. The simulators still cannot show a race at the reset's
assertion, so none is claimed from simulation.

The RTL change moves the Verilator build of the bench to one warning, that
``active_stored`` has two driving processes. The mutant draw on the 2.3 copy (run
``g160r-first``) leaves 6, 14, 17, 27, 92 and 95 of that draw, which are the changes
of mutants 6, 13, 15, 25, 93 and 96 below at the same lines of the RTL, so their
reasons hold for 2.3.

Release 2.4
-----------

Release 2.4 adds 13 clock gates to 2.3's RTL and gives the active ``DELAY`` field a
register of its own (specification, section Release 2.4). It runs release 1.1's bench
and model unchanged on its own copy of the sources, with 2.3's extra bench runs. Every
gate carries an assertion of its rule, so each bench run of the RTL checks that no used
value is lost. Its own checks, all in ``make signoff-2.4`` and seen to fail on their bad
inputs, are 2.3's on the 2.4 layout and these (figures from run ``g160p-first``):

.. list-table::
   :header-rows: 1

   * - check
     - on 2.4
     - bad input that must fail
   * - lint of the RTL in both simulators (``lint-g160p``)
     - no warning
     - 2.3's copy (two processes drive ``active_stored``)
   * - seed sweep with the gates' assertions (``g160p-seeds``), four runs at seeds 1 to
       128, both simulators
     - 1,024 of 1,024 runs pass
     - -
   * - the gates' assertions (``check-gate-assertions-g160p-negative``)
     - -
     - a copy for each unit with its gates one cycle late: each fails its own gate's
       assertion first, in both simulators
   * - lockstep against 1.1's records, RTL and hand-off netlist
     - 12 of 12 runs equal in every cycle
     - result words one cycle late
   * - two-port monitor on the hand-off netlist, ``groups`` seeds 28 and 74
     - 24,265 and 24,322 edges with both ports enabled, none on one row
     - 2.1's routed netlist
   * - reset check, 2.3 mode
     - ``B_MEN`` 3.189 ns slow and 1.252 ns fast after the common point, 0 of the 16
       registers behind ``B_ADDR`` with a clear, worst hold 0.402 / 0.120 ns
     - 2.2's and 2.1's views
   * - clock tree with 2.3's bounds at the slow corner
     - skew 0.400 ns, register spread 0.110 ns, RAM leads 0.314 to 0.335 ns against
       ceilings of 0.375 to 0.392 ns, insertion 1.309 ns
     - 2.1's views
   * - two abutted instances, stream hold at the fast corner against 0.36 ns, on the
       views written after the sizing stage
     - 0.475 ns flat, 0.480 ns on the models
     - 2.1's views
   * - spare check on DEF, netlist and GDS, spare pins without a Via1 site
     - 576 spares in 36 groups as planned, 0 of 1,476 without a site
     - bad copies of the 2.4 layout (a spare flop's clock or scan enable behind an odd
       number of inverters among them), 2.0's layout without spares
   * - hand-off netlist against the routed database
     - 92,645 instances and 121,579 pin connections equal
     - 2.3's hand-off netlist
   * - power breakdown of a sign-off run (``make power-breakdowns``, after the sign-off
       runs of ``make signoff``, which it reads)
     - 46.67 mW summed over 34,703 instances
     - 2.3's run against 2.2's netlist, and a power table short of rows
   * - own power estimate (``make power-estimate``)
     - within 3.4% of sign-off at the tree stage and 1.7% routed
     - another design's activity, and an empty activity file

The gates' assertions run only on the RTL. On the netlists the gates are covered by
the lockstep, the equivalence proof with the spares stripped and sign-off's own
equivalence. The mutant draw on the 2.4 copy (run ``g160p-first``) leaves 6, 14, 17,
93 and 96. Mutants 6, 14 and 17 are 2.3's survivors of those numbers, and 93 and 96
are the same changes as 2.3's 92 and 95 at the lines that the patches moved. 2.3's
survivor 27 (``tick[1]`` held at 0 in the sums read's phase) is caught on 2.4. The draw's report
does not name the run that caught it; the memory gate's assertion on the read address
is the likely one. Mutant 6 holds the
configuration unit's gate enable at 1: a gate that opens more often loses no load, so
only power shows it, which the bench does not measure.

Release 3.1
-----------

Release 3.1 changes the memory test bus (specification, section Release 3.1) and
patches the bench and model for it on its own copy (``grade/g160_test_bus/``). The
model passes a strobe when ``mbist_en`` is sampled high at the edge and at the three
before it, none of them in reset. The ``mbist`` run keeps its old sequences, whose
read at edge x+2 must now show nothing, and adds two:

* Row packets at edges x-2, x-1 and x, with the instance idle and in mid-fit, and a
  write strobe at x+2. Reads from x+3 on must show the packets of x-2 and x-1 and the
  old value of the row of x.
* A write at edge x+3 to a row of each select, with ``rst_n`` falling in the low phase
  before the next edge or in the high phase just after it, held for one to three edges
  or released before any edge samples it, and for two and three edges a write strobe
  of another value on the first edge in reset. The row is read back in a new test.

The bench checks the rows by its own reads as well as through the model, since the
model cannot follow the sums banks and the delay line across memory tests. The model
does not see a reset that no edge samples, so those resets come with an idle stream
until the next test, which clears the logic in both. The module's assertions hold the
memories' rule at every BIST_EN change through resets too, no strobe after an edge
that samples the reset, and the logic running from the first edge that samples the
reset released. That last one fails on the first 3.1 sources, which lacked the
register that review row V1 added, in the resets that no edge samples. Its own checks,
all in ``make signoff-3.1`` and seen to fail on their bad inputs, are 3.0's on the 3.1
layout and these (figures from run ``g160t-first``):

.. list-table::
   :header-rows: 1

   * - check
     - on 3.1
     - bad input that must fail
   * - the two added sequences alone (``check-test-bus-runs``,
       ``check-test-bus-runs-negative``), both simulators
     - pass
     - 2.4's RTL under the 3.1 bench and model: the rows of the packets at x-1 lost,
       and the writes before a reset lost
   * - lockstep against 1.1's records, RTL and hand-off netlist
     - 11 of 12 runs equal in every cycle, the ``mbist`` run differing first on
       ``mbist_rdata`` as it must
     - result words one cycle late
   * - seed sweep (``g160t-seeds``), four runs at seeds 1 to 128, both simulators
     - 1,024 of 1,024 runs pass
     - -
   * - the gates' assertions (``check-gate-assertions-g160t-negative``)
     - -
     - a copy for each unit with its gates one cycle late, the test bus's made for
       3.1's input gate: each fails its own gate's assertion first, in both simulators
   * - clock tree with 2.3's bounds at the slow corner
     - skew 0.437 ns, register spread 0.104 ns, RAM leads 0.318 to 0.369 ns against
       ceilings of 0.378 to 0.405 ns, insertion 1.306 ns
     - 2.1's views
   * - two abutted 3.1 instances, stream hold at the fast corner against 0.36 ns
     - 0.564 ns flat, 0.567 ns on the models
     - 2.1's views
   * - LEF against 3.0's
     - outline, 477 pins and their order equal, antenna figures left to the LEF
       antenna check
     - bad copies of 3.0's abstract (a stream pin moved, two west pins swapped, a
       supply missing); a copy with every antenna figure changed must pass, and fail
       the comparison that holds antenna figures
   * - reset check, 2.3 mode
     - ``B_MEN`` 1.428 ns slow and 0.505 ns fast after the common point, 0 of the 16
       registers behind ``B_ADDR`` with a clear, worst hold 0.353 / 0.101 ns
     - 2.2's and 2.1's views
   * - hand-off netlist against the routed database
     - 76,770 instances and 121,991 pin connections equal
     - 3.0's hand-off netlist

The mutant draw on the 3.1 copy (sign-off run of ``g160t-first``) leaves 6, 14 and 17
of the whole draw and 90, 93 and 95 of the control draw. 6, 14, 17 and 93 are the
changes listed below, and 95 is the change of 96 at the line where the patches moved
it. Mutant 90 holds the fit engine's memory gate enable at 1, which, like 6, opens a
gate more often and loses no load, so only power shows it.

Not covered
-----------

The bench cannot reach inside the DUT, so the review's internal figures (five cycles
from the read register to the NCO, seven round the loop, no fit read and dwell-sum
access on one bank, no memory access next to a BIST_EN edge) are covered here only by
their effect on the ports. Holding them directly needs assertions in the RTL. Scan
shift and capture are checked by the sign-off scripts, not by this bench. The model
cannot follow an integration shorter than a fit (for example ``SCANS`` = 1 at a
``DWELL_LEN`` of 32), where every second integration overruns without a stall. It
stops with a message that the fit ended too close to the next integration, so no run
covers that case. The sign-off command runs the bench with the planned eight lanes, since that build
does not override parameters. Built with ``AOA_LANES`` set to 4, the bench runs every
run at four lanes, and ``make bench-lanes4`` passed all 11 with ``scan_cycles`` 16,384
(run lanes_4). Coverage, mutants and netlist runs were not made at four lanes, and no
accepted dwell in any run has an odd number of samples, which at four lanes gives the
first receiver of a lane one sample more.

The mutants below survive the sign-off draw. None of them changes anything that
nembus-aoa interface specifies at the ports, so no run can catch them. The numbers are
those of the default draw. The draw first asks a prover whether a mutant is equivalent
and replaces the ones it proves, so which mutants are drawn and which survive varies
from run to run with the prover's time limit and the machine's load. The table lists
every survivor seen in a whole run. Mutant 6 survived in the run recorded as
``glitch_guard`` (26 of 30 caught) and was proved and replaced in ``signoff-3`` (27 of
30). Mutant 96 survived in a whole ``make signoff`` of commit 22ea629 on a loaded
machine, in which mutant 98 was proved equivalent and replaced, so the control draw
caught 18 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why no port shows it
   * - 6
     - The configuration registers' clock gate is open at every edge.
     - Without a write the staged copy loads its own value. The active copy loads only
       at a dwell 0 start or while no scan runs, and while no scan runs both copies
       hold the same values, because both clear together and every write reaches both.
       The sign-off's prover proved it equivalent before these registers were stored
       XOR their reset values, and now runs out of its time limit.
   * - 13
     - The reference register loads 0x20 instead of zero while memory test holds the
       logic.
     - The reference feeds only the mixer and the lanes. After test the delay line's
       read register is zero until it wraps, and the mixer multiplies zero. With edge y
       the first edge that samples ``mbist_en`` low, a scan start is taken at y+2 at the
       earliest. The first sample that can reach a lane is then sampled at y+3, and by
       that edge the reference register holds zero again.
   * - 15
     - The value of the header's lock bit is inverted on its way to its register, so
       the bit is inverted at the fit's start and toggles at every later edge of the fit
       engine's gated clock.
     - A fit always takes 1,047 gated edges after its start, because a wait for a
       coefficient write closes the gate instead of adding an edge. The count is odd, and
       the bit is back at the value taken at the start before the header is loaded. The
       lock run compares that value both low and high. The only difference is on
       ``res_data`` while ``res_valid`` is low, which the interface leaves free.
   * - 25
     - The fit reads each sums row twice, in the first and third cycle of its four.
     - The second read returns the same row of the same bank, which no add writes
       during a fit.
   * - 93
     - The read enable of sums bank 1 is high with every access of the dwell-sum adds,
       and each write to that bank also reads.
     - The RAM then returns the row it has just written. That value sits in the read
       register between the use of one row's read and the arrival of the next, so no
       add and no fit uses it.
   * - 96
     - The fit engine's CORDIC start registers (``start_x`` and the rest) load at every
       edge of the gated clock, not only in the fourth cycle of each subarray.
     - They are read only in the first cycle of the next four, and both versions load
       them at the edge before it, so the extra loads are overwritten before any use. A
       wait for a coefficient write closes the gate and adds no edge. At a fit's start
       the first cycle is not live, because ``start_live`` clears, so the value read
       there adds nothing either.
