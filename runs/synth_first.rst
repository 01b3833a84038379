First synthesis
===============

This run synthesized the full RTL at the slow corner (1.08 V, 125 C) against the
functional constraints, with every register of the RTL kept. We counted the standard
cells of each unit, compared them with the plan's estimate and chose ``LANES``.

Cells per unit
--------------

The counts come from ``scripts/unit_cells.py``. Registers, clock gates and macros are
named after their RTL instance, and every other gate is counted with the unit whose
registers it feeds. The RAM wrappers go with their users: the delay line with the
pilot loop, the coefficient RAM with the fit engine and the two sums banks with the rest.

.. list-table:: ``LANES`` = 8
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - estimate
     - ratio
   * - lanes
     - 15,812
     - 1,920
     - 227,519
     - 18,000
     - 0.88
   * - pilot loop
     - 3,130
     - 317
     - 41,573
     - 4,000
     - 0.78
   * - fit engine
     - 6,653
     - 748
     - 92,625
     - 6,500
     - 1.02
   * - everything else
     - 3,762
     - 1,009
     - 75,000
     - 3,500
     - 1.07
   * - total
     - 29,357
     - 3,994
     - 436,717
     - 32,000
     - 0.92

The four macros add 292,401 um2. Within "everything else" the dwell sums take 2,323
cells, the configuration registers 615, the memory test bus 393 and the stream
registers 266. The folded fit engine lands on its estimate. The lanes come out 12%
under theirs, at 1,976 cells each.

Every one of the 3,994 register bits of the RTL has its own flip-flop, none merged or
dropped. Each lane keeps its own copies of the sample (16 bits) and of the reference
(8 bits I, 8 bits Q).

Lane count
----------

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - receivers served
     - lanes
     - total cells
     - against 32,000
   * - 4
     - 8
     - 10,665
     - 24,071
     - -25%
   * - 5
     - 5
     - 9,874
     - 23,257
     - -27%
   * - 6
     - 6
     - 11,912
     - 25,280
     - -21%
   * - 7
     - 7
     - 13,899
     - 27,317
     - -15%
   * - 8
     - 8
     - 15,812
     - 29,357
     - -8%

The RTL shares a lane between two receivers only when ``LANES`` divides eight (the
share is 8 / ``LANES``, rounded down). At 5, 6 and 7 lanes every lane serves one
receiver, and receivers ``LANES`` to 7 have no lane at all, so those builds cut
function and do not count. Of the two complete builds, ``LANES`` = 8 comes nearest
the estimate, 8% under it. We keep the planned eight lanes, with no padding.

Outline
-------

The cells average 14.9 um2, against the 17 um2 that the plan assumed. Scan adds about
14.5 um2 to each flip-flop, about 58,000 um2 for 3,994 of them, so the design at global
placement with the scan flops in holds about 494,700 um2 of standard cells and
787,100 um2 in all (estimate). At 53% that needs a core of about 1,485,100 um2, or
1,499,500 um2 with the keep-out, which is close to 1,500 x 1,000 um at 3:2. The
planned core of 1,545 x 1,030 um would read about 50%, outside the window of 52% to
54%, so the outline should shrink before RTL freeze.

Timing and equivalence
----------------------

The synthesis estimate, which includes wires from the metal layers and a clock tree,
meets 7.518 ns with 0.19 ns to spare. Its latest path runs through the fit engine's
shared CORDIC stage. A timing report with ideal clocks and fan-out wires, before any
repair, shows a worst slack of -0.80 ns and a total of -59.3 ns, mostly on the lanes'
8x8 products and the NCO phase accumulator. Layout will judge these.

The equivalence check proved the netlist equal to the RTL, with ``scan_en`` held at 0.
It does not look for glitches on clocks and resets in this run: the 25 register bits
that reset to 1 store their complement behind a clear, because the kit has no plain
flip-flop with a set pin, and the reset bypass multiplexer is built of gates. Both are
static in functional mode.

Not checked
-----------

Hold is not timed in synthesis. The counts are of the synthesized netlist, before scan,
the clock tree and repair buffers, which the layout adds.
