Release 3.0 outline and south group probes (g160c-outline)
==========================================================

Release 3.0's outline (240 rows and 2,944 sites, die 1,420.80 x 914.76 um) was taken
from the review's row U1, and its south pin group at 0.48 um was probed at global route
before the floorplan was frozen. Each trial is 2.4's netlist through 3.0's floorplan,
scan, grid and placement stages and a global route with the routing stage's layer
adjustments (``make g160c-probe`` in a scratch folder, with a trial file of settings
named in ``G160C_TRIAL``), on two to three threads. The maps are OpenROAD's density and
congestion maps of the same placement with its own global route (``make g160c-maps``),
read by region with ``scripts/map_regions.py``.

Regions of the maps, in um: the south gap between the delay line and the coefficient
memory (x 490 to 626, y 0 to 140), the band above it (x 420 to 720, y 140 to 260), and
the coefficient channel (x 600 to 632, y 0 to 150). A crowded bin is one at 90% or more.

The trials
----------

.. list-table::
   :header-rows: 1

   * - trial
     - change from A
     - overflow (tracks)
     - tightest area
     - wire length (um)
     - crowded bins, south gap / above / channel
   * - A
     - 2.4's arrangement: delay line 60 um from the west edge, 160 pins in the middle gap
     - 1 (Metal3)
     - 106% at (533, 58), in the group
     - 2,466,172
     - 36.0% / 20.9% / 43.8%
   * - B
     - the router plans with 15% of Metal2 over the group
     - 18 (14 Metal2, 4 Metal3)
     - 101% at (605, 230)
     - 2,468,260
     - as A (same placement)
   * - C
     - two sites of padding each side of the 154 test bus cells
     - 4
     - 106% at (518, 72)
     - 2,452,883
     - 33.2% / 19.6% / 34.3%
   * - D
     - sum beam, clock and reset west of the delay line, 142 pins in the middle gap
     - 11 (9 Metal3)
     - 105% at (518, 43)
     - 2,446,540
     - 28.5% / 20.7% / 33.3%
   * - E
     - delay line 40 um from the west edge (middle gap 20 um wider)
     - 6
     - 104% at (533, 245), above the gap
     - 2,442,889
     - 24.4% / 16.7% / 25.7%
   * - F
     - B, C and D together
     - 22
     - 98% at (547, 245)
     - 2,449,242
     - 28.3% / 21.0% / 30.5%
   * - G
     - D with the delay line 50 um from the west edge
     - 11
     - 103% at (518, 43)
     - 2,446,787
     - 29.1% / 21.0% / 30.5%
   * - H
     - delay line 50 um from the west edge
     - 5
     - 107% at (518, 58)
     - 2,468,889
     - 28.3% / 17.5% / 30.5%

Every trial ends global routing with at most 22 tracks of overflow and its tightest
area within 98 to 107% of what detailed routing can fill, so the south group at 0.48 um
routes at global route in each arrangement and the fallback (pins under a RAM) was not
needed. The Metal2 cut (B) only moved overflow onto Metal2 around the group. The split
(D, G) left the tightest area in the group and added Metal3 overflow: the 142 test bus
pins and their registers, which make the crowding, stay in the middle gap. Padding (C) spread the test bus cells but kept the tightest
area in the group. E had the fewest crowded bins in all three regions and the shortest
wire, and moved the tightest area out of the group, so it was kept. H, between A and E,
read 107%, which shows that a few percent at one area is within the placement's own
variation. E's choice rests on the crowded shares of whole regions, not on that one
figure.

.. list-table::
   :header-rows: 1

   * - A: congestion
     - A: density
     - E: congestion
     - E: density
   * - .. image:: g160c_outline/a_congestion.png
     - .. image:: g160c_outline/a_density.png
     - .. image:: g160c_outline/e_congestion.png
     - .. image:: g160c_outline/e_density.png

The full flow on E
------------------

The full flow on E (``make g160c-gds``, 8 threads, 48 s) routed with no detailed routing
violation and no antenna violation. Its routing stage's first global route, after the
tree, against 2.4's:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.4
     - 3.0 (E)
   * - usage Metal2 / Metal3 / Metal4 / Metal5
     - 34.7 / 29.6 / 27.9 / 24.4%
     - 41.4 / 36.4 / 33.7 / 28.8%
   * - overflow (tracks)
     - 1
     - 9 (6 Metal3, 2 Metal5, 1 Metal2), removed by the incremental routes
   * - tightest area
     - 103%
     - 101%, in the south group
   * - wire length
     - 2,500,761 um
     - 2,491,472 um
   * - detailed routing violations
     - 0
     - 0

Not run: a detailed route of the trials other than E, and the fallback under a RAM.
