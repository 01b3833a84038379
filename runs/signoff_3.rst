Whole sign-off after the reset change (signoff-3)
=================================================

``make signoff`` ran at commit 99b8a45, after every asynchronously reset register was
made to clear to 0 and the reset bypass became a kit multiplexer (run
``glitch_guard``). It rebuilt synthesis and the whole layout from the frozen
floorplan, ran the own checks on the routed block and its views, and then the whole
sign-off.

Own checks::

  check_floorplan: 0 failed
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS scan_shift: 8 chains, 596 shift cycles
  PASS clock_tree: insertion 1.187 ns, skew 0.300 ns at slow
  PASS clock_tree: insertion 0.503 ns, skew 0.133 ns at fast
  PASS utilisation: 52.76% within 53.0% +/- 1.5
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS views: every port of the models within 50 ps of the routed block, worst 2.2 ps
  PASS abutment: 131 stream paths at the slow corner, setup slack 5.913 ns, hold slack 1.163 ns
  PASS abutment: 131 stream paths at the fast corner, setup slack 6.752 ns, hold slack 0.449 ns

Sign-off::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  bench        14 of 14 items passed, 18 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  placement    3 of 3 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 52 s
  PASS  crossings    6 of 6 items passed, 67 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  grid         7 of 7 items passed, 112 s
  PASS  parasitics   3 of 3 items passed, 148 s
  PASS  electrical   28 of 28 items passed, 149 s
  PASS  corners      15 of 15 items passed, 149 s
  PASS  slack        57 of 57 items passed, 149 s
  PASS  coverage     3 of 3 items passed, 149 s
  PASS  macros       15 of 15 items passed, 271 s
  PASS  clocks       15 of 15 items passed, 275 s
  PASS  constrained  26 of 26 items passed, 275 s
  PASS  exceptions   3 of 3 items passed, 275 s
  PASS  sdc          29 of 29 items passed, 281 s
  PASS  gatesim      22 of 22 items passed, 285 s
  PASS  routing      6 of 6 items passed, 287 s
  PASS  power        3 of 3 items passed, 306 s
  PASS  ir           2 of 2 items passed, 432 s
  PASS  lvs          12 of 12 items passed, 492 s
  PASS  mutants      2 of 2 items passed, 528 s
  PASS  rtl          7 of 7 items passed, 554 s
  PASS  drc          3 of 3 items passed, 1345 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       1 of 1 items passed, 16 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS nembus_aoa: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table:: Before and after the reset change
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - synthesized cells
     - 29,357
     - 29,049
   * - setup slack, func, slow
     - +1.359 ns
     - +1.305 ns
   * - hold slack, slow / fast
     - +0.248 / +0.050 ns
     - +0.219 / +0.067 ns
   * - clock insertion, slow (own check)
     - 1.363 ns
     - 1.187 ns
   * - clock skew, slow / fast (own check)
     - 0.361 / 0.150 ns
     - 0.300 / 0.133 ns
   * - power, IR drop
     - 44.4 mW, 0.11%
     - 44.4 mW, 0.14%
   * - utilisation at global placement
     - 52.88%
     - 52.76%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20

Mutant 6, which survived in the ``glitch_guard`` run, was proved and replaced here, so
the survivors are 13, 15, 25 and 93. The record check compares with the figures that
signoff-1 wrote, and all lie within 2%.
