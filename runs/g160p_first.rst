Release 2.4 first layouts (g160p-first)
=======================================

Release 2.4's layouts, built in the working tree by ``make build-2.4`` and by trial
runs of the tree, routing and sizing stages in scratch folders, from the power
breakdown of 2.3 (commit fbaa28e) to commit f70dc6f, whose layout the release run
rebuilds. The figures come from the stages' logs and reports (``build/g160_power/pd``),
the own power estimate (``make power-estimate``), the power breakdown
(``make power-breakdown-g160r``, ``-g160p``), the own checks and a sign-off run of the
2.4 configuration alone on the working build. Powers are at the typical corner on the
bench's workload, slacks and clock figures at the slow corner unless named.

The breakdown of 2.3
--------------------

The breakdown of 2.3's sign-off run is kept in ``runs/g160r_power_breakdown.txt``
(54.24 mW). By kind:

.. list-table::
   :header-rows: 1

   * - kind
     - 2.3 (mW)
     - share
   * - sequential
     - 27.92
     - 51.5%
   * - combinational
     - 11.32
     - 20.9%
   * - clock tree
     - 8.85
     - 16.3%
   * - RAMs
     - 5.92
     - 10.9%
   * - hold delay cells
     - 0.23
     - 0.4%

The lanes take 25.0 mW, the clock tree 8.8, the delay line 5.6 (its RAM 5.3), the pilot
loop 4.1, the stream 4.0, the dwell sums 2.0, the fit engine 1.8 and the test bus
1.1. 606 leaf buffers (``sg13g2_buf_2``) take 4.3 mW. 1,950 flops load a new value in
fewer than 5% of the cycles while their clocks run in 95 to 100%, at about 5.3 uW each.
The four groups that the gates took had these flops and powers, and the estimate of
each measure, made from this record before it was built, stands beside its result
below.

.. list-table::
   :header-rows: 1

   * - measure
     - flops
     - 2.3 (mW)
     - estimated saving (mW)
   * - holding registers of the lanes
     - 400
     - 2.10
     - 2.0
   * - test bus
     - 145
     - 1.02
     - 1.0
   * - dwell sums' access registers, flags and counts
     - 298
     - 1.65
     - 1.6
   * - fit engine's memory ports
     - 80
     - 0.68
     - 0.6
   * - leaves behind the new gates
     - 
     - 
     - 1.3
   * - sizing recovery
     - 
     - 
     - 0.3

The gates
---------

The RTL patches of ``grade/g160_power`` add 13 gates over 923 flops; synthesis keeps
3,994 flops and gives 23 gates, 2.3's 10 and the 13, and inserts none. In the
workload the gates open in 96 (each holding gate), 0 (both test bus gates), 1,728
(access), 100 (count) and 1,792 (memory) of 51,500 cycles.

A fourteenth gate, on ``res_data`` and ``words_left`` with their exact load condition,
was built first and dropped: that condition holds ``res_ready``, which the workload
keeps high, so the gate was open in all 51,500 cycles and saved nothing. A version that
added a test of the header against the fit's number to the enable opened in 32 cycles,
for about 0.23 mW more, and was not taken, since its condition rests on the header's
coding.

Seeds 1 to 128 of the four sweep runs pass in both simulators (1,024 runs, 216 s), the
copies with each unit's gates one cycle late fail their own assertions in both, and
lockstep with 1.1's records is 12 of 12 on the RTL and on the synthesized netlist.

The tree stage
--------------

On a first 2.4 placement (before the result gate was dropped) the builder gave these
trees. Spreads are those of the register clock pins at the tree stage, before and
after the RAM branches, and the clock figure is that stage's ``report_power`` at the
slow corner with the tool's default activity, which compares trees but measures no
workload.

.. list-table::
   :header-rows: 1

   * - builder options
     - leaves
     - registers (ns)
     - spread before / after branches (ns)
     - clock (mW, default activity)
     - own estimate, total / clock (mW)
   * - 2.3's (skew bound 0.3 ns)
     - 630
     - 1.293 to 1.414
     - 0.121 / 0.121
     - 5.97
     - 47.60 / 7.05
   * - sharper slew aim (load ratio 0.5)
     - 598
     - 1.252 to 1.339
     - 0.087 / 0.125
     - 7.70
     - 49.71 / 9.12
   * - sharper slew aim (load ratio 0.4)
     - 649
     - 1.329 to 1.400
     - 0.070 / 0.097
     - 8.97
     - not run
   * - slew limit 0.09 ns
     - 803
     - 1.292 to 1.406
     - 0.114 / 0.112
     - 6.69
     - not run
   * - skew bound 0.2 ns
     - 802
     - 1.261 to 1.353
     - 0.092 / 0.159
     - 6.59
     - 48.20 / 7.64
   * - skew bound 0.15 ns
     - 629
     - 1.220 to 1.352
     - 0.132 / 0.163
     - 6.02
     - not run
   * - skew bound 0.15 ns, load ratio 0.5
     - 676
     - 1.286 to 1.358
     - 0.072 / 0.142
     - 7.03
     - not run
   * - skew bound 0.1 ns
     - 650
     - 1.445 to 1.512
     - 0.067 / 0.077
     - 7.08
     - 49.18 / 8.54
   * - gated subtrees built first
     - 815
     - 1.317 to 1.406
     - 0.090 / 0.133
     - 6.61
     - not run
   * - gates' insertion ignored
     - 646
     - 0.942 to 1.866
     - 0.924 / 0.930
     - 6.11
     - not run

With the gates' insertion ignored, the 1,963 registers behind no gate came at 0.94 to
0.99 ns, and each gate's branch added 0.55 to 0.90 ns behind its clock pin. Feeding
the gates from nets early enough (0.1 to 0.4 ns) would need taps at the tree's root:
hung on ``clk`` and ``clknet_0_clk``, the gates delayed every other register by 0.3 ns.
The stage therefore keeps the builder's balance with its skew bound at 0.1 ns, the only
option whose spread stayed under 0.08 ns after the RAM branches, and its feed moves a
gate only where no register comes later. The own estimate on the workload's activity
puts the price of that bound at 1.5 mW of clock power at the tree stage (49.18 against
47.60 mW with 2.3's bound), which the goal leaves room for; a bound of 0.2 ns cost
0.6 mW but spread the registers over 0.159 ns after the RAM branches.

On the 2.4 placement the built tree has 1,998 registers behind no gate at 1.279 to
1.340 ns and the gated ones at 1.302 to 1.362 ns (``cts_gates_branches.rpt``). Six gates'
registers lie up to 22 ps above the latest register behind no gate (``g_lane[5]``'s
accumulator gate the latest), and no tap in reach took them inside without delaying
another register. Every gate's registers come 0.080 to 0.129 ns later than 2.3's latest
register on its built tree (1.233 ns), so that figure is missed; the tree as a whole
is 0.12 ns later than 2.3's.

Power at the tree stage, by the own estimate, fell from 55.80 mW (2.3) to 48.25 mW:
sequential 28.31 to 23.19, clock 9.28 to 7.69, RAMs 5.92 to 5.32, combinational 12.28
to 12.06.

The RAM branches
----------------

The step tried its two-buffer form for every RAM at the tree stage (3 to 9 trials a
RAM) and on global routes, and kept one buffer for all four, whose leads came nearer
the aim. Routed leads on the 2.4 block are 0.314 to 0.335 ns in the own clock-tree check, each
at least 51 ps under its ceiling (2.3: 8 ps), and the skew 0.400 ns (2.3: 0.442 ns).

A trial on the first placement took the two-buffer form for every RAM
(``ram_branch_near_forced``) through routing. Its routed leads, from the RAM clock
report on the routed database and its own extraction:

.. list-table::
   :header-rows: 1

   * - RAM
     - branch on global routes
     - lead, global routes (ns)
     - lead, routed (ns)
   * - ``u_coef``
     - ``sg13g2_buf_8`` + ``sg13g2_buf_8``
     - 0.162
     - 0.175
   * - ``u_delay``
     - ``sg13g2_buf_8`` + ``sg13g2_buf_8``
     - 0.213
     - 0.207
   * - ``u_sums_0``
     - ``sg13g2_buf_8`` + ``sg13g2_buf_8``
     - 0.205
     - 0.194
   * - ``u_sums_1``
     - ``sg13g2_buf_8`` + ``sg13g2_buf_4``
     - 0.301
     - 0.312

The second buffer takes about 0.1 ns off a lead, and routed leads came within 13 ps of
the global routes' figures. Three of the four fall under the 0.30 ns floor, since this
tree's taps lead by about 0.3 ns with one buffer already, so the form stays a fallback.

Hold cells and the stream
-------------------------

On 2.3's placement, hold repair with delay cells alone placed 585 cells at the tree
stage against 610 with buffers allowed; it took the 134 ``sg13g2_buf_1`` out for
``sg13g2_dlygate4sd1_1`` and some longer cells. The 2.4 block has 755 hold cells
(2.3: 800), one of them a buffer from the repair that setup repair runs. The flat pair
of two 2.4 instances keeps 0.475 ns of stream hold at the fast corner and 0.480 ns on
the models (2.3: 0.458 and 0.465 ns), read after the sizing stage.

The sizing stage
----------------

``repair_timing -recover_power`` on the routed block, with the stream inputs' cells
kept:

.. list-table::
   :header-rows: 1

   * - setup margin (ns)
     - cells resized
     - routed setup after (ns)
   * - 0.15
     - 782
     - +0.144
   * - 0.18
     - 601
     - +0.182
   * - 0.20
     - none: the repair ended 1 ps under its aim and was taken back
     - +0.333
   * - 0.25
     - none, as at 0.20
     - +0.333

At 0.18 ns the own estimate of the routed block went from 47.53 to 47.49 mW: the stage
saved 0.04 mW against the 0.3 mW estimated, since the cells with slack to give are
mostly on paths that switch little. It stays, as asked, with the margin that keeps
about 0.2 ns at sign-off; sign-off gave +0.348 ns at the slow corner, 0.17 ns above the
stage's own extraction.

Sign-off of 2.4 alone
---------------------

``signoff run signoff/nembus_aoa_g160_power.toml -j 8`` on the working build (16 min):

::

    figures: ... power_mw=46.673 period_ns=6.25 setup_slack_ns=0.34754 hold_slack_ns=0.10939 ...
    SIGNOFF FAIL nembus_aoa_g160_power (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Every check but the record passed; ``runs/signoff.csv`` had no row of the configuration
yet, and the release run writes it with ``--record``. The own estimate compares with
sign-off's figure as on 2.3:

.. list-table::
   :header-rows: 1

   * - stage
     - 2.3 estimate (mW)
     - 2.4 estimate (mW)
   * - tree stage
     - 55.80 (1.029 of sign-off)
     - 48.25 (1.034)
   * - routed, own extraction
     - 55.07 (1.015)
     - 47.49 (1.017)
   * - sign-off
     - 54.24
     - 46.67

2.3 against 2.4
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.3 (``release-2.3``)
     - 2.4 (``g160p-first``)
   * - power
     - 54.24 mW
     - 46.67 mW (-14.0%)
   * - internal, switching, leakage
     - 39.25, 14.99, 0.008 mW
     - 33.23, 13.44, 0.008 mW
   * - sequential, combinational, clock, RAMs
     - 27.92, 11.55, 8.85, 5.92 mW
     - 22.77, 11.30, 7.28, 5.32 mW
   * - lanes, clock tree, delay line, pilot loop, stream
     - 25.01, 8.79, 5.60, 4.06, 4.02 mW
     - 22.64, 7.19, 5.61, 3.89, 4.10 mW
   * - dwell sums, fit engine, test bus, coefficient RAM unit
     - 2.05, 1.77, 1.10, 1.06 mW
     - 0.64, 1.28, 0.06, 0.43 mW
   * - flops, clock gates
     - 3,994 (4,030 with spares), 10
     - 3,994 (4,030 with spares), 23
   * - clock buffers and branches
     - 1,021
     - 780
   * - hold cells
     - 800
     - 755
   * - placed cells, cell area
     - 35,285, 555,631 um2
     - 34,699, 553,653 um2
   * - setup, slow / typical / fast (functional)
     - +0.365 / +1.232 / +1.500 ns
     - +0.348 / +1.151 / +1.452 ns
   * - whole-path setup on the views, slow
     - +0.314 ns
     - +0.053 ns (``u_fit_engine.tick[1]`` to ``stage_y[0][26]``)
   * - hold, slow / typical / fast (all modes)
     - +0.260 / +0.159 / +0.083 ns
     - +0.303 / +0.193 / +0.109 ns
   * - skew, slow / fast
     - 0.442 / 0.194 ns
     - 0.400 / 0.173 ns
   * - register spread, slow
     - 0.130 ns
     - 0.110 ns
   * - insertion, slow / fast
     - 1.220 / 0.514 ns
     - 1.309 / 0.553 ns
   * - RAM leads, slow (least room under a ceiling)
     - 0.349 to 0.370 ns (8 ps)
     - 0.314 to 0.335 ns (51 ps)
   * - stream hold, flat / models, fast
     - 0.458 / 0.465 ns
     - 0.475 / 0.480 ns
   * - wire length
     - 1,896,988 um
     - 1,866,759 um
   * - IR drop
     - 1.98 mV
     - 2.41 mV

The lane's share fell by the holding registers (2.1 mW of flops); the test bus by
nearly all of its 1.1 mW; the dwell sums by 1.4 mW. The coefficient unit's RAM took
0.60 mW less, since its inputs no longer follow the stream between writes, a saving
that the estimate had not counted. The clock tree fell by 1.6 mW, more than the
1.3 mW estimated for the leaves behind the gates, with 241 fewer clock cells.

Not run
-------

No tree with a trunk of its own for the gates was built, so 2.3's absolute
1.233 ns stays missed. The estimate's activity comes from the project's simulator,
whose random numbers differ from sign-off's Verilator run, and sign-off's activity
leaves 98 stream input bits idle (the estimate's record, ``build/power_estimate``).
