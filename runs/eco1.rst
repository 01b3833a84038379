Release 1.1 ECO (eco1)
======================

The first functional ECO puts the written row-group count G into header bits
``[21:16]`` (nembus-aoa specification, section Release 1.1). It was developed and run
in the working tree from commit 0e55eee to 7d2e901, on the 1.0 routed database that
``make`` rebuilds from the 1.0 scripts. The figures below are from the ECO stage of
commit 7d2e901 (``make eco1``, ``make eco1-path``) and from the sign-off of the same
layout in run release-1.1, since the stage gives the same database each time.

Count path before the ECO
-------------------------

``make eco1-path`` adds the count to the 1.0 database, places it and routes it
globally, and stops before any repair. The written flags lie at x = 650 to 730 um and
y = 720 to 855 um, and the six result-word registers at the north pins near
x = 1,300 um. The count path from the flags read +0.793 ns at the slow corner on
global routes::

  fit_written[8] CLK to Q                  0.52 ns    1.67
  count, 15 cells (adder tree of 5 levels)  3.84 ns    5.51
  600 um to the header select, and select  1.52 ns    7.03
  library setup time                       0.51 ns
  slack                                                +0.79

The count itself took 3.84 ns, inside the 3.7 to 4.3 ns of the budget, and the count,
its wires and the select took 5.36 ns of the 6.0 ns derived (E3). The worst of the six
registers at that point was ``res_data[21]`` at +0.326 ns, on the path from the
``res_ready`` port (3.4 ns budget) through the new select cells, not from the count.

The ECO stage
-------------

The resynthesized copy came out at 29,304 cells against 29,049, and its cones of the
six registers hold 272 cells, read back to 114 source nets (32 written flags, 69 bits
of the three sums, ``words_left``, the memory-test enables, ``res_valid``,
``res_ready`` and the registers' own outputs). The synthesizer's structure differs from
the 1.0 netlist's, so only 22 of the 272 cells matched an existing cell and 250 were
added. The six D pins were rewired, and 20 start cells were left without a load and
removed, all in the old cones of those bits::


  _26019_ xnor2_1   _26020_ a22oi_1   _26021_ inv_1     _26023_ nand2_1
  _26026_ or2_1     _26027_ nand2_1   _26028_ a21oi_1   _26029_ a21o_1
  _26032_ xnor2_1   _26033_ nand2_1   _26034_ o21ai_1   _26037_ o21ai_1
  _26039_ and3_2    _26040_ a21o_1    _26049_ nand2_1   _26050_ a21oi_1
  _26051_ a21o_1    _26055_ a21oi_1   _26056_ a22oi_1   _26057_ inv_1

The removed cells' sites were filled, and each new cell took the filler run nearest
the middle of the cells it connects to. Repair then ran with every start cell and
untouched net held. ``repair_design`` found four fanout violations, on flag outputs
that gained the count's loads, and inserted 25 buffers in 17 nets. Setup repair to
1.2 ns resized 20 of the new cells up. It also listed 99 endpoints under 1.2 ns, most
of them 1.0 paths that it could not touch and left as they were. Hold repair was not
needed: the six registers had 0.44 ns or more at both corners. The 39 cells that repair
added or resized went onto filler sites again.

The router took the 429 touched nets incrementally. Global routing left 15 tracks of
overflow and rerouted the nets around it, and detailed routing went from 232
violations to none in four passes. The checks of the routed block found no antenna
violation, no routing rule violation and no cell off the grid or overlapping.

.. list-table::
   :header-rows: 1

   * - figure
     - own record
     - sign-off frozen check
     - bound
   * - cells added, fillers aside
     - 275 (250 cone cells, 25 buffers)
     - 275
     - at most 306
   * - cells removed, fillers aside
     - 20
     - 20
     - at most 122
   * - start cells moved
     - 0
     - 0
     - 0
   * - start cells resized
     - 0
     - 0
     - 0
   * - fillers removed and added
     - 345 and 257
     -
     -
   * - nets rerouted
     - 429 touched
     - 539
     -

The frozen check held ports, pins, pin order, outline and clock tree to the 1.0 routed
layout with no change. Its count of rerouted nets includes the neighbours that the
global router moved around the overflow and the detailed router ripped up.

Views
-----

After the view scripts took the database folder from make, the 1.0 views were rebuilt
and all 18 files (GDS, LEF, netlist, three SPEFs, six Liberty models and six SDCs)
equal the earlier ones byte for byte. The 1.1 views, built from the ECO database,
pass the views, abutment (models and flat), stream-pin, hand-off SDC, LEF antenna,
scan-chain, clock-tree and four-state checks, and the 1.1 hand-off netlist is proved
equal to the resynthesized copy. The LEF comparison with 1.0 passed::

  PASS lef_compare: nembus_aoa outline, 477 pins and their antenna figures match, keep-out clear on Metal1, Metal2, Metal3, Metal4
  INFO OBS Metal2: 91 removed, 88 added
  INFO OBS Metal3: 110 removed, 111 added
  INFO OBS Metal4: 128 removed, 97 added
  INFO OBS Metal5: 180 removed, 117 added
  lef_compare: pins 477 before 477 after, 477 compared, pin shapes 592 compared, antenna figures 2420 compared, OBS shapes 6370 before 6274 after 922 differing

Before and after
----------------

Sign-off figures of run release-1.1 for both configurations, on the same 1.0 build
and its ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, func, slow corner
     - +1.305 ns
     - +0.717 ns
   * - hold, slow and fast corners
     - +0.219 and +0.067 ns
     - +0.219 and +0.067 ns
   * - cell area, RAMs included
     - 541,232 um2
     - 543,689 um2
   * - synthesized cells
     - 29,049
     - 29,304
   * - wire length
     - 1,860,700 um
     - 1,887,530 um
   * - power, workload run
     - 44.43 mW
     - 44.43 mW
   * - static IR drop
     - 0.14% (1.72 mV)
     - 0.14% (1.72 mV)
   * - clock latency and skew, sign-off figures
     - 1.106 and 0.079 ns
     - 1.107 and 0.082 ns

The new worst setup path runs from ``words_left[0]`` through the re-added sum select
and rounding carry to ``res_data[20]``::

  u_fit_engine.words_left[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   1.6582
  eco1_cell_1/X (sg13g2_and2_2)                                 1.9748
  eco1_cell_2/Y (sg13g2_inv_2)                                  2.2710
  eco1_cell_12/Y (sg13g2_inv_2)                                 2.7478
  fanout21521/X (sg13g2_buf_2)                                  3.3138
  fanout21522/X (sg13g2_buf_2)                                  3.8096
  ...
  eco1_cell_232/Y (sg13g2_o21ai_1)                              7.1708
  u_fit_engine.res_data[20]$_DFFE_PN0P_/D                       7.1807
  data required time                                            7.8978
  slack (MET)                                                   0.7172

The word select fans out to the select of 23 bits of each of the three sums, which
1.0 already decodes in its own logic. Because the ECO matches cells by structure and
the resynthesized decode differs, the decode and its two fanout buffers came in
again. The count path from the written flags read +1.082 ns in the layout tool's
timing after routing, and is not among the worst paths that sign-off reports.

Not run
-------

The cone matching compares structure only, so logic that the resynthesized copy
builds in another form is added again; no functional matching was tried. The memory-
test hold that the new cones read is decoded again next to the memory-test registers
at the south edge and runs about 700 um north, as the picture ``doc/layout_eco1.png``
shows. A second placement pass that moved each cell to the middle of its drivers and
loads was tried on that decode and left the wire as long, spread over the chain's
inverters, and cost six more buffers and 0.07 ns of setup, so it was not kept.
Density rules were not run, as for 1.0. The ECO was not tried on a database other
than the one that the 1.0 scripts rebuild.
