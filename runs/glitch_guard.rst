Equivalence with the glitch guard on
====================================

The equivalence check had run with its guard against pulses on clocks and resets
turned off. With the guard on, the synthesized netlist of the frozen RTL got no
answer (exit 2, a control hazard on ``u_fit_engine.sequence_number[0]``). Two things
caused it. First, 25 register bits reset asynchronously to 1: six fields of each
configuration copy in ``aoa_config``, the dwell index in ``aoa_dwell_sums`` and the
sequence number in ``aoa_fit_engine``. Synthesis maps them to flops that hold the
complement behind a clear, which the guard cannot pair with the RTL. Second, the bypass
multiplexer of ``aoa_reset_sync`` was built of gates in front of every clear.

Fix
---

We changed four RTL files and nothing at the ports:

* ``aoa_reset_sync`` instantiates ``sg13g2_mux2_1`` for the bypass;
* ``aoa_config`` stores both copies XOR ``RESET_SETTINGS`` and clears them to 0;
* ``aoa_dwell_sums`` counts the next dwell from 0, and the dwell index is that count
  less one (31 after reset, as before);
* ``aoa_fit_engine`` counts the next fit from 0, and the header's sequence number is
  that count less one.

The faulty synchroniser of the four-state check's negative case takes the same cell.
The equivalence job no longer turns the guard off. The synthesis, layout and function
check steps ran again on the new RTL with the frozen outline and scripts.

Results
-------

The equivalence check, on the synthesized, placed and routed netlists, ends with exit
0 (Tools, section Equivalence). From the sign-off command's function run::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        14 of 14 items passed, 29 s
  PASS  coverage     3 of 3 items passed, 29 s
  PASS  mutants      2 of 2 items passed, 163 s
  figures: bench_scan_cycles=16384

and from its run on the routed block::

  PASS  structure    6 of 6 items passed, 18 s
  PASS  crossings    6 of 6 items passed, 42 s
  PASS  equiv        6 of 6 items passed, 73 s
  PASS  electrical   28 of 28 items passed, 182 s
  PASS  slack        57 of 57 items passed, 182 s
  PASS  gatesim      22 of 22 items passed, 190 s
  PASS  clocks       15 of 15 items passed, 331 s
  PASS  rtl          7 of 7 items passed, 398 s
  figures: period_ns=7.518 setup_slack_ns=1.3046 hold_slack_ns=0.067181

.. list-table::
   :header-rows: 1

   * - figure
     - before (``signoff-2``)
     - after
   * - equivalence with the guard on, synthesized netlist
     - no answer (exit 2)
     - equivalent (exit 0)
   * - synthesized cells, registers
     - 29,361, 3,994
     - 29,053, 3,994
   * - setup slack, func, slow corner
     - +1.359 ns
     - +1.305 ns
   * - hold slack, slow corner and fast corner
     - +0.248 ns, +0.050 ns
     - +0.219 ns, +0.067 ns
   * - clock skew (sign-off)
     - 0.144 ns
     - 0.079 ns
   * - cell and RAM area
     - 834,208 um2
     - 833,633 um2
   * - utilisation at global placement
     - 52.88%
     - 52.76%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 19 of 20
   * - line and branch coverage
     - 99.909%, 99.093%
     - 99.909%, 99.221%
   * - ``scan_cycles``
     - 16,384
     - 16,384

The cell count before is that of a synthesis of the frozen RTL with the same tools in
the same session. The mutant draw is the same, and its survivors are 6, 13, 15, 25 and
93. Mutant 6 (the configuration clock gate stuck open) was proved equivalent before,
and its proof now runs out of its time limit. Mutant 96 was set aside by rule in this
draw. nembus-aoa verification, section Not covered, explains each survivor.

The own checks for unknown outputs after reset (RTL and routed netlist), scan shift
on the routed netlist, floorplan, utilisation and stream pins passed, and so did their
negative cases for the first two. The sign-off command's early check passed on the
placed layout.

Not run
-------

The whole sign-off was not run, so DRC, LVS, antennas, the power grid, IR drop and
power have not been judged on this layout. The hand-off views and the checks of the
models and of two abutted instances were not rebuilt. The own clock-tree check ran on
the clock tree database only (insertion 1.458 ns, skew 0.328 ns at the slow corner),
not on the routed block with its parasitics.
