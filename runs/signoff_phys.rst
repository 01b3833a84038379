First sign-off of the routed block
==================================

This run judged the routed block of ``route_first`` (commit 5b6530f) with every check
of the logic, timing, layout and deck groups (``--only logic,timing,layout,decks``).
The bench was not yet in the project, so power and IR drop could not run. A second
run judged the function group (lock, design, bench, coverage, gatesim, mutants) at
commit 07e33fb, on the same layout.

Results
-------

Every check that could run passed. From the first run's log::

  PASS  size         2 of 2 items passed, 5 s
  PASS  placement    3 of 3 items passed, 18 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  antenna      1 of 1 items passed, 42 s
  PASS  crossings    6 of 6 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 68 s
  PASS  macros       15 of 15 items passed, 91 s
  PASS  slack        57 of 57 items passed, 103 s
  ERROR power        0 of 1 items passed, 166 s
  PASS  routing      6 of 6 items passed, 257 s
  PASS  lvs          12 of 12 items passed, 427 s
  PASS  rtl          7 of 7 items passed, 488 s
  PASS  drc          3 of 3 items passed, 1119 s
  figures: synth_cells=29357 die_area_um2=1.5212e+06 core_area_um2=1.5021e+06 cell_area_um2=5.4208e+05
           wire_length_um=1.8442e+06 period_ns=7.518 setup_slack_ns=1.4676 hold_slack_ns=0.065983

and from the second::

  PASS  bench        14 of 14 items passed, 11 s
  PASS  coverage     3 of 3 items passed, 14 s
  PASS  gatesim      22 of 22 items passed, 67 s
  PASS  mutants      2 of 2 items passed, 130 s
  figures: bench_scan_cycles=16384

Power and IR drop failed because their workload, the bench's workload run on the final
netlist, was still an unfinished copy of the bench. The gate-level runs of the second
run, on the same final netlist, pass, so the next whole run can measure both.

Notes worth keeping
-------------------

``rtl`` proves the final netlist against the RTL except for 323 of 13,100 compare points
in the lanes' product registers, which rest on 20,000 random cycles. ``drc`` ran the
kit's main rules without the density rules, and the RAMs are black boxes to both
``drc`` and ``lvs``. The extraction for the slow and fast corners scales the kit's
nominal rules by 1.12 and 0.88.

The mutant draw caught 27 of 30 and 18 of 20 in control logic. Survivors 13, 15, 24, 93
and 96 are being answered with better tests.
