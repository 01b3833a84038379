Release 1.0 (release-1.0)
=========================

A clean clone of commit 122004d, with an empty build folder, ran ``make signoff`` and
then ``make release`` (``signoff run signoff/nembus_aoa.toml --release``) on the same
build. ``make signoff`` rebuilt synthesis, the layout and every hand-off view, ran the
own checks on the routed block and its views and each views check on its bad input,
and then the whole sign-off, in 30.8 minutes. The release run took 9.8 minutes and had
nothing open: there is no pending list. Both ended ``SIGNOFF PASS`` with 31 checks
passed, the lock compared with the locked limits and the figures compared with
``runs/signoff.csv``.

The layout and every figure are those of ``signoff-4``, since the commits between
changed only the views' make rules (the GDS is copied among the views), documents and
records.

Own checks::

  check_floorplan: 0 failed
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS scan_chains: 8 chains traced
  PASS scan_shift: 8 chains, 596 shift cycles
  PASS clock_tree: insertion 1.187 ns, skew 0.300 ns at slow
  PASS clock_tree: insertion 0.503 ns, skew 0.133 ns at fast
  PASS utilisation: 52.76% within 53.0% +/- 1.5
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 2.2 ps
  PASS abutment: 131 stream paths at the slow corner, setup slack 5.612 ns, hold slack 0.862 ns, both above 0.250 ns of skew
  PASS abutment: 131 stream paths at the fast corner, setup slack 6.616 ns, hold slack 0.313 ns, both above 0.250 ns of skew
  PASS abutment_flat: 131 stream paths at the slow corner, setup slack 5.628 ns, hold slack 0.851 ns, both above 0.250 ns of skew
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 6.621 ns, hold slack 0.310 ns, both above 0.250 ns of skew
  PASS lef_antenna: 475 figures on 475 signal pins agree with their cells
  PASS handoff_sdc: every port slack of the hand-off SDCs within 1 ps of the project's, worst 0.0010 ps (scan_out[6] hold_fall at slow capture)
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.678 to 34.659 ns at the slow corner
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.329 to 37.847 ns at the fast corner

Bad inputs, each seen to fail::

  expected failure seen: FAIL abutment: setup slack .* at the slow corner
  expected failure seen: FAIL abutment_flat: hold slack .* at the fast corner
  expected failure seen: FAIL handoff_sdc: sin_valid setup_rise at slow func differs by
  expected failure seen: FAIL lef_antenna: mbist_we has no ANTENNAGATEAREA
  expected failure seen: FAIL lef_antenna: sin_data\[5\] ANTENNAGATEAREA 0.400000 differs
  expected failure seen: FAIL lef_antenna: sin_valid net sin_valid is not in the DEF
  expected failure seen: FAIL scan_enable: scan_en switching 0.000 ns after a clk edge is outside
  expected failure seen: FAIL views: scan_out\[0\] delay_max_rise in shift mode at the slow corner differs by
  expected failure seen: FAIL views: sout_valid delay_max_rise in func mode at the slow corner differs by

``make signoff``::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    6 of 6 items passed, 14 s
  PASS  bench        14 of 14 items passed, 17 s
  PASS  placement    3 of 3 items passed, 20 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  antenna      1 of 1 items passed, 35 s
  PASS  crossings    6 of 6 items passed, 42 s
  PASS  equiv        6 of 6 items passed, 60 s
  PASS  parasitics   3 of 3 items passed, 101 s
  PASS  electrical   28 of 28 items passed, 102 s
  PASS  corners      15 of 15 items passed, 103 s
  PASS  slack        57 of 57 items passed, 103 s
  PASS  coverage     3 of 3 items passed, 114 s
  PASS  constrained  26 of 26 items passed, 202 s
  PASS  exceptions   3 of 3 items passed, 205 s
  PASS  clocks       15 of 15 items passed, 205 s
  PASS  sdc          29 of 29 items passed, 213 s
  PASS  gatesim      22 of 22 items passed, 262 s
  PASS  power        3 of 3 items passed, 264 s
  PASS  macros       15 of 15 items passed, 267 s
  PASS  routing      6 of 6 items passed, 273 s
  PASS  ir           2 of 2 items passed, 376 s
  PASS  lvs          12 of 12 items passed, 478 s
  PASS  mutants      2 of 2 items passed, 502 s
  PASS  rtl          7 of 7 items passed, 528 s
  PASS  drc          3 of 3 items passed, 1229 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 14 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS nembus_aoa: 31 passed; not applicable: frozen, rebuilt, levels

``make release``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  bench        14 of 14 items passed, 18 s
  PASS  structure    6 of 6 items passed, 26 s
  PASS  placement    3 of 3 items passed, 30 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  antenna      1 of 1 items passed, 57 s
  PASS  crossings    6 of 6 items passed, 75 s
  PASS  coverage     3 of 3 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 92 s
  PASS  parasitics   3 of 3 items passed, 153 s
  PASS  electrical   28 of 28 items passed, 154 s
  PASS  slack        57 of 57 items passed, 156 s
  PASS  corners      15 of 15 items passed, 157 s
  PASS  macros       15 of 15 items passed, 166 s
  PASS  clocks       15 of 15 items passed, 245 s
  PASS  constrained  26 of 26 items passed, 245 s
  PASS  exceptions   3 of 3 items passed, 245 s
  PASS  sdc          29 of 29 items passed, 252 s
  PASS  gatesim      22 of 22 items passed, 291 s
  PASS  routing      6 of 6 items passed, 305 s
  PASS  power        3 of 3 items passed, 321 s
  PASS  ir           2 of 2 items passed, 432 s
  PASS  lvs          12 of 12 items passed, 484 s
  PASS  drc          3 of 3 items passed, 492 s
  PASS  mutants      2 of 2 items passed, 540 s
  PASS  rtl          7 of 7 items passed, 565 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 16 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_scan_cycles=16384 synth_cells=29049 die_area_um2=1.5212e+06 core_area_um2=1.5021e+06 cell_area_um2=5.4123e+05 wire_length_um=1.8607e+06 power_mw=44.428 period_ns=7.518 setup_slack_ns=1.3046 hold_slack_ns=0.067181 timed_endpoints=28753 exceptions=12 excepted_endpoints=4214 max_delays_ns=24
  SIGNOFF PASS nembus_aoa: 31 passed; not applicable: frozen, rebuilt, levels

Notes that the release run printed, in short:

* The kit's extra DRC rules were not run, because the release run of a block of over
  10,000 cells leaves them out. The ``make signoff`` run before it ran them, with no
  marker.
* Density was not checked (see the README's open items).
* The three RAMs are black boxes to DRC and LVS.
* Equivalence and the ``rtl`` check compare with ``scan_en`` and ``test_mode`` at 0 and
  leave out ``scan_out``. 323 of 13,100 compare points of the ``rtl`` check rest on
  20,000 random cycles.
* Mutants 13, 15, 25 and 93 survive (nembus-aoa verification plan, section Not
  covered).

Not run: the density rules, DRC and LVS inside the RAMs, and any run of the four-lane
build beyond its bench (run ``lanes_4``).
