Whole sign-off with the hand-off checks (signoff-4)
===================================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran on a clean clone of commit
7f4399f, whose build folder started empty. It rebuilt synthesis, the layout and every
hand-off view, ran the own checks on the routed block and its views and each views
check on its bad input, and then the whole sign-off, which renewed
``runs/signoff.csv``. The layout is the one of ``signoff-3``: the RTL changed only by
the elaboration check on ``LANES``, and the synthesized netlist came out the same byte
for byte. The run took 31.5 minutes.

The clone lay outside the folder in which the sign-off command finds the locked
limits, so ``lock`` had nothing to compare and printed N/A (its line is left out
below). ``record`` wrote the figures and compared none. Both are judged in the release
run.

Own checks::

  PASS scan_chains: lengths 499 499 499 500 499 499 499 500 
  PASS scan_enable: scan_en reaches 3994 SCE pins, largest fanout 8 of 8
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

Sign-off::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  bench        14 of 14 items passed, 18 s
  PASS  structure    6 of 6 items passed, 24 s
  PASS  placement    3 of 3 items passed, 31 s
  PASS  antenna      1 of 1 items passed, 60 s
  PASS  crossings    6 of 6 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 84 s
  PASS  grid         7 of 7 items passed, 99 s
  PASS  parasitics   3 of 3 items passed, 123 s
  PASS  electrical   28 of 28 items passed, 125 s
  PASS  corners      15 of 15 items passed, 125 s
  PASS  slack        57 of 57 items passed, 126 s
  PASS  coverage     3 of 3 items passed, 146 s
  PASS  macros       15 of 15 items passed, 261 s
  PASS  gatesim      22 of 22 items passed, 264 s
  PASS  routing      6 of 6 items passed, 274 s
  PASS  clocks       15 of 15 items passed, 294 s
  PASS  constrained  26 of 26 items passed, 294 s
  PASS  exceptions   3 of 3 items passed, 294 s
  PASS  sdc          29 of 29 items passed, 296 s
  PASS  power        3 of 3 items passed, 296 s
  PASS  ir           2 of 2 items passed, 414 s
  PASS  lvs          12 of 12 items passed, 477 s
  PASS  mutants      2 of 2 items passed, 497 s
  PASS  rtl          7 of 7 items passed, 528 s
  PASS  drc          3 of 3 items passed, 1238 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       1 of 1 items passed, 15 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_scan_cycles=16384 synth_cells=29049 die_area_um2=1.5212e+06 core_area_um2=1.5021e+06 cell_area_um2=5.4123e+05 wire_length_um=1.8607e+06 power_mw=44.428 period_ns=7.518 setup_slack_ns=1.3046 hold_slack_ns=0.067181 timed_endpoints=28753 exceptions=12 excepted_endpoints=4214 max_delays_ns=24
  SIGNOFF PASS nembus_aoa: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

.. list-table:: Against signoff-3
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack, func, slow
     - +1.305 ns
     - +1.305 ns
   * - hold slack, slow / fast
     - +0.219 / +0.067 ns
     - +0.219 / +0.067 ns
   * - power, IR drop
     - 44.4 mW, 0.14%
     - 44.4 mW, 0.14% (1.72 mV)
   * - stream hold slack of an abutted pair, fast
     - 0.449 ns (models, ideal clock)
     - 0.313 ns (models), 0.310 ns (flat)
   * - Liberty models against the routed block
     - func, 2 corners, worst 2.2 ps
     - func, shift and capture, 2 corners, worst 2.2 ps
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

The abutment figures changed because the model check now propagates the clock (run
``abutment_clock``). The sign-off figures equal those of signoff-3, except the cell
area and wire length in ``runs/signoff.csv``, which signoff-1 had written and which
this run renewed. The mutant survivors are 13, 15, 25 and 93, as before.

Not run: the kit's density rules (the block is not filled to the chip's density, see
the README), and DRC and LVS inside the three RAMs, which are black boxes.
