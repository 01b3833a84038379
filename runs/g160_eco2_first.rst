Release 2.2 first ECO layout (g160e2-first)
============================================

Release 2.2's first layout, built in the working tree by ``make build-2.2`` and
``make signoff-checks-g160e2`` before commit 0436a14 and signed off with
``signoff run signoff/nembus_aoa_g160_eco2.toml --out build/signoff/e2_first``. The
routed DEF and GDS of every later commit up to the release run are byte-identical to
this one's, since only the final stage's RC settings, reports, checks and documents
changed after it. It is the metal-only change of nembus-aoa specification, section
Release 2.2, on the routed 2.1 database of the same working tree (``make all`` at
commit 66892cd).

The ECO stage
-------------

The stage found the two-port RAM, the reset tree under the synchroniser's bypass
multiplexer (149 nets), and 16 registers behind ``B_ADDR``: ``write_address[7:0]``
in the pilot loop and ``active_stored[72:65]`` (the active ``DELAY``) in the
configuration unit. It took ``spare_pilot_loop_0_and2``, 68.5 um from ``B_MEN``, and
two delay cells for each branch. Seven faults of the first tries were mended in the
stage before the layout below:

- The reset tree's walk stopped at an inverter on the reset net (the clock gate's
  enable in the configuration unit). Logic that reads the reset now ends a branch.
- Without Liberty the database marks no cell as a register, so the trace back from
  ``B_ADDR`` ran through the whole design. The scratch session reads the slow corner's
  Liberty.
- Detailed routing stopped because ``spare_pilot_loop_2_delay``'s output had no
  access point: a held clock wire (``clknet_leaf_159_clk``) runs on Metal2 over the
  whole pin, which 2.1 left open. The stage now checks each pin that a spare will use
  for a Via1 place with its Metal1 pad inside the pin and its Metal2 pad and cut clear
  of the held wires, and passes over a spare without one. That spare was passed over.
- Delay cells taken from the registers' own unit put the configuration branch through
  a group 290 um away and back (two nets of 754 um). The nearest delay cells of any
  unit cut that to 249 and 197 um.
- The router placed new Via1s for pins whose net had only changed, the AND's input
  among them. Each Via1 that sits on a pin is now kept on the pin's present net before
  routing, so 128 stayed and only the five on the spares' outputs were added.
- The scratch DEF could not be written with the held wires as special wires (a 5 nm
  patch has no width). They are dropped before writing, since the splice takes every
  held net from the 2.1 DEF.
- The views of the first database read clock insertion 1.378 ns slow and 0.583 ns
  fast against 2.1's 1.341 and 0.540. The same 2.1 DEF read and extracted the same
  way gave the same 1.378 and 0.583: a database read from a DEF carries the LEF's via
  resistance, while every 2.1 stage had applied the platform's RC settings to its
  database. The final stage now applies them too, and the clock-tree check, the RAM
  clock report and the clock-same check read exactly as on 2.1.

::

  eco2: read enable gate spare_pilot_loop_0_and2, 68.525 um from u_delay.u_ram/B_MEN
  eco2: u_config reset branch through spare_stream_config_1_delay and spare_pilot_loop_1_delay, tap net18896
  eco2: spare_pilot_loop_2_delay passed over, no free Via1 place on X under the held wires
  eco2: u_pilot_loop reset branch through spare_pilot_loop_0_delay and spare_lane0_0_delay, tap net18818
  eco2: 34891 nets held as special nets, 567734 shapes
  eco2: 128 Via1 kept on their pins for the router
  eco2: Via1 of the changed nets: 128 kept, 5 added or removed, 0 with the pad outside the pin

Changed nets
------------

Thirteen nets of 2.1 were routed again and five are new, 2,166 um in all against
979 um before. The ECO stage's net report:

.. list-table::
   :header-rows: 1

   * - net
     - role
     - length (um)
     - in 2.1 (um)
   * - ``eco2_b_men``
     - AND output to ``B_MEN``
     - 68.3
     - new
   * - ``net17958``
     - enable buffer to ``A_MEN``, ``A_WEN``, ``B_REN`` and the AND
     - 290.7
     - 234.0
   * - ``net18818``
     - write address's reset tap, to the AND and the first delay cell
     - 84.2
     - 82.8
   * - ``eco2_reset_u_pilot_loop_0``, ``eco2_reset_u_pilot_loop``
     - write address's delay cells and their registers
     - 275.6, 324.2
     - new
   * - ``net18896``
     - active ``DELAY``'s reset tap, to the first delay cell
     - 181.0
     - 95.0
   * - ``eco2_reset_u_config_0``, ``eco2_reset_u_config``
     - active ``DELAY``'s delay cells and their registers
     - 248.9, 196.8
     - new
   * - ``net18815``, ``net18817``, ``net18859``, ``net18894``, ``net18897``
     - reset leaves that lost the 16 registers
     - 63.4, 55.9, 34.4, 65.0, 68.8
     - 67.2, 70.9, 55.5, 79.0, 75.5
   * - five tie nets of the used spares' groups
     - lost the used inputs
     - 34.4 to 48.7
     - 38.6 to 47.4

Reset lead and timing
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - one delay cell a branch (trial)
     - two delay cells (2.2)
     - required
   * - lead, slow
     - 1.376 ns
     - 2.280 ns
     - 1.307 ns
   * - lead, fast
     - 0.543 ns
     - 0.882 ns
     - 0.549 ns

The trial was the same stage with one delay cell a branch, in a scratch folder, with
views and the reset lead check on them. It failed at the fast corner by 6 ps.

The ECO timing check on the 2.2 views: at the four RAM pins on the changed nets setup
slack is at least 1.817 ns slow (``B_MEN``) and hold slack at least 0.706 ns slow and
0.205 ns fast (``B_REN``); at the 23 reset pins on them recovery slack is at least
1.472 ns slow (``write_address[3]``) and removal slack at least 0.596 ns fast.

Sign-off
--------

The first sign-off run passed every check but two:

::

  FAIL  frozen       10 of 11 items passed, 158 s
          fail layer/Metal1: 5 changes: eco2_b_men (Via1_XY new at 267.84 182.28), eco2_reset_u_config
          (Via1_XY new at 444.48 309.12), eco2_reset_u_config_0 (Via1_XY new at 618.24 378.84), ...
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for nembus_aoa_g160_eco2: run once with --record, and commit it

The frozen check counts a via on both its layers, so each Via1 added on a spare's
output, open in 2.1, is a Metal1 change to it. Those five are the only ones. Their
pads lie inside the output pins (the stage's Via1 report) and the mask list finds
Metal1 of the 2.2 GDS equal to 2.1's after merging, so the five nets are listed under
the frozen table's ``except`` with that reason. The check then passed, noting that
``except`` allowed five changes. The record row is written by the release run.

::

  PASS  frozen       12 of 12 items passed, 43 s
          note: layer/Metal1: frozen.except allows 5 changes

Figures of that run against release 2.1's recorded ones: setup +0.408 ns (2.1
+0.408), hold +0.070 ns fast (2.1 +0.070), power 53.97 mW (53.97), wire length
1,881,961 um (1,880,771), cells added, removed, moved and resized 0, nets rerouted 18.

Mask list
---------

::

  Layer                       XOR area (um2)   Labels  Allowed
  Via1 drawing 19/0                   0.1805        0  yes
  Metal2 drawing 10/0                79.0962        0  yes
  Via2 drawing 29/0                   5.3067        0  yes
  Metal3 drawing 30/0               216.9619        0  yes
  Via3 drawing 49/0                   0.7581        0  yes
  Metal4 drawing 50/0               130.3660        0  yes
  PASS mask_list: 6 layers differ, all among Via1 to Metal4 (drawing, pin, text)

The Via1 area is five cuts of 0.19 x 0.19 um.

Not run or not checked
----------------------

The reset lead is a static figure: no simulation with delays was run. The spare
passed over for its covered output shows that a spare's output may be shut in by 2.1's
wires; how many of the 576 are is not counted. The equivalence proof covers the
hand-off netlist with the used spares kept; the delay cells are buffers to it, so
the proof does not see the lead.
