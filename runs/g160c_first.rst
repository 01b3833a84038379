Release 3.0 first layouts (g160c-first)
=======================================

Release 3.0's layouts after its outline was frozen (run ``g160c-outline``): the full
flow on the frozen floorplan, a sign-off run of it, the RAM branches set again, and
the own checks and sign-off of the layout that the release builds. The working build
was made by ``make build-3.0`` and ``make signoff-checks-g160c`` from commit 6ee0012
(first layout) and 5cc5cf4 (the release's layout), the sign-off runs by
``signoff run signoff/nembus_aoa_g160_compact.toml -j 8`` on it, and trials in scratch
folders (``G160C`` and ``G160C_TRIAL``). Figures are at the slow corner unless named.
The 2.4 figures are run ``g160p-first``'s, whose build the clean build of run
``release-2.4`` equals file for file, except where a row names another source.

The first layout
----------------

The first full flow on the frozen floorplan routed with no detailed routing violation
and no antenna violation (``runs/g160c_outline.rst``, section The full flow on E). A
sign-off run of it on the working build passed 30 items and failed only ``record``,
since ``runs/signoff.csv`` had no 3.0 row yet: setup +0.323 ns, hold +0.057 ns
(shift and capture modes at the fast corner, ``bist_addr[7]`` into the coefficient
memory), 46.24 mW. Its own checks then failed on the RAM leads: the coefficient
memory's clock led its read registers by 0.276 ns and the delay line's by 0.295 ns,
under the 0.30 ns floor that 2.3 and 2.4 hold (``check-clock-tree-g160r``).

The routing stage chooses each RAM's branch again on the global routes and aims it at
the window's middle (0.325 ns) plus a drop from global to detailed routes. 2.4's
setting takes that drop as -0.02 ns for every RAM, which 2.3's first layout measured.
On the first 3.0 layout the leads moved differently by RAM, read from the routing
log and from ``make g160c-ram-clock`` on the views' slow SPEF:

.. list-table::
   :header-rows: 1

   * - RAM
     - first layout, global routes (ns)
     - first layout, routed (ns)
     - routed less global (ns)
     - drop taken in 3.0 (ns)
     - release layout, global routes (ns)
     - release layout, routed (ns)
   * - ``u_coef``
     - 0.296
     - 0.276
     - -0.020
     - 0.02
     - 0.359
     - 0.363
   * - ``u_delay``
     - 0.315
     - 0.295
     - -0.020
     - 0.02
     - 0.336
     - 0.320
   * - ``u_sums_0``
     - 0.312
     - 0.310
     - -0.002
     - 0.00
     - 0.315
     - 0.308
   * - ``u_sums_1``
     - 0.299
     - 0.310
     - +0.011
     - -0.01
     - 0.312
     - 0.318

The two south RAMs' branches, which reach them across the crowded south edge, lost
about 0.02 ns between global and detailed routes, and the north ones did not. 3.0 takes
each RAM's measured drop, rounded to 10 ps (``flow/g160_compact/ram_branch.tcl`` and
``ram_branch_route_drop_by_ram`` in 3.0's settings); 2.4's stage and settings are
unchanged. On the release's layout all four leads lie between 0.308 and 0.363 ns, at
least 21 ps under their ceilings (delay line 0.342 ns, bank 0 0.332 ns, bank 1
0.377 ns, coefficient memory 0.416 ns), with skew 0.429 ns. Each branch found a new
tap with the new aims, so the routed-less-global figures of the release's layout
(+0.004, -0.016, -0.007 and +0.006 ns) are not those of the first: the drops are one
layout's measure, and a later layout of 3.0 should read its leads again.

The release's layout
--------------------

Stages, 8 threads, in the working build at 5cc5cf4: 2.4's netlist copied, floorplan,
scan, grid, placement with the spare step, tree, routing, fill and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0
   * - global route after the tree: usage Metal2 / Metal3 / Metal4 / Metal5
     - 41.4 / 36.4 / 33.7 / 28.8%
   * - overflow, first global route (tracks)
     - 9 (Metal3 6, Metal5 2, Metal2 1); 2 after the incremental routes, rerouted with
       5 gcell edges over the adjusted capacity, all with free tracks
   * - detailed routing
     - 235 violations after the first pass, 0 after the sixth; 0 antenna violations
   * - flow timing, routed
     - setup +0.302 ns slow, hold +0.200 ns slow and +0.065 ns fast
   * - clock tree, flow timing
     - 4,035 sinks, insertion 0.926 to 1.354 ns slow, skew 0.428 ns slow, 0.149 ns fast
   * - gated registers at the tree stage
     - 0.104 to 0.140 ns later than 2.3's 1.233 ns, none later than the latest register
       behind no gate (2.4: 0.080 to 0.129 ns, six gates up to 22 ps over it)

The maps of 2.4's and 3.0's placements, by ``flow/g160_compact/maps.tcl`` and
``scripts/map_regions.py``, over the middle band between the RAM halos (x 10 to
1,410 um and y 150 to 780 um in 3.0, x 10 to 1,497 um and y 150 to 874 um in 2.4):

.. list-table::
   :header-rows: 1

   * - map, middle band
     - 2.4
     - 3.0
   * - placement density, mean
     - 59.8%
     - 62.0%
   * - placement density, bins at 90% or more
     - 2.8%
     - 3.4%
   * - congestion of the map's own global route, mean
     - 64.2%
     - 67.3%
   * - congestion, bins at 90% or more
     - 2.3%
     - 2.8%

Both maps peak at 100% at the RAMs' edges and in the rows beside them, so the peak
figure does not tell the two apart; the share of crowded bins does.

Views against sign-off
----------------------

Review row U5 asks that 3.0's views time within 50 ps of sign-off's worst setup, or
that the record give the cause. The views' whole-path setup of 3.0
(``check-view-setup`` on the 3.0 views, with sign-off's cell Liberty) is +0.315 ns on
``u_sums_0.u_ram/A_DOUT[20]`` to ``u_sums_0.dout[20]``, a RAM read, and sign-off's
worst is +0.318 ns on ``u_sums_0.u_ram`` to ``u_sums_0.dout[25]``, 3 ps apart. 3.0 runs no sizing stage, so its long logic paths keep their margin,
and both timings end on the RAM reads. The views still use the router's extraction
and the wire estimate's cut resistances (``runs/g160p_view_setup.rst``), which read the
long logic paths about 0.09 ns slower than sign-off; on 3.0 those paths are not the
worst.

2.4 against 3.0
---------------

3.0's figures come from run ``release-3.0``'s clean build, whose 3.0 results equal this
working build's file for file (run record ``release_3_0``), and from its sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.4
     - 3.0
   * - outline
     - 1,507.20 x 1,009.26 um, 1,521,157 um2, 1.49:1
     - 1,420.80 x 914.76 um, 1,299,691 um2, 1.553:1 (-14.6%)
   * - utilisation at global placement
     - 53.63%
     - 62.94%
   * - placement density, middle band: mean, bins at 90% or more
     - 59.8%, 2.8%
     - 62.0%, 3.4%
   * - global route after the tree: usage Metal2 / Metal3 / Metal4 / Metal5
     - 34.7 / 29.6 / 27.9 / 24.4%
     - 41.4 / 36.4 / 33.7 / 28.8%
   * - overflow by layer, first global route after the tree
     - 1 track
     - 9 tracks: Metal3 6, Metal5 2, Metal2 1; none left unrouted after the incremental routes
   * - wire length, routed
     - 1,866,759 um
     - 1,850,338 um (Metal2 367,066, Metal3 547,086, Metal4 435,720, Metal5 500,466 um)
   * - cells, synthesized / placed, cell area
     - 29,427 / 34,699, 553,653 um2
     - 29,427 / 34,722, 555,219 um2
   * - hold cells
     - 755
     - 783
   * - clock buffers and branches
     - 780
     - 758
   * - setup, slow / typical / fast (functional)
     - +0.348 / +1.151 / +1.452 ns
     - +0.318 / +1.246 / +1.498 ns, worst on ``u_sums_0`` reads
   * - setup, shift and capture, slow
     - not recorded
     - +15.68 ns
   * - hold, slow / typical / fast (all modes)
     - +0.303 / +0.193 / +0.109 ns
     - +0.263 / +0.149 / +0.066 ns, worst ``u_dwell_sums.acc_addr[5]`` into ``u_sums_1``
   * - whole-path setup on the views, slow
     - +0.301 ns (``check-view-setup`` with sign-off's cell Liberty, run ``g160p-view-setup``)
     - +0.315 ns, a ``u_sums_0`` read, 3 ps under sign-off's
   * - skew, slow / fast
     - 0.400 / 0.173 ns
     - 0.429 / 0.192 ns
   * - register spread, slow / fast
     - 0.110 ns / not recorded
     - 0.148 / 0.066 ns
   * - insertion, slow / fast
     - 1.309 / 0.553 ns
     - 1.390 / 0.577 ns
   * - RAM leads, slow (least room under a ceiling)
     - 0.314 to 0.335 ns (51 ps)
     - 0.308 to 0.363 ns (21 ps, the delay line)
   * - stream hold of two abutted instances, flat / models, fast
     - 0.475 / 0.480 ns
     - 0.490 / 0.495 ns
   * - power
     - 46.67 mW
     - 46.28 mW (-0.8%)
   * - internal, switching, leakage
     - 33.23, 13.44, 0.008 mW
     - 32.81, 13.46, 0.008 mW
   * - sequential, combinational, clock, RAMs, hold cells
     - 22.77, 11.03, 7.28, 5.32, 0.27 mW
     - 22.87, 11.05, 6.83, 5.32, 0.22 mW
   * - lanes, clock tree, delay line, stream, pilot loop
     - 22.85, 7.19, 5.73, 4.07, 3.89 mW
     - 22.66, 6.74, 5.59, 4.02, 4.18 mW
   * - clock tree cells by level (levels 6, 7, 8)
     - 100, 574, 65
     - 66, 314, 350
   * - static IR drop
     - 2.41 mV (0.20%)
     - 1.59 mV (0.13%)

The 2.4 powers by kind, unit and tree level are those of ``runs/g160p_power_breakdown.txt``
(run ``release-2.4``), and 3.0's of its own breakdown (``make power-breakdown-g160c``).
The script splits cells without a unit in their name among units in Python's hash
order, so each unit figure moves by up to about 0.15 mW between runs of the script
(lanes 22.66 to 22.81 mW on the same 3.0 run); kinds, levels and totals stay.
3.0 spends 0.45 mW less on the clock tree, with 22 fewer clock cells and more of them
at the last level (350 against 65); the tree stage and its settings are 2.4's, so the
difference comes from the new placement. Why the builder split the leaves that way
was not looked into. The slow corner's setup is 30 ps lower than 2.4's, on a RAM read
in both releases, and the typical and fast corners' are 46 to 95 ps higher; 3.0 runs no
sizing stage, which in 2.4 took about 0.3 ns from the long logic paths (run
``g160p-view-setup``). The causes of the 28 more hold cells and of the lower
fast-corner hold were not looked into; the hold repair's target and cells are 2.4's,
and the fast hold stays 66 ps above zero.

Not run
-------

No detailed route of the probes other than the chosen outline, and no fallback
floorplan with pins under a RAM (``runs/g160c_outline.rst``). No sizing stage on 3.0.
The views' extraction and cut resistances were left as 2.4's. The RAM drops were
measured on one layout only.
