Release 1.1 (release-1.1)
=========================

A clean clone of commit 559e00f, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS="-j 8 --record"`` and then ``make release`` on the same
build. ``make signoff`` rebuilt release 1.0 (synthesis, layout, views), ran its own
checks and each views check on its bad input, made the patched copy, resynthesized
it, ran the ECO stage on the 1.0 routed database, built the 1.1 views and ran the own
checks on them, the LEF comparison with its bad inputs and the equivalence of the 1.1
hand-off netlist with the resynthesized copy, and then the sign-off of both
configurations, in 63.3 minutes. Both ended ``SIGNOFF PASS``, and the recorded
figures equal those already in ``runs/signoff.csv``. The release run took 20.5
minutes and ended ``SIGNOFF PASS`` for both configurations (31 passed for 1.0 and 32
for 1.1, the record compared in each), with nothing open and no pending list. It
leaves out the kit's extra DRC rules for blocks over 10,000 cells, which the
``make signoff`` run before it ran clean for both.

An earlier clean clone of commit 7d2e901 gave the same figures for both releases,
before the ECO's configuration planted its fault and before the picture and
``build-1.0`` targets were added.

Own checks on release 1.0::

  PASS scan_chains: lengths 499 499 499 500 499 499 499 500 
  PASS scan_enable: scan_en reaches 3994 SCE pins, largest fanout 8 of 8
  check_floorplan: 0 failed
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS scan_chains: 8 chains traced
  PASS scan_shift: 8 chains, 596 shift cycles
  PASS clock_tree: insertion 1.187 ns, skew 0.300 ns at slow
  PASS clock_tree: insertion 0.503 ns, skew 0.133 ns at fast
  PASS utilisation: 52.76% within 53.0% +/- 1.0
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
  expected failure seen: FAIL views: sout_valid delay_max_rise in func mode at the slow corner differs by
  expected failure seen: FAIL views: scan_out\[0\] delay_max_rise in shift mode at the slow corner differs by
  expected failure seen: FAIL abutment: setup slack .* at the slow corner
  expected failure seen: FAIL abutment_flat: hold slack .* at the fast corner
  PASS lef_antenna: 475 figures on 475 signal pins agree with their cells
  expected failure seen: FAIL lef_antenna: sin_data\[5\] ANTENNAGATEAREA 0.400000 differs
  expected failure seen: FAIL lef_antenna: mbist_we has no ANTENNAGATEAREA
  expected failure seen: FAIL lef_antenna: sin_valid net sin_valid is not in the DEF
  expected failure seen: FAIL handoff_sdc: sin_valid setup_rise at slow func differs by
  expected failure seen: FAIL scan_enable: scan_en switching 0.000 ns after a clk edge is outside

ECO stage and own checks on release 1.1::

  eco1_cone: 6 registers, 272 cone cells, 114 source nets
  eco1: 272 cone cells, 22 found in the database, 250 added
  eco1: 20 start cells removed
  eco1: 438 fillers removed and 324 added for the new cells
  eco1: endpoints at logic:
  eco1: start cells moved by repair: 0
  eco1: 39 cells placed again after repair
  eco1: endpoints at repaired:
  eco1: cells added 532 (257 fillers), removed 365 (345 fillers), start cells moved 0, nets rerouted 429
  eco1: endpoints at route:
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS xcheck: 64 cycles checked, no control output unknown
  PASS scan_chains: 8 chains traced
  PASS scan_shift: 8 chains, 596 shift cycles
  PASS clock_tree: insertion 1.189 ns, skew 0.301 ns at slow
  PASS clock_tree: insertion 0.505 ns, skew 0.134 ns at fast
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS stream_pins: 131 pairs match in offset, layer and width
  PASS views: every port of the models within 50 ps of the routed block in 3 modes at 2 corners, worst 2.3 ps
  PASS abutment: 131 stream paths at the slow corner, setup slack 5.610 ns, hold slack 0.863 ns, both above 0.250 ns of skew
  PASS abutment: 131 stream paths at the fast corner, setup slack 6.615 ns, hold slack 0.313 ns, both above 0.250 ns of skew
  PASS abutment_flat: 131 stream paths at the slow corner, setup slack 5.627 ns, hold slack 0.853 ns, both above 0.250 ns of skew
  PASS abutment_flat: 131 stream paths at the fast corner, setup slack 6.621 ns, hold slack 0.310 ns, both above 0.250 ns of skew
  PASS lef_antenna: 475 figures on 475 signal pins agree with their cells
  PASS handoff_sdc: every port slack of the hand-off SDCs within 1 ps of the project's, worst 0.0040 ps (sout_valid setup_fall at fast capture)
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.678 to 34.658 ns at the slow corner
  PASS scan_enable: switching 20.000 ns after a clk edge lies within 0.329 to 37.847 ns at the fast corner
  PASS lef_compare: nembus_aoa outline, 477 pins and their antenna figures match, keep-out clear on Metal1, Metal2, Metal3, Metal4
  INFO OBS Metal2: 91 removed, 88 added
  INFO OBS Metal3: 110 removed, 111 added
  INFO OBS Metal4: 128 removed, 97 added
  INFO OBS Metal5: 180 removed, 117 added
  lef_compare: pins 477 before 477 after, 477 compared, pin shapes 592 compared, antenna figures 2420 compared, OBS shapes 6370 before 6274 after 922 differing
  expected failure seen: FAIL lef_compare: 2 differences in shapes of sin_data\[2\]
  expected failure seen: FAIL lef_compare: 1 difference in antenna figures of sout_data\[2\]
  expected failure seen: FAIL lef_compare: 1 difference in keep-out on Metal3 after
  expected failure seen: FAIL lef_compare: .* cannot parse MUSTJOIN
  expected failure seen: FAIL lef_compare: .*no_pins.lef has no pins in MACRO nembus_aoa
  expected failure seen: FAIL lef_compare: .*macro_renamed.lef has no MACRO nembus_aoa
  expected failure seen: FAIL lef_compare: cannot read .*absent.lef
  PASS lef_compare: nembus_aoa outline, 477 pins and their antenna figures match, keep-out clear on Metal1, Metal2, Metal3, Metal4
  INFO OBS Metal2: 1 removed, 1 added
  lef_compare: pins 477 before 477 after, 477 compared, pin shapes 592 compared, antenna figures 2420 compared, OBS shapes 6370 before 6370 after 2 differing
  equivalence of the 1.1 hand-off netlist with the resynthesized copy: proved, exit 0

``make signoff``, release 1.0::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  bench        14 of 14 items passed, 16 s
  PASS  structure    6 of 6 items passed, 22 s
  PASS  antenna      1 of 1 items passed, 46 s
  PASS  grid         7 of 7 items passed, 58 s
  PASS  placement    3 of 3 items passed, 60 s
  PASS  crossings    6 of 6 items passed, 66 s
  PASS  equiv        6 of 6 items passed, 81 s
  PASS  parasitics   3 of 3 items passed, 108 s
  PASS  electrical   28 of 28 items passed, 116 s
  PASS  corners      15 of 15 items passed, 117 s
  PASS  slack        57 of 57 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 127 s
  PASS  macros       15 of 15 items passed, 143 s
  PASS  clocks       15 of 15 items passed, 220 s
  PASS  constrained  26 of 26 items passed, 221 s
  PASS  exceptions   3 of 3 items passed, 226 s
  PASS  sdc          29 of 29 items passed, 231 s
  PASS  power        3 of 3 items passed, 273 s
  PASS  routing      6 of 6 items passed, 286 s
  PASS  gatesim      22 of 22 items passed, 287 s
  PASS  ir           2 of 2 items passed, 403 s
  PASS  lvs          12 of 12 items passed, 466 s
  PASS  mutants      2 of 2 items passed, 477 s
  PASS  rtl          7 of 7 items passed, 526 s
  PASS  drc          3 of 3 items passed, 1156 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 17 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nembus_aoa: 30 passed; not applicable: frozen, rebuilt, levels, record

``make signoff``, release 1.1::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  bench        15 of 15 items passed, 20 s
  PASS  structure    6 of 6 items passed, 29 s
  PASS  placement    3 of 3 items passed, 32 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  antenna      1 of 1 items passed, 57 s
  PASS  crossings    6 of 6 items passed, 80 s
  PASS  equiv        6 of 6 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 137 s
  PASS  electrical   28 of 28 items passed, 143 s
  PASS  corners      15 of 15 items passed, 152 s
  PASS  slack        57 of 57 items passed, 153 s
  PASS  frozen       5 of 5 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  clocks       15 of 15 items passed, 223 s
  PASS  constrained  26 of 26 items passed, 223 s
  PASS  exceptions   3 of 3 items passed, 223 s
  PASS  sdc          29 of 29 items passed, 267 s
  PASS  gatesim      24 of 24 items passed, 279 s
  PASS  macros       15 of 15 items passed, 288 s
  PASS  power        3 of 3 items passed, 324 s
  PASS  routing      6 of 6 items passed, 331 s
  PASS  ir           2 of 2 items passed, 465 s
  PASS  mutants      2 of 2 items passed, 534 s
  PASS  lvs          12 of 12 items passed, 552 s
  PASS  rtl          7 of 7 items passed, 610 s
  PASS  drc          3 of 3 items passed, 1408 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       1 of 1 items passed, 15 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nembus_aoa_eco1: 31 passed; not applicable: rebuilt, levels, record

The mutant draws of this run left 13, 15, 25 and 93 alive in 1.0 (96 was set aside
by rule and redrawn) and 14, 16, 26, 93 and 96 in 1.1. Their reasons are in nembus-aoa
verification plan, section Not covered.

Not run: the kit's density rules, and any check inside the RAMs, which DRC and LVS
take as black boxes. Commits after 559e00f changed documents and records only.
