Bench at four lanes
===================

The specification accepts 4 to 8 lanes, and ``nembus_aoa`` had a ``LANES`` parameter
that took any value. The share of a lane is 8 / ``LANES``, rounded down, so at 5, 6 and
7 lanes every lane served one receiver and receivers ``LANES`` to 7 were left without
one. Nothing stopped such a build, and synthesis at ``LANES`` = 6 wrote a netlist of
25,096 cells. The reference model added every sample to every receiver, which is right
only for eight lanes, and the bench had never been run with four.

Changes
-------

We made three changes:

* ``nembus_aoa`` stops at elaboration when ``LANES`` is neither 4 nor 8, with the
  message "LANES is 6, but only 4 and 8 are supported" for a count of 6. It adds no
  logic, and ``make synth`` at eight lanes wrote a netlist byte for byte equal to the
  one before.
* The reference model follows the rule of nembus-aoa specification, section Fewer
  lanes. With four lanes, receiver r takes the even samples of a dwell when r is below
  4 and the odd ones otherwise.
* The bench builds the design at four lanes when ``AOA_LANES`` is defined as 4, and
  passes the count to the model. Without the define it instantiates the design with
  its own parameters, so the sign-off command runs the bench at eight lanes as before.

The lanes already followed that section. A shared lane numbers only the sample words
that its dwell counts and starts again at 0 on every ``sin_dwell``, and a reset or
memory test clears its count, so the RTL needed nothing beyond the check.

``make check-lanes`` synthesizes the design at four lanes and elaborates the bench at
four and eight lanes in the simulator and in Verilator. ``make check-lanes-negative``
does the same at six lanes and expects the message from all three. ``make
bench-lanes4`` runs the 11 runs of the bench at four lanes in the simulator, each with
its own log in ``build/lanes/bench_4``.

Verilator reports an elaboration ``$fatal`` as a warning (USERFATAL), and with
``-Wno-fatal`` it builds and runs the design anyway. The check raises that warning to
an error with ``-Werror-USERFATAL``. The sign-off command builds the bench with ``-Wno-fatal``, so it would not
stop at a bad count, but it only ever builds the design with its default of eight.

Results
-------

From ``make bench-lanes4``::

  PASS bench_4 workload
  PASS bench_4 hops
  PASS bench_4 stalls
  PASS bench_4 boundary
  PASS bench_4 mbist
  PASS bench_4 reset
  PASS bench_4 latency
  PASS bench_4 edges
  PASS bench_4 review
  PASS bench_4 saturation
  PASS bench_4 lock
  FIGURE scan_cycles 16384

From ``make check-lanes-negative``::

  expected failure seen: LANES is 6, but only 4 and 8 are supported
  expected failure seen: LANES is 6, but only 4 and 8 are supported
  expected failure seen: LANES is 6, but only 4 and 8 are supported

``make check-lanes`` ended with ``PASS lanes: 4 and 8 elaborate``. The sign-off
command's design and bench checks, run on the changed sources at eight lanes, gave::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        14 of 14 items passed, 11 s
  figures: bench_scan_cycles=16384

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - synthesis at ``LANES`` = 6
     - netlist of 25,096 cells
     - stopped at elaboration
   * - bench runs passed at four lanes
     - 0 of 11
     - 11 of 11
   * - bench runs passed at eight lanes, simulator
     - 11 of 11
     - 11 of 11
   * - synthesized cells at eight lanes
     - 29,053
     - 29,053, same netlist
   * - ``scan_cycles`` at four lanes
     - 16,384
     - 16,384

The figures before at four lanes come from the changed bench with the model's sample
rule turned off, which is what the model did until now. Every run then failed
on the fit results, for example in the workload::

  BENCH ERROR at edge 18732: group 0: words '{'h800000, 'hb27698, 'hfd8973b1, 'hdec0eb}, expected 00b1b8f6 fd899501 00df0d2b (1 coefficient choices)

With the rule swapped (odd samples to the first receiver) the workload also failed, so
the bench tells the two orders apart. At eight lanes the logs of all 11 runs are the
same as before the change, apart from the first line, which now gives the lane count.

Synthesis at four lanes gave 24,095 cells, of which 3,502 are registers, and its
estimate meets 7.518 ns with 0.08 ns to spare. A Verilator build of the bench at four
lanes, with the sign-off command's warning options, also passed all 11 runs and gave
``scan_cycles`` 16,384.

Not run
-------

At four lanes, coverage, mutants, gate-level simulation and the equivalence check were
not run, and there is no layout. No run of the bench has a dwell with an odd number of
samples that is accepted, so the extra sample that the first receiver of a lane then
takes is not checked.
