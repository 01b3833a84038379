Clock skew of release 2.1 against 2.0 (g160s-tree-skew)
========================================================

Release 2.1 signed off with a clock skew of 0.532 ns at the slow corner, against
0.443 ns for release 2.0 (own clock-tree check in runs release-2.0 and release-2.1),
after the tree builder made 705 leaves for 2.1 where it had made 572 for 2.0. We read
the tree reports, logs and layouts of both releases to find out why. The builds are
those of ``make all`` at commit 66892cd, release 2.1's record commit, whose 2.0 and
2.1 stage inputs equal those of cf51289. The tree, skew and stream figures of the
release records came out the same on them.

The skew of the own check is the latest register clock pin less the earliest sink, and
the earliest sinks are the RAM clock pins, which the grade's tree stage moves ahead of
their read registers on purpose (nembus-aoa specification, section Clock tree of the
grade). About 0.31 ns of each figure is that lead. The rest is the spread of the
register clock pins, and that is what grew.

At sign-off and the slow corner the latest sinks of 2.0 are fit engine registers
(``u_fit_engine.stage_z[0][6]`` and others, 1.218 ns) on ``clkbuf_leaf_67__00193_``,
an ``sg13g2_inv_4`` with eight sinks at level 7, behind the fit engine's clock gate.
Those of 2.1 are the delay line's read registers (``u_delay.a_dout[4]``,
``u_delay.b_dout[4]``, 1.341 ns) on ``clkbuf_leaf_133_clk``, an ``sg13g2_buf_4`` with
five sinks at level 6, below ``clkbuf_6_17__f_clk`` and ``clkbuf_4_4__f_clk``. The
earliest are RAM clock pins on level-4 nets in both, ``u_coef.u_ram/A_BIST_CLK`` on
``clkbuf_4_13__f_clk`` (0.774 ns) in 2.0 and ``u_sums_0.u_ram/A_CLK`` on
``clkbuf_4_3__f_clk`` (0.809 ns) in 2.1. At the fast corner the fit engine's gated
branch is the latest in both releases.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - sinks (register and RAM clock pins)
     - 4,004
     - 4,040
   * - clock buffers and inverters, built / after the RAM clock step
     - 701 / 694
     - 848 / 841
   * - leaves, built / clocking registers after the RAM clock step
     - 572 / 561
     - 705 / 693
   * - leaves by sinks driven (most common)
     - 8: 227, 7: 215, 6: 92
     - 5: 303, 8: 150, 6: 114
   * - insertion at the tree stage, slow / fast
     - 0.835 to 1.263 / 0.366 to 0.543 ns
     - 0.884 to 1.399 / 0.393 to 0.577 ns
   * - skew at the tree stage, slow / fast
     - 0.428 / 0.177 ns
     - 0.515 / 0.184 ns
   * - insertion at sign-off, slow / fast
     - 0.774 to 1.218 / 0.321 to 0.518 ns
     - 0.809 to 1.341 / 0.334 to 0.540 ns
   * - skew at sign-off, slow / fast
     - 0.443 / 0.197 ns
     - 0.532 / 0.206 ns
   * - register clock pins only, sign-off, slow
     - 1.085 to 1.218 ns
     - 1.128 to 1.341 ns

Cause
-----

The whole rise is there at the tree stage, before any repair or routing. It is 87 ps
at the slow corner after the tree and the RAM clock step, and 89 ps at sign-off.
Routing and extraction add 15 ps to 2.0 and 17 ps to 2.1. At the fast corner the
skew rose by 7 and 9 ps only. Two things make up the 89 ps.

The larger part comes from the RAM clock step. It moves a RAM clock pin from its leaf
to the net one buffer nearer the root. In 2.0 the tree builder had given each RAM its
own branch, so every pin ended on a level-4 net that drives nothing else, and no
register arrival changed. In 2.1 three RAMs' leaves hung under level-4 nets that also
clock registers. The delay line's four clock pins went onto ``clknet_4_4__f_clk``,
driven by an ``sg13g2_buf_2`` that also feeds ``clkbuf_6_17__f_clk`` and through it 33
registers: the delay line's read registers (``a_dout``, ``b_dout``), the pilot loop's
``a_din``, ``a_addr``, ``write_address`` and ``product_qi`` bits next to it, and
``spare_pilot_loop_0_flop``. The step's own report gives the read registers' latest
arrival as 1.306 ns before the moves and 1.399 ns after them (first and second table
row below). These 33 are the latest sinks of 2.1 at the slow corner (1.321 to 1.341 ns
at sign-off), 49 ps after the latest register elsewhere. The step takes a RAM's read
register mean once, before it moves that RAM's pins, so it never sees what the move
does to them. The pins of ``u_sums_0`` and ``u_sums_1`` landed above 213 and 176
registers in the same way, and their read registers came up to 25 ps later, without
becoming the latest.

::

  ram clock: u_delay.u_ram/A_CLK moved from clknet_leaf_7_clk to clknet_4_4__f_clk
  ram clock: u_delay.u_ram/B_CLK moved from clknet_leaf_6_clk to clknet_4_4__f_clk

  pin                         arrival  reg min reg mean  reg max    lead
  u_delay.u_ram/A_CLK            1.056    1.270    1.291    1.306   0.235
  u_delay.u_ram/A_CLK            0.953    1.270    1.338    1.399   0.384

The remaining 40 ps is the tree as a whole running later from level 5 down. Leaving
out those 33 registers, the latest sink is in both releases the fit engine's gated
branch (level 7, behind ``u_fit_engine.u_clock_gate``). It went from 1.218 to 1.292 ns
at sign-off, and all of the change is in the stage that drives its leaves, an
``sg13g2_buf_8`` in 2.1 where 2.0 has an ``sg13g2_buf_16``. The earliest RAM pin moved
by 35 ps only (``u_coef`` at 0.774 ns in 2.0, ``u_sums_0`` at 0.809 ns in 2.1, both at
level 4). Level 6 of the tree has 535 cells against 389, its outputs come 81 ps later
on average, and 298 leaves are ``sg13g2_buf_2`` against 29. The mean register arrival
at the slow corner is 1.233 ns against 1.158 ns.

::

  2.0 cts_tree_summary.rpt
  slow  insertion 0.835 to 1.263  skew 0.428  (latest u_fit_engine.header_drop[2]$_DFFE_PN0P_/CLK)
  fast  insertion 0.366 to 0.543  skew 0.177  (earliest u_coef.u_ram/A_CLK)
  2.1 cts_tree_summary.rpt
  slow  insertion 0.884 to 1.399  skew 0.515  (latest u_delay.b_dout[4]$_DFF_P_/CLK)
  fast  insertion 0.393 to 0.577  skew 0.184  (earliest u_sums_0.u_ram/A_CLK)

Both parts come with a new clustering of the whole tree, and neither the spare
flops' places nor a changed placement caused it. Every spare flop shares its leaf with
one to seven registers, none is alone, and each lies 8 to 49 um from the nearest
register (median 16 um). The 657 leaves of 2.1 without a spare flop show the same shift
to five sinks (290 of them) as the rest, and number 96 more than all of 2.0's. Global
placement is identical in both releases, register for register. After detailed
placement, 61% of the registers are where 2.0 has them, 90% within 3.8 um, and none
has moved more than 21.5 um. With that input the builder made smaller clusters
everywhere (median span 47.6 um against 60.5 um, half perimeter of the sinks). Its log
gives the largest slew at a register as 95 ps, against 112 ps in 2.0 and its aim of
92.5 ps. It does not say why 36 more sinks and 576 cells changed its choice. The
five-sink leaves are not the late ones (mean 1.224 ns at sign-off, against 1.247 ns
for eight-sink leaves, mostly the fit engine's), so the smaller clusters do not cost
skew by themselves. They change which nets the RAM step lands on and how the lower
levels are sized.

The stream hold margin is a separate matter. Two abutted 2.1 instances give 0.321 ns
of stream hold slack at the fast corner (0.363 ns for 2.0), 21 ps above the 0.30 ns
bound where the integration notes keep 60 ps. The stream's registers are not among
the latest or earliest sinks and none lies below a RAM clock net. The worst bit,
``sin_data[124]``, lost 60 ps in its data path, where the hold repair put an
``sg13g2_dlygate4sd1_1`` in front of ``u_stream_in.west_data[124]`` (an
``sg13g2_dlygate4sd2_1`` in 2.0). Its clock difference between capture and launch is 12 ps
smaller than in 2.0. Over all 131 bits that difference grew by 13 ps on average
(0.057 to 0.070 ns), so the tree does cost the stream a little, but fixing the tree
will not bring back the 60 ps.

Next base
---------

The RAM clock step should leave a RAM clock pin on a net of its own, or measure the
registers below the net it moves a pin onto after each move, and refuse the move when
one of them would become the latest sink. On 2.1's tree that keeps about 49 ps of the
89 ps at the slow corner, estimated from the arrivals, not from a run. The clustering,
which moved between 2.0 and 2.1 with the same settings, could be pinned by giving the
builder a cluster diameter (``-sink_clustering_max_diameter``). 2.0's clusters span a
median of 60 um and 90% of them under 91 um (half perimeter), but whether a bound near
that restores 2.0's tree has to be shown by a trial. The data does not support moving
or clustering the spare flops, which already sit inside register clusters, or a lower
``-max_skew``. The builder's own skew, which that bound limits, only went from 289 to
297 ps, and the rise comes from the RAM step after it and from the sizing of the lower
levels. The stream's hold margin needs its own fix on the
input bits' hold delay, checked against the flat pair.

Release 2.2 is a metal-only change on 2.1's routed database and adds, moves or resizes
no cell, so it keeps this tree and these figures, and the item stays open.

How the figures were taken
--------------------------

- Built counts, leaf counts and fanouts, the builder's skew and largest slew, and the
  RAM clock lines come from ``build/g160{,_spares}/pd/cts.log``.
- Tree-stage insertion and skew are from ``reports/cts_tree_summary.rpt`` and
  ``cts_tree_clock_sinks.rpt`` (estimated wires, late arrival at slow, early at fast),
  and the routed flow figures from ``route_summary.rpt``.
- Sign-off figures come from OpenSTA on ``views/nembus_aoa.v`` with the slow and fast
  SPEF and ``constraints/g160/func.sdc`` with the tree built: the late rising arrival
  at every register and RAM clock pin less that at ``clk``, as
  ``scripts/check_clock_tree.tcl`` takes them. The query gives back 0.443 / 0.532 ns
  and 0.197 / 0.206 ns.
- Leaves, levels, branches, cluster spans and the spare flops' leaves were traced
  from the clock nets of ``5_cts.def`` and ``final.def``, through buffers, inverters and
  the clock gates back to ``clk``. Level arrivals are OpenSTA's at every tree cell
  output with the slow SPEF.
- Placement was compared cell by cell by name in ``4_1_global.def`` and
  ``4_place.def``.
- The stream figures are from the flat pair of ``check-abutment-flat`` at the fast
  corner. For each of the 131 bits we took the worst hold path's slack, the launch
  register's early clock arrival and the capture register's late one.

Not checked
-----------

No tree was rebuilt, so neither change above was tried, and the builder's reason for
the new clustering is not known. A tree stage on 2.1's placement without the spare
flops would show whether they alone trigger it. The typical corner was not looked at.
The stream hold was split only at the fast corner, where it binds. The tree-stage
figures rest on estimated wires. The cause of the shorter hold cell on
``sin_data[124]`` was not traced through the repair.
