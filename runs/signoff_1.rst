First whole sign-off run (signoff-1)
====================================

This run judged the routed block of commit 9518264, the layout with the cleared south
pin gap, with every check of the sign-off command and ``--record``. It ran in a clean
clone of that commit with the built netlist and layout copied in, so the lock check had
nothing to compare against and printed N/A.

Results
-------

Every check that applies passed except the planted fault::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  bench        14 of 14 items passed, 14 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  placement    3 of 3 items passed, 24 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  antenna      1 of 1 items passed, 43 s
  PASS  crossings    6 of 6 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 61 s
  PASS  parasitics   3 of 3 items passed, 110 s
  PASS  electrical   28 of 28 items passed, 111 s
  PASS  corners      15 of 15 items passed, 111 s
  PASS  slack        57 of 57 items passed, 112 s
  PASS  coverage     3 of 3 items passed, 125 s
  PASS  macros       15 of 15 items passed, 182 s
  PASS  constrained  26 of 26 items passed, 248 s
  PASS  clocks       15 of 15 items passed, 248 s
  PASS  exceptions   3 of 3 items passed, 251 s
  PASS  sdc          29 of 29 items passed, 253 s
  PASS  routing      6 of 6 items passed, 265 s
  PASS  gatesim      22 of 22 items passed, 271 s
  PASS  power        3 of 3 items passed, 277 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  rtl          7 of 7 items passed, 433 s
  PASS  lvs          12 of 12 items passed, 442 s
  PASS  mutants      2 of 2 items passed, 446 s
  PASS  drc          3 of 3 items passed, 1232 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  FAIL  faults       0 of 1 items passed, 12 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared

The fault's item was given as ``bench:test=latency``. The bench stops at its first
failing run, which with the extra loop register is already the workload run, so the
latency run's own item never went from pass to fail. The fault is now held to the
bench check as a whole, and a run of ``--only faults`` passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +1.359 ns
   * - hold slack, fast corner (shift mode the worst)
     - +0.050 ns
   * - clock latency and skew at the port registers
     - 1.264 ns, 0.144 ns
   * - power on the workload run
     - 44.4 mW (clock 6.8 mW, RAMs 4.9 mW)
   * - static IR drop
     - 0.11% (1.3 mV)
   * - lines and branches covered
     - 99.9%, 99.1%
   * - mutants caught
     - 27 of 30, 18 of 20 in control logic
   * - DRC markers, router violations
     - 0, 0

Not checked: the kit's density rules and the inside of the RAMs. ``rtl`` rests on
random cycles for 323 of 13,100 compare points in the lanes' product registers.
