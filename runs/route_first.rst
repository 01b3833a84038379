Clock tree, routing and GDS
===========================

These runs took the placed database (29,361 cells of the first synthesis, 3,994 scan
flops in eight chains) through the clock tree, timing repair, global and detailed
routing, fill and the GDS merge (``make gds``). Each routed result was then judged by
the sign-off command with ``--only slack,electrical,clocks,routing,antenna``. The
whole chain takes well under a minute on 8 threads.

Clock tree
----------

The tree is built from ``clk`` on the south edge with leaves of at most 8 pins, the
kit's fanout limit, and a skew bound of 0.3 ns, half the specification's 0.6 ns. In the
first run the tree builder placed 692 clock buffers and reported a latency of 1,061.9
to 1,348.4 ps, a skew of 286.5 ps, a largest slew at a register of 91.7 ps and
81,068 um of clock wire (Tools, section Logs).

The four RAMs' clock pins come out as the earliest sinks, about 0.2 ns ahead of the
registers' mean arrival at the slow corner. The specification allows such early
clocking for the RAMs' hold and read paths, and it stays inside the skew bound.

Hold into the RAMs
------------------

Right after the tree, 708 endpoints were below the hold margin of 0.1 ns, the worst at
-0.50 ns at the slow corner (``u_coef.u_ram/A_DIN[32]``) and -0.25 ns at the fast
corner. One repair with both corners loaded added 797 hold cells and left every
endpoint at 0.1 ns or more. All 476 timed RAM inputs meet hold. Because the RAM clocks arrive
early, far fewer delay cells were needed than the two per input that the
specification budgets in its section Memory hold:

.. list-table:: RAM inputs after the tree (first run)
   :header-rows: 1

   * - delay cells in front
     - inputs
   * - 0
     - 205
   * - 1
     - 214
   * - 2
     - 57

Most inputs with no delay cell have one to five buffers in front of them, from hold
repair or from the placement's slew repair. The per-pin list is in
``build/pd/reports/cts_ram_inputs.rpt``.

Sign-off of the first route
---------------------------

Global routing ended with overflow against the planning capacity at the south pin gap,
which is the subject of the record on global route congestion. Detailed routing
closed with no violations, and fill, antenna and the router's own DRC check were
clean. The sign-off run then failed one item::

  PASS  antenna      1 of 1 items passed, 36 s
  FAIL  electrical   27 of 28 items passed, 84 s
          fail port_buffers: 24 ports meet logic with no buffer or pad between: mbist_rdata[0], mbist_rdata[10], mbist_rdata[11], mbist_rdata[1], mbist_rdata[24] and 19 more
  PASS  slack        57 of 57 items passed, 84 s
  PASS  clocks       15 of 15 items passed, 144 s
  PASS  routing      6 of 6 items passed, 159 s

The port registers sit right at their pins, and the flow put no buffer between a port
and its register. Most ports passed only because hold repair had happened to place a
delay cell at them. The 24 that failed were 17 ``mbist_rdata`` bits, whose register
output also feeds the test bus read multiplexer, plus ``res_ready``, ``res_valid``,
``rst_n``, two ``scan_in`` and four ``scan_out`` bits.

The clock tree step now puts an ``sg13g2_buf_4`` at every signal port except ``clk``
(474 ports) before the tree is built, and marks them ``dont_touch`` so that setup
repair cannot take them out of the tight ``res_ready`` path again. In a first try
without that mark, repair had removed the buffers on ``res_ready`` and ``rst_n``.

A report of our own also went wrong once. Its timing after extraction read no wires,
because the extraction is only seen by the timer once its SPEF is read back, and it
showed a hold slack of -0.47 ns. The final stage now reads the SPEF back before it
reports.

Before and after
----------------

Slack, clock and port figures are the sign-off run's (slow corner for setup, fast for
hold unless stated). The cell counts and overflow are from the flow's logs.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - with port buffers
   * - electrical check
     - 27 of 28 (port buffers)
     - 28 of 28
   * - worst setup slack, slow
     - 1.315 ns
     - 1.468 ns
   * - worst hold slack, fast
     - 0.061 ns
     - 0.066 ns
   * - worst hold slack, slow
     - 0.253 ns
     - 0.224 ns
   * - mean clock arrival at the registers, slow
     - 1.256 ns
     - 1.393 ns
   * - port register skew, slow
     - 0.045 ns
     - 0.059 ns
   * - clock slew at the registers, typical
     - 54 ps
     - 70 ps
   * - clock buffers
     - 692
     - 804
   * - hold cells
     - 835
     - 663
   * - global route overflow after hold repair
     - 14 tracks
     - 16 tracks
   * - router violations
     - 0
     - 0
   * - cell and RAM area (without fill)
     - 828,852 um2
     - 834,480 um2

The port buffers also take over part of the hold padding on the input ports, which is
why the hold cells fell by 172.

Other checks on the routed result
---------------------------------

The clock tree check on the final DEF, with the sign-off run's extracted parasitics,
passed at both corners: insertion 1.533 ns and skew 0.285 ns at the slow corner, and
0.655 ns and 0.123 ns at the fast one. The scan shift simulation passed on the routed
netlist (eight chains of 499 or 500 flops), and the equivalence check proved the routed
netlist equal to the RTL with ``scan_en`` held at 0.

Not checked here
----------------

DRC and LVS of the GDS, the power grid, IR drop, power and the remaining sign-off
checks were not run. The flow's own timing reports use one extraction for both corners,
whereas sign-off extracts each corner with its own rules, so the sign-off figures
above are the ones to go by.
