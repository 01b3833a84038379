Global route congestion at the south pin gap
============================================

Global routing of the clock tree database plans with 65% of Metal2's capacity cut,
50% of Metal3's and 15% of Metal4's and Metal5's, which keeps room in the rows for pin
access. With those cuts it ends a few tracks over the planned capacity, always in the
same place::

  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          107035         37417           34.96%             0 /  2 /  5
  Metal3          187599         59755           31.85%             4 /  0 /  9
  Metal4          261323         71912           27.52%             0 /  1 /  3
  Metal5          374236         84991           22.71%             1 /  0 /  4

No gcell edge is over its physical track count, and detailed routing closed with no
violations in every run below. The overflow is therefore against the planning
capacity only, but it is not zero, and it is left open.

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
