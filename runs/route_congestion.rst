Global route congestion at the south pin gap
============================================

Global routing of the clock tree database plans with 65% of Metal2's capacity cut,
50% of Metal3's and 15% of Metal4's and Metal5's, which keeps room in the rows for pin
access. With those cuts it ends a few tracks over the planned capacity, always in the
same place. The global router reported that 13 gcell edges exceed the adjusted
capacity by 16 tracks and that all of them have free tracks, with this use of the
layers (Tools, section Logs):

.. list-table:: Global route of the clock tree database, first floorplan
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - congestion, max H / max V / total
   * - Metal2
     - 107,035
     - 37,417
     - 34.96%
     - 0 / 2 / 5
   * - Metal3
     - 187,599
     - 59,755
     - 31.85%
     - 4 / 0 / 9
   * - Metal4
     - 261,323
     - 71,912
     - 27.52%
     - 0 / 1 / 3
   * - Metal5
     - 374,236
     - 84,991
     - 22.71%
     - 1 / 0 / 4

No gcell edge is over its physical track count, and detailed routing closed with no
violations in every run below. The overflow is therefore against the planning
capacity only, but it is not zero. It was left open at first and is removed by the
floorplan change recorded under Fix in the floorplan below.

Where and why
-------------

The overflowing edges lie at the west end of the coefficient RAM's pin edge, at about
x 690 to 756 um and y 115 to 158 um, and a few further up the south pin gap (x 630 to
680 um, y 200 to 245 um). Most are horizontal, on Metal3 and Metal5. The nets through
them are the test bus write data (``u_mbist_bus.bist_din``) on its way from the
registers at the ``mbist_wdata`` pins to the coefficient RAM, the RAM's read data on
its way back to the test bus read multiplexer next to the ``mbist_rdata`` pins, and the
buffers of both. These 128 bits enter the RAM's pin band from the west, where the
planner has about 21 horizontal tracks per gcell row. The rows in that
corner are about 95% full, against about 60% elsewhere.

The overflow is already there on the placed database, before this stage adds anything:

.. list-table:: Global route probes along the clock tree stage
   :header-rows: 1

   * - database
     - tracks over planning capacity
   * - placed
     - 18
   * - after the tree
     - 15
   * - after setup repair
     - 10
   * - after hold repair
     - 16

Trials
------

Each trial reran the clock tree stage and global routing, or placement as well where
noted. None of them was kept.

.. list-table::
   :header-rows: 1

   * - trial
     - tracks over, first route
     - result
   * - none (the flow as it stands)
     - 16
     - 14 after the incremental route of hold repair
   * - one free site beside each cell in 36 um bins over 85% full, then legalising
     - 16
     - cells moved 0.1 um on average, and the planner does not count cells at all
   * - lighter cuts in the cell-free bands along the RAM pin edges
     - 34
     - a region adjustment here only lowers capacity further
   * - Metal1 added as a routing layer
     - 17
     - no gain
   * - 100 congestion iterations, or routing without timing
     - 16, 13
     - no gain
   * - soft blockage at 45 to 50% density over the coefficient RAM's west corner, in placement
     - 3 to 6
     - 0 to 2 after the incremental route, and the overflow moved to the delay line's end of the gap
   * - soft blockage at 50 to 55% over the whole south gap, in placement
     - 2 to 21
     - 1 to 2 after the incremental route

A placement density cap near the coefficient RAM is the fix at its source, but the
results depend heavily on each new global placement, and no setting removed the
overflow reliably. A flat cut of 0.3 on every layer, the other setting that is known
to suit this kit, still left 8 tracks. The placement is therefore unchanged for now.

The lasting fixes lie in the floorplan: keep the test bus pins about 40 um clear of the
coefficient RAM's corner, or give the pin gap and the RAM's west end a channel without
rows. Both change the pin plan and the placement, and need the floorplan check and a
new placement run.

Fix in the floorplan
--------------------

The cause lies in where the test bus meets the coefficient memory. The memory's
write data, test write data and read data pins are spread along its whole 784 um pin
edge, from x 722 um eastward, and that edge faces the core at y 123 um. The south pins
sat centred in the gap, running up to x 695 um, and their registers were stacked on
the free sites nearest each pin, so the test bus data registers filled the gap from
the die edge to y 147 um. Each of the 128 nets between them and the memory therefore
had the top of its bounding box at the memory's pin edge. The router laid their
horizontal legs through the one or two gcell rows just above the memory's west corner,
where the rows were also full of test bus multiplexer cells and buffers.

Three changes take the nets out of that corner. None of them moves the stream pins,
and the utilisation at global placement stays at 52.88%.

* ``flow/floorplan.tcl`` leaves a channel without rows 30 um wide beside the
  coefficient memory's west end, from the core's edge to 30 um above the memory's pin
  edge, so that no cell takes the corner.
* ``flow/floorplan.tcl`` ends the south pin group 40 um short of the memory instead of
  centring it in the gap. The group now runs from x 526 to 679 um, in the same
  order.
* ``flow/port_registers.tcl`` stacks the 128 test bus data registers around a height
  30 um above the memory's pin edge rather than from their pins. They now stand
  between y 98 and 208 um, so their wires reach the memory's pins from above at many
  heights. Their port paths take up to about 200 um of wire inside a 4.1 ns budget.

After the change the first global route of the routing stage ends clean, and the
incremental route after hold repair adds nothing:

.. list-table:: First global route of the routing stage, new floorplan
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
     - congestion, max H / max V / total
   * - Metal2
     - 107,041
     - 37,655
     - 35.18%
     - 0 / 0 / 0
   * - Metal3
     - 187,599
     - 59,039
     - 31.47%
     - 0 / 0 / 0
   * - Metal4
     - 261,335
     - 72,549
     - 27.76%
     - 0 / 0 / 0
   * - Metal5
     - 374,245
     - 85,604
     - 22.87%
     - 0 / 0 / 0

Each change alone was not enough. The trials below ran the whole chain from the
floorplan, and most were repeated with other placement draws (``-random_seed`` of
global placement), since one draw can hide or show a single track. The figures are
tracks over the planning capacity after the first global route and after the
incremental route of hold repair.

.. list-table::
   :header-rows: 1

   * - floorplan
     - draw 1
     - other draws
   * - as before
     - 21, 16
     - 25, 20 and 31, 30
   * - pins 40 um clear
     - 11, 4
     - 
   * - pins clear and the channel
     - 1, 0
     - 2, 1 and 8, 3
   * - registers raised 30 um only
     - 4, 2
     - 0, 0
   * - pins clear and registers raised 30 um
     - 7, 3
     - 1, 0 and 1, 0 and 0, 0
   * - pins clear, channel, registers raised 20 um
     - 2, 1
     - 2, 1 and 16, 8
   * - middle gap 232 um, pins clear, channel, registers raised 30 um
     - 1, 1
     - 1, 0 and 0, 0 and 0, 0
   * - all three changes, as kept
     - 0, 0
     - 0, 0 in four draws, 1, 0 in one

With the registers raised only 20 um, the overflow moved to the delay line's east
corner, where the registers then crowded. Widening the gap to 232 um moved the delay
line west and gained nothing.

Before and after
~~~~~~~~~~~~~~~~

Slack, clock and port figures are from the sign-off command, with ``--only slack,
clocks`` after the change. The rest is from the flow's logs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tracks over capacity, probe of the placed database
     - 13
     - 3
   * - tracks over capacity, first global route
     - 21
     - 0
   * - tracks over capacity, after hold repair
     - 16
     - 0
   * - worst setup slack, slow
     - 1.468 ns
     - 1.359 ns
   * - worst hold slack, fast
     - 0.066 ns
     - 0.050 ns
   * - worst hold slack, slow
     - 0.224 ns
     - 0.248 ns
   * - clock skew, slow
     - 0.116 ns
     - 0.144 ns
   * - port register skew, slow
     - 0.059 ns
     - 0.095 ns
   * - clock buffers
     - 804
     - 653
   * - router violations
     - 0
     - 0
   * - cell and RAM area (without fill)
     - 834,480 um2
     - 834,208 um2

The setup and hold figures moved with the new placement draw, not with the south gap.
The worst setup path is in lane 4 (``term_im[1]`` to ``holding_q[24]``), and the worst
hold path at the fast corner runs from ``u_dwell_sums.acc_din[1]`` into sums bank 0,
whose hold repair ends at the flow's margin of 0.1 ns on the global routes. The flow's
own reports of three placement draws of the old floorplan already spread from 0.046 to
0.075 ns of fast hold slack.

Not checked here
~~~~~~~~~~~~~~~~

DRC, LVS, antennas, the power grid and IR drop were not run by the sign-off command on
the new layout, only slack and clocks. The router's own DRC check and the antenna
check of the final stage were clean.

