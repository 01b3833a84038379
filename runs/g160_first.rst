Release 2.0 first layout (g160-first)
=====================================

The grade's first layout, synthesis to GDS at 6.25 ns, built by ``make g160-gds`` and
``make views-g160`` in the working tree from commit 9d6f691 onwards (the layout of the
release run is byte-identical). It followed the order of run g160-start: synthesis and
placement first, the RAM clock next, and an RTL change only if a placed path still
failed. Two trials were built beside it in their own folders, by ``make`` with
``G160`` and ``G160_PATCHES`` pointing elsewhere: one with a register on G, and one
with a lower RAM clock lead.

Synthesis and placement
-----------------------

The frozen synthesis script at 6.25 ns gave 29,515 cells (1.1: 29,304), 3,994
registers and 730,797 um2 with the RAMs, and estimated the clock met with 0.10 ns to
spare. Placement on 1.0's floorplan, with the port and RAM read registers anchored at
their pins as in 1.0, reached 52.99% utilisation at global placement (own check,
53% within one point) and -0.32 ns before the tree, with ideal clocks and no repair.
Floorplan, scan, power grid and placement are 1.0's stage scripts with the grade's
settings, and every floorplan and scan target of the own check passes (8 chains of
499 and 500, four RAMs in their orientations, keep-out clear).

Every unit class of run g160-start closed at this stage. After the tree and repair
the worst setup slack read +0.347 ns, on global routes +0.338 ns, and routed
+0.352 ns in the flow's own timing, each time on a RAM read path, which the plan
expected to be the grade's limit. The lanes came to +0.37 to +0.49 ns, the pilot
loop +0.38 ns, the fit engine +0.37 ns and the dwell sums +0.53 ns (own classes on the
views, ``make g160-classes``).

The count G
-----------

On 1.1's layout the count failed by 0.52 ns. Resynthesized and placed with the rest,
the written flags sit at x = 1,012 to 1,080 um and y = 745 to 851 um, about 350 um
from the result word under the north edge, against 600 um in 1.1, and the count path
reads +1.42 ns routed in the flow's timing and +1.28 ns on the views. No RTL change
was called for.

The register was tried anyway, in ``build/g160_registered``, to have its figures: G
counted from the accumulating bank's flags and registered with the written flags at
the swap, cleared with them, with an assertion that it always equals the count of the
held flags. It routed at +0.438 ns setup and +0.056 ns hold (flow timing), with the
count into the register at +1.22 ns and the register to the header at +4.63 ns. Its worst path stayed a RAM read, as in the layout without it, so the register would
buy nothing and was not applied.

RAM clock lead
--------------

The grade's clock-tree stage moves a RAM clock pin one buffer nearer the root while
its lead over its read registers is under ``ram_clock_lead_ns`` and stays within 0.45
ns (nembus-aoa specification, section Clock tree of the grade). The tree builder's own
macro branch gave leads of 0.25 to 0.26 ns. With the target first at 0.25 ns nothing
moved, and the worst setup path after the tree was a RAM read at +0.272 ns (on the
trial with the register, estimated wires). With the target at 0.30 ns every one of
the ten RAM clock pins moved up one level, seven leaf buffers were removed, and the
leads came to 0.41 ns. The RAM reads gained 0.16 ns and stayed the worst class, at
+0.430 ns, and the skew over all sinks rose from 0.285 to 0.445 ns, within the 0.6 ns
limit. One more level would add about 0.2 ns and pass the 0.45 ns cap, so the target
stays at 0.30 ns.

On the routed block the leads are 0.33 to 0.36 ns (``make g160-ram-clock``)::

  pin                      arrival  reg mean   lead
  u_coef.u_ram/A_CLK         0.775     1.129  0.354
  u_delay.u_ram/A_CLK        0.786     1.139  0.353
  u_delay.u_ram/B_CLK        0.793     1.139  0.346
  u_sums_0.u_ram/A_CLK       0.813     1.142  0.328
  u_sums_1.u_ram/A_CLK       0.798     1.149  0.351

The RAM read paths keep +0.35 ns (``u_sums_0``) to +0.59 ns (``u_delay``) on the
views, and the RAM inputs at least +1.0 ns of setup. The hold repair after the tree
put 256 delay cells in front of the RAM inputs, against 349 in 1.0.

Routed block
------------

Global routing left 10 gcell edges over the planning capacity, all with free tracks,
and 3 after the hold repair on global routes. Detailed routing left no violation and
no antenna violation. The own checks on the routed block and its views all passed:
clock tree (insertion 1.218 ns and skew 0.443 ns slow, 0.518 ns and 0.197 ns fast),
views (worst 2.1 ps), abutment on models and flat (hold 0.363 ns at the fast corner),
stream pins, hand-off SDCs, LEF antennas, scan chains and shift, scan enable (0.485
to 34.359 ns slow), four-state, utilisation and floorplan, with the grade's own checks
(LEF against 1.1, netlist match, setup over all paths at +0.353 ns, lockstep on the RTL
and the hand-off netlist). The sign-off command on this layout read +0.366 ns setup,
on the read of ``u_sums_0`` (``A_DOUT[22]``, 5.60 ns from the RAM's clock pin with the
late derate), and +0.065 ns hold.

Not run
-------

Hold on the trial with the register was not checked by sign-off, and the lower lead
was not routed.
