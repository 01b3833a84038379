Whole sign-off with the own checks (signoff-2)
==============================================

``make signoff`` ran at commit 3246bed on the routed block of the frozen RTL (the same
layout as signoff-1). It first ran the project's own checks on the routed block and its
views, then the whole sign-off from the project's root.

Own checks::

  check_floorplan: 0 failed
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS scan_shift: 8 chains, 596 shift cycles
  PASS clock_tree: insertion 1.363 ns, skew 0.361 ns at slow
  PASS clock_tree: insertion 0.564 ns, skew 0.150 ns at fast
  PASS utilisation: 52.88% within 53.0% +/- 1.5
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS views: every port of the models within 50 ps of the routed block, worst 2.4 ps
  PASS abutment: 131 stream paths at the slow corner, setup slack 5.781 ns, hold slack 1.294 ns
  PASS abutment: 131 stream paths at the fast corner, setup slack 6.714 ns, hold slack 0.493 ns

Sign-off::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  bench        14 of 14 items passed, 15 s
  PASS  structure    6 of 6 items passed, 18 s
  PASS  placement    3 of 3 items passed, 23 s
  PASS  grid         7 of 7 items passed, 37 s
  PASS  antenna      1 of 1 items passed, 43 s
  PASS  crossings    6 of 6 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 88 s
  PASS  parasitics   3 of 3 items passed, 132 s
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  electrical   28 of 28 items passed, 135 s
  PASS  corners      15 of 15 items passed, 135 s
  PASS  slack        57 of 57 items passed, 136 s
  PASS  clocks       15 of 15 items passed, 265 s
  PASS  constrained  26 of 26 items passed, 265 s
  PASS  exceptions   3 of 3 items passed, 268 s
  PASS  sdc          29 of 29 items passed, 272 s
  PASS  macros       15 of 15 items passed, 276 s
  PASS  routing      6 of 6 items passed, 286 s
  PASS  power        3 of 3 items passed, 287 s
  PASS  gatesim      22 of 22 items passed, 289 s
  PASS  ir           2 of 2 items passed, 402 s
  PASS  rtl          7 of 7 items passed, 451 s
  PASS  lvs          12 of 12 items passed, 469 s
  PASS  mutants      2 of 2 items passed, 484 s
  PASS  drc          3 of 3 items passed, 1291 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       1 of 1 items passed, 15 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS nembus_aoa: 31 passed; not applicable: frozen, rebuilt, levels

The planted fault now fails the bench as intended, and the record check finds the main
figures within 2% of those that signoff-1 wrote to ``runs/signoff.csv``. Frozen,
rebuilt and levels do not apply: no ECO has been made, no view is committed, and the
block has no hardened partition. The figures are those of signoff-1.
