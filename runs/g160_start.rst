Release 2.0 starting point (g160-start)
=======================================

Before anything of the grade was built, release 1.1's routed block was timed as it
is under the grade's functional constraints (``constraints/g160/func.sdc``, 6.25 ns)
with ``make g160-baseline``, at commit 9d6f691. The script (``flow/g160/classes.tcl``)
reads the 1.1 hand-off netlist and its slow SPEF (the flow's extraction with the
capacitance scaled by 1.12), sorts the failing endpoints by the class of their worst
path, and gives each class's count, worst slack and worst path. A second table gives
the worst slack of every named class whether it fails or not. The same script on
sign-off's own slow extraction of the 1.1 layout (from run release-1.1) read 115
failing endpoints and -0.697 ns, with the classes in the same order.

Failing endpoints
-----------------

181 endpoints fail, worst -0.709 ns, total -19.843 ns::

  class                   count   worst  worst path
  register u_fit_engine      48  -0.709  words_left[0] -> res_data[20]
  port res_ready              2  -0.329  res_ready -> res_data[16]
  register u_pilot_loop      17  -0.311  mixer_re[3] -> lock_level[15]
  register g_lane[0..7]     110  -0.249  term_re[0] -> holding_i[24] (lane 4)
  count G                     1  -0.152  fit_written[0] -> res_data[17]
  register u_dwell_sums       3  -0.047  set_first -> acc_din[22]

Every class that fails lies within a few tenths of a nanosecond, as the 1.0 margin of
+1.305 ns against a cut of 1.268 ns predicts, except the result word. Its worst path
is the one that release 1.1's ECO left (words_left through the re-added sum select to
``res_data[20]``), and the count and ``res_ready`` fail through the same ECO cells at
the north pins. The count's own worst path reads -0.519 ns to ``res_data[20]``. On the path
of the failing endpoint above, the flag's clock-to-output takes 0.48 ns and the adder
tree 2.91 ns, then one ``sg13g2_a21oi_1`` of the ECO drives the 600 um run to the
header select in 1.24 ns (118 fF, 1.52 ns slew), and the select takes 1.01 ns.

Classes that do not fail
------------------------

::

  ram_read u_coef      +0.389    port stream_in    +1.992    port test_bus_in   +0.972
  ram_read u_delay     +0.474    port stream_out   +2.265    port test_bus_out  +0.992
  ram_read u_sums_0    +0.269    port sum_beam     +1.251    port reset         +3.615
  ram_read u_sums_1    +0.229    port results      +1.732

The RAM read paths meet 6.25 ns on 1.0's tree, whose macro branch already clocks the
RAMs about 0.1 to 0.2 ns before their read registers. They keep only 0.23 to 0.47 ns,
the least of any class that passes, and extraction or a new tree can take that.

Order of the fixes
------------------

1. Synthesis at 6.25 ns and a new placement, for the unit register paths (lanes,
   pilot loop, fit engine, dwell sums), which miss by under 0.35 ns.
2. The result word, the count and ``res_ready``: first a new placement of the
   synthesized count, then a register on G if the placed path still fails.
3. The clock tree: a designed lead of the RAM clock pins over their read registers, to
   keep the RAM read paths in hand.

Not run
-------

Hold was not sorted, since the period does not change it. The grade's shift and
capture modes were not timed on the 1.1 block.
