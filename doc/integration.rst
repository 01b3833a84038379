nembus-aoa integration notes
============================

The chip places four nembus-aoa instances in a row, abutted east to west, one for
each tracked beam. Instance 0 is the westmost and takes the stream from the tracking
receivers. Each instance passes the stream on to its east neighbour, takes its own
sum beam and memory test bus on the south edge, and sends its results north to the
beam-steering controller. The ports and their behaviour are specified in nembus-aoa
interface, and the sizes and budgets in nembus-aoa specification. These notes cover
what the chip has to provide around the block.

Abutment and the stream
-----------------------

Every ``sout_*`` pin lies at the same offset, on the same layer and with the same
width as its ``sin_*`` partner on the west edge, so the stream connects by abutment
and needs no chip wiring between instances. The ``sout_*`` pins of instance 3 are left
unconnected.

Each instance adds two cycles. A word that instance 0 samples at edge t is sampled by
instance k at edge t + 2k. The pass-through has no reset and keeps the stream flowing
through an instance that is in reset or in memory test.

The stream ports have 3.0 ns budgets on both sides and minimum delays of 0 ns, and
registers sit at the pins at both ends of an abutment. A pair of instances is timed
at both corners with the same clock arrival at both ``clk`` pins, once on the Liberty
models and once flat from the routed netlist and its SPEF. The stream's worst slacks
in run signoff-4 were:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - setup, models
     - hold, models
   * - slow
     - 5.628 ns
     - 0.851 ns
     - 5.612 ns
     - 0.862 ns
   * - fast
     - 6.621 ns
     - 0.310 ns
     - 6.616 ns
     - 0.313 ns

Skew between neighbours' ``clk`` pins comes straight off one of these. When the east
instance's clock is late, the stream's hold slack shrinks by the skew, and when it is
early, its setup slack does. The fast corner's hold slack of 0.310 ns binds, and the
chip may allow up to 0.25 ns of skew between the ``clk`` pins of neighbouring
instances in either direction. The 60 ps left over covers the difference between the
block's own extraction and the chip's and the slew of the chip's clock at the pin.
Both checks fail if either slack drops below 0.25 ns, and a pair whose east clock is
four delay cells late fails hold (``check-abutment-flat-negative``).

Packets
~~~~~~~

Configuration rides the stream as packets, sent between dwells. A packet enters
instance 0 and is decremented in its hop count at every instance. The hop count picks
the instance, and no address straps are needed. A broadcast packet is taken by all
four.

.. list-table::
   :header-rows: 1

   * - instance
     - hop count at instance 0
     - stream latency from instance 0 (cycles)
   * - 0
     - 0
     - 0
   * - 1
     - 1
     - 2
   * - 2
     - 2
     - 4
   * - 3
     - 3
     - 6

For example, the 256 coefficient rows of instance 2 are sent with hop count 2, and a
register write that all four need is sent once with the broadcast bit set.

Starting up
~~~~~~~~~~~

After reset the chip sends, in order:

1. the register writes that differ from the reset values,
2. the 256 coefficient rows of each instance,
3. one broadcast scan-start packet.

The scan-start packet must reach an instance after the last sample of the panel's
dwell 31 and before its dwell 0, because the next ``sin_dwell`` is taken as dwell 0
and decides which subarrays the receivers serve. A packet keeps its place among the
samples from instance to instance, so one sent into instance 0 in that gap reaches all
four in it. Scans then follow back to back. The delay line's output is zero for the
first 257 edges after ``rst_n`` rises (up to edge e3 + 254 of nembus-aoa interface,
section Pilot loop), and the loop needs time to lock. The first fit may report the
instance as unlocked in its header.

Sum-beam alignment
------------------

The reference that a lane uses for a sample must come from the sum-beam sample taken
at the same instant as that sample. The pilot loop locks the reference register to the
delay line's output, which holds the sum beam sampled D + 2 edges earlier. So if
instance k samples a stream word at edge t, the matching sum-beam sample must have been
sampled on its ``sum_data`` at edge t - D - 2.

Let l(k) be the number of edges by which instance k samples a sum-beam sample ahead
of the matching stream word. Then

  D(k) = l(k) - 2.

``DELAY`` runs from 2 to 254, so l(k) must lie between 4 and 256 at every instance.

As an example, take a chip whose beamformer presents each sum-beam sample to all four
instances at the same edge, with an advance of a = 6 edges on the edge at which
instance 0 samples the matching stream word. Instance k samples that word 2k edges
later than instance 0, so l(k) = 6 + 2k:

.. list-table::
   :header-rows: 1

   * - instance
     - l(k)
     - ``DELAY``
   * - 0
     - 6
     - 4
   * - 1
     - 8
     - 6
   * - 2
     - 10
     - 8
   * - 3
     - 12
     - 10

With the same advance a for all four, instance 0 sets the lower bound and instance 3
the upper one, and a must be between 4 and 251. A beamformer that delivers the sum
beam later than that must delay the stream into instance 0 instead. ``DELAY`` should be written before
the scan-start packet, with each instance's value sent under its own hop count. A
change while scans run acts from the next dwell 0 and may repeat or skip one sample of
the delay line's output, which disturbs the loop briefly.

Results port
------------

Each instance has its own results port on the north edge. A fit sends four words,
header first, and ``res_first`` is high with the header. A word is transferred at each
edge at which ``res_valid`` and ``res_ready`` are both high. ``res_ready`` acts on the
output registers directly, with a 3.4 ns budget, and the controller should drive it
from a register. It may also hold it high.

The controller restarts its word count whenever ``res_first`` is high. A group cut
short by a reset or by memory test is left incomplete, and the controller should drop
it. The sequence number in the header starts again at 0 after either, which tells the
controller that the instance was restarted.

A group arrives once per integration, every ``SCANS`` x 16,384 cycles at the full
dwell length. The fit engine stays busy until the fourth word is taken, and an
integration that finishes while it is busy is dropped and counted in the header. At
``SCANS`` = 1 the controller has about 15,300 cycles (an estimate that takes the fit at
about 1,050 cycles) to take the four words before that happens.

Memory test bus
---------------

The memories' BIST ports reach the chip's shared test controller through each
instance's south-edge bus (``mbist_*``), with a 4.1 ns budget and at the full clock.
The controller may drive the inputs of all four instances in parallel, but it must
take ``mbist_rdata`` from each instance apart. The cycle numbers below are those of
nembus-aoa interface, section Memory test.

1. Raise ``mbist_en``. A running fit is aborted without sending more words, and the
   integration in progress is dropped. In release 3.1 a coefficient row packet that
   reaches the instance before ``mbist_en`` is sampled high is still written, so a
   controller that sends rows just before it starts memory test can rely on them only
   from 3.1 on.
2. Wait while the enable passes its four stages. Strobes are taken from the third edge
   after the first edge that samples ``mbist_en`` high (edge x+3), and earlier ones are
   ignored. Releases 1.0 to 3.0 have three stages and take strobes from edge x+2.
3. Select a memory with ``mbist_sel`` and perform writes and reads. Narrower memories
   use the low bits of ``mbist_wdata`` and return zero-extended data. A read shows its
   row on ``mbist_rdata`` three edges after it is sampled. The delay line is tested
   through its write port (select 3) and its read port (select 4).
4. Lower ``mbist_en``. The instance runs again three edges after the first edge that
   samples it low.
5. Configure the instance again as after a reset, because the memories hold whatever
   the test wrote and the registers are back at their reset values.

The stream is forwarded throughout, and the other instances keep tracking while one
is tested. If ``rst_n`` falls during memory test, a BIST write sampled at the edge
before still completes in release 3.1. Releases 1.0 to 3.0 lose it and may leave its
row corrupted.

Reset
-----

Each instance may have its own ``rst_n`` or share one. ``rst_n`` asserts
asynchronously and is released through a two-flop synchroniser inside the block, so
the chip needs no synchroniser of its own. While an instance is in reset, and for the
two cycles of its release, it takes no packets, accumulates nothing and holds
``res_valid`` low, but its stream pass-through keeps running.

After a reset the registers hold their reset values and the coefficient rows are kept.
Nothing accumulates until a scan-start packet arrives, timed before the panel's dwell
0 as in Starting up. A scan-start packet is ignored by instances whose scans are
running, which allows it to be broadcast. A register write that reaches a running
instance is held until its next dwell 0. Sending the same values again by broadcast
therefore leaves the instances that kept running as they were.

Clock
-----

``clk`` enters on the south edge and is the only functional clock, at 133 MHz. The
block's own tree reaches every flop and memory clock pin with these delays from the
``clk`` pin, in run signoff-4 (own clock-tree check):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - skew
   * - slow
     - 0.888 ns
     - 1.187 ns
     - 0.300 ns
   * - fast
     - 0.371 ns
     - 0.503 ns
     - 0.133 ns

The port budgets count from the mean arrival at the registers. The hand-off SDCs
take it as the late arrival at the register nearest the mean, 1.13 ns at the slow
corner and 0.47 ns at the fast one with the views' SPEF. The Liberty models carry the
block's tree as minimum and maximum clock-tree arcs on ``clk``. A chip tree that drives
the chip's own registers next to the block should treat each instance's ``clk`` pin as
a sink with that insertion delay, so that the two are balanced. Neighbours' ``clk``
pins may differ by at most 0.25 ns (see Abutment and the stream).

Scan and test
-------------

In the test modes the chip drives ``clk`` at 25 MHz with ``test_mode`` high. That
opens every clock gate and takes ``rst_n`` straight to the registers past the reset
synchroniser, so the tester controls the reset. Each instance has eight scan chains,
each from ``scan_in[i]`` to ``scan_out[i]`` on the south edge. Together they hold all
3,994 flops of the block.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
   * - 0 to 2, 4 to 6
     - ``scan_in[i]``, ``scan_out[i]``
     - 499 each
   * - 3 and 7
     - ``scan_in[i]``, ``scan_out[i]``
     - 500 each

A load therefore takes 500 shift cycles. The chains stop at the block's edge, and the
chip decides whether to stitch them across instances or to bring them out apart. A
shift-mode pair of instances with ``scan_out[i]`` of one into ``scan_in[i]`` of the
next would meet its constraints easily, since every scan port has a 10 ns budget at a
40 ns period. That pair is not among the checks.

``scan_en`` is held high for shift and low for capture, and the tester switches it
with ``clk`` running. At the block's ``scan_en`` pin the switch must come at least
0.678 ns (slow corner) after a rising ``clk`` edge and at most 34.659 ns after it,
which a switch at the falling edge, 20 ns in, meets at both corners
(``check-scan-enable``, run signoff-4). ``test_mode`` should change only while
``rst_n`` is held low, so that the reset path switches between two asserted resets.
``scan_en``, ``test_mode`` and ``scan_in`` must be low in functional operation.

Power
-----

The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and ``VSS``, 2.2 um
wide at a 76.8 um pitch, which run the full height of the block. TopMetal2 belongs to
the chip. Because the instances sit in a row, the chip's TopMetal2 straps can run
east-west over all four and connect to every TopMetal1 strap that they cross. Those
crossings are the block's feed points, and the chip should place at least one ``VDD``
and one ``VSS`` TopMetal2 strap in every 200 um of the block's height.

The 3% static IR-drop limit (36 mV on each rail at 1.20 V) is shared between the two
levels, since their drops add. The block's share is 0.5% (6 mV), from its TopMetal1
straps down to every cell and memory pin, and the chip keeps 2.5% (30 mV) for its grid
down to the crossings. The sign-off command feeds each rail over the whole length of
its TopMetal1 straps and reads 0.14% (1.7 mV at 44.4 mW, run signoff-4). Feeding at
one crossing in every 200 um adds about 0.03 mV (estimate, nembus-aoa specification,
section Power grid).

Keep-out
--------

A 120 x 120 um region at the north-east corner of every instance is left for the
chip's process monitor. It contains no cells and no block wiring on Metal1 to Metal4,
and the LEF has no obstruction there on those layers, so the chip may place the
monitor there and route its wires through the region on Metal1 to Metal4. The block's
Metal5 and TopMetal1 straps cross it, and the LEF keeps their obstructions. The
monitor's wires can leave through the north edge on Metal1 to Metal4, since no block
pins lie along that stretch.

Fill
----

The block's rows are filled with the kit's filler cells, without decoupling cells, but
the GDS has no metal, active or poly density fill. The chip fills the block's area
with its own fill step, and the kit's density rules are checked on the filled chip.
They were not run on the block.

Antennas
--------

Every signal pin of the LEF carries the antenna figures of the cell behind it: the gate
area of its ``sg13g2_buf_4`` input buffer (0.3146 um2) or of the clock tree's root
buffer on ``clk`` (1.4508 um2), and the diffusion area of its ``sg13g2_buf_4`` output
buffer (1.4136 um2). The chip's router can then check antennas on nets that cross the
block's edge. ``check-lef-antenna`` holds each figure to the cells on its port net.

Views
-----

The chip takes the views of release 1.1. ``make views-eco1`` builds them from the
ECO's database into ``build/eco1/views``, and ``make views`` builds those of release
1.0 into ``build/views``, with the same file names. ``make signoff`` checks both sets.
Release 1.1 keeps the ports, pins, pin order, outline and clock tree of 1.0, so the
chip's floorplan, pin plan and clock balancing stand as they are. Its LEF differs from
1.0's only in the obstructions over the rerouted wires, and the header of the result
words carries G in bits ``[21:16]`` (nembus-aoa interface, section Fit and result
words). Each Liberty model was written in a session with only its own corner's
libraries, and each is held to the routed block within 50 ps at every port
(``check-views``, worst 2.2 ps in run signoff-4 for 1.0 and in run eco1 for 1.1).

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - mode
     - make target
     - content
   * - ``nembus_aoa.gds``
     - all
     - all
     - ``gds``, copied by ``views``
     - the routed block with its cells and memories merged
   * - ``nembus_aoa.lef``
     - all
     - all
     - ``views``
     - outline, signal pins with antenna figures, supply pins on TopMetal1, obstructions
   * - ``nembus_aoa.v``
     - all
     - all
     - ``views``
     - Verilog, with the memories as instances and the scan chains stitched
   * - ``nembus_aoa_slow.spef``
     - slow
     - all
     - ``views``
     - parasitics of the routed block, capacitance scaled by 1.12
   * - ``nembus_aoa_fast.spef``
     - fast
     - all
     - ``views``
     - parasitics of the routed block, capacitance scaled by 0.88
   * - ``nembus_aoa_func_slow.lib``
     - slow
     - ``func``
     - ``views``
     - functional operation at 133 MHz, setup
   * - ``nembus_aoa_func_fast.lib``
     - fast
     - ``func``
     - ``views``
     - functional operation at 133 MHz, hold
   * - ``nembus_aoa_shift_slow.lib``
     - slow
     - ``shift``
     - ``views``
     - scan shift at 25 MHz, setup
   * - ``nembus_aoa_shift_fast.lib``
     - fast
     - ``shift``
     - ``views``
     - scan shift at 25 MHz, hold
   * - ``nembus_aoa_capture_slow.lib``
     - slow
     - ``capture``
     - ``views``
     - stuck-at capture at 25 MHz, setup
   * - ``nembus_aoa_capture_fast.lib``
     - fast
     - ``capture``
     - ``views``
     - stuck-at capture at 25 MHz, hold
   * - ``nembus_aoa_func_slow.sdc``, ``nembus_aoa_func_fast.sdc``
     - slow, fast
     - ``func``
     - ``views``
     - the block's constraints with every port delay written as a number from ``clk``
   * - ``nembus_aoa_shift_slow.sdc``, ``nembus_aoa_shift_fast.sdc``
     - slow, fast
     - ``shift``
     - ``views``
     - as above
   * - ``nembus_aoa_capture_slow.sdc``, ``nembus_aoa_capture_fast.sdc``
     - slow, fast
     - ``capture``
     - ``views``
     - as above

The slow corner is 1.08 V and 125 C, and the fast corner 1.32 V and -40 C. Every model
names its cell ``nembus_aoa``, so a timing run loads one mode's models. The models
leave ``scan_en`` and ``test_mode`` as pins without arcs, and the chip's constraints
must hold them as the block's SDCs do: 0 and 0 in ``func``, 1 and 1 in ``shift``, 0 and
1 in ``capture``. The capture models differ from the functional ones at ``rst_n``,
which reaches every register directly in the test modes. The shift models keep the
functional input arcs, because the kit's scan flop has no condition on its data check.

The hand-off SDCs source nothing. The project's own SDCs give the port budgets from the
mean clock arrival at the registers, which only a timing run of this layout can find,
so the hand-off SDCs write each budget out for one corner: input delays add the
arrival and output delays subtract it, late for ``-max`` and early for ``-min``. Their
first lines name the register and the arrivals used. Timed on the routed block, every
port's setup and hold slack equals the project's within 1 ps in every mode at both
corners (``check-handoff-sdc``).

The chip can time the block from the Liberty models, or flat from the netlist and
SPEF with the hand-off SDCs.

Release 2.0, the 160 MHz grade
------------------------------

Release 2.0 runs ``clk`` at 160 MHz (6.25 ns) with release 1.1's function, cycle for
cycle at every port, and keeps release 1.0's outline, ports, pins, pin order and
keep-out, so the chip's floorplan and pin plan stand as they are for either grade.
``make views-g160`` builds its views from the grade's own database into
``build/g160/views``, with the same file names as the other releases. Its LEF equals
1.1's in outline, pins, pin order, supply pins and keep-out, and differs in its
obstructions and in the pins' antenna figures, which follow the grade's own cells and
wires. The chip must take the grade's LEF for its antenna checks.

The grade has its own clock tree, whose RAM clock pins lead their read registers by
0.33 to 0.36 ns. From the ``clk`` pin it reaches every flop and memory clock pin in
these delays, in run g160-first (own clock-tree check):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - skew
   * - slow
     - 0.775 ns
     - 1.218 ns
     - 0.443 ns
   * - fast
     - 0.321 ns
     - 0.518 ns
     - 0.197 ns

The earliest sinks are the RAM clock pins. The hand-off SDCs take the mean arrival
as 1.17 ns at the slow corner and 0.49 ns at the fast one.

Two abutted 2.0 instances at 160 MHz, timed flat from the routed netlist and on the
models, give these worst stream slacks (run g160-first):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - setup, models
     - hold, models
   * - slow
     - 4.221 ns
     - 0.980 ns
     - 4.210 ns
     - 0.989 ns
   * - fast
     - 5.310 ns
     - 0.363 ns
     - 5.307 ns
     - 0.365 ns

The fast corner's hold slack of 0.363 ns binds again. With the same 60 ps kept for the
chip's extraction and clock slew, two 2.0 neighbours tolerate up to 0.30 ns of skew
between their ``clk`` pins in either direction, and the grade's abutment checks fail
below 0.30 ns. A chip that may take either grade keeps to the 0.25 ns of release 1.x.

At the grade's ``scan_en`` pin the switch must come at least 0.485 ns (slow corner)
and at most 34.359 ns after a rising ``clk`` edge, and at the fast corner between
0.256 and 37.684 ns (``check-scan-enable`` on the 2.0 views). A switch at the falling
edge, 20 ns in, meets both, as in 1.x.

Release 2.1, spare cells
------------------------

Release 2.1 is release 2.0 with spare cells in the standard-cell area, for fixes made
later in metal alone. Its function, ports, pins, pin order, outline, keep-out, period,
constraints and budgets are 2.0's, and ``make views-g160s`` builds its views into
``build/g160_spares/views`` under the same file names. Its LEF equals 2.0's in outline,
pins, pin order, supply pins and keep-out (``check-lef-compare-g160`` against the 2.0
LEF). The pins' antenna figures follow 2.1's own cells and wires, so the chip takes the
2.1 LEF for its antenna checks.

Spare cells
~~~~~~~~~~~

The block holds 36 spare groups, 576 cells in all. Each group has two
``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one each of ``sg13g2_and2_2``,
``sg13g2_xor2_1``, ``sg13g2_mux2_2``, ``sg13g2_a21oi_2`` and ``sg13g2_o21ai_1``, two
``sg13g2_inv_4``, one ``sg13g2_buf_4``, one delay cell ``sg13g2_dlygate4sd3_1``, one
scan flip-flop ``sg13g2_sdfrbpq_1``, and the ``sg13g2_tiehi`` and ``sg13g2_tielo``
that tie the others' inputs. Every name starts with the group's name
(``spare_fit_engine_2_mux2``, ``spare_fit_engine_2_high``). The combinational
spares' outputs are open. The flip-flop is clocked from a leaf of the clock tree, has
its data input tied low, its reset tied high and its scan enable on ``scan_en``, and
sits on a scan chain. The groups lie by the registers of the unit named, in these
boxes (um, from the die's lower-left corner, run g160s-first):

.. list-table::
   :header-rows: 1

   * - group
     - unit
     - registers served
     - cells from (x, y)
     - to (x, y)
   * - ``spare_lane0_0``
     - lane0
     - 144
     - 322.6, 393.1
     - 345.1, 412.0
   * - ``spare_lane0_1``
     - lane0
     - 97
     - 481.9, 476.3
     - 503.0, 499.0
   * - ``spare_lane1_0``
     - lane1
     - 87
     - 663.4, 400.7
     - 685.0, 423.4
   * - ``spare_lane1_1``
     - lane1
     - 154
     - 758.9, 249.5
     - 778.1, 272.2
   * - ``spare_lane2_0``
     - lane2
     - 107
     - 721.4, 472.5
     - 744.0, 491.4
   * - ``spare_lane2_1``
     - lane2
     - 134
     - 952.3, 404.5
     - 974.4, 423.4
   * - ``spare_lane3_0``
     - lane3
     - 117
     - 834.2, 540.5
     - 853.4, 563.2
   * - ``spare_lane3_1``
     - lane3
     - 124
     - 947.0, 245.7
     - 969.6, 264.6
   * - ``spare_lane4_0``
     - lane4
     - 119
     - 772.3, 672.8
     - 794.9, 691.7
   * - ``spare_lane4_1``
     - lane4
     - 122
     - 916.8, 676.6
     - 938.4, 699.3
   * - ``spare_lane5_0``
     - lane5
     - 121
     - 372.0, 756.0
     - 394.6, 774.9
   * - ``spare_lane5_1``
     - lane5
     - 120
     - 518.4, 722.0
     - 541.0, 740.9
   * - ``spare_lane6_0``
     - lane6
     - 142
     - 204.5, 521.6
     - 227.0, 540.5
   * - ``spare_lane6_1``
     - lane6
     - 99
     - 419.0, 544.3
     - 439.7, 567.0
   * - ``spare_lane7_0``
     - lane7
     - 149
     - 249.1, 669.1
     - 269.8, 691.7
   * - ``spare_lane7_1``
     - lane7
     - 92
     - 480.0, 627.5
     - 502.6, 646.4
   * - ``spare_pilot_loop_0``
     - pilot loop
     - 58
     - 256.8, 173.9
     - 285.6, 189.0
   * - ``spare_pilot_loop_1``
     - pilot loop
     - 91
     - 433.9, 302.4
     - 453.1, 325.1
   * - ``spare_pilot_loop_2``
     - pilot loop
     - 138
     - 507.8, 192.8
     - 530.4, 211.7
   * - ``spare_pilot_loop_3``
     - pilot loop
     - 30
     - 545.8, 30.2
     - 568.3, 60.5
   * - ``spare_fit_engine_0``
     - fit engine
     - 64
     - 887.5, 173.9
     - 909.1, 192.8
   * - ``spare_fit_engine_1``
     - fit engine
     - 140
     - 1052.6, 646.4
     - 1073.3, 669.1
   * - ``spare_fit_engine_2``
     - fit engine
     - 158
     - 1142.9, 415.8
     - 1162.1, 438.5
   * - ``spare_fit_engine_3``
     - fit engine
     - 148
     - 1247.0, 604.8
     - 1269.6, 623.7
   * - ``spare_fit_engine_4``
     - fit engine
     - 115
     - 1254.2, 801.4
     - 1275.8, 820.3
   * - ``spare_fit_engine_5``
     - fit engine
     - 90
     - 1286.9, 200.3
     - 1308.5, 223.0
   * - ``spare_dwell_sums_0``
     - dwell sums
     - 41
     - 245.3, 842.9
     - 274.1, 858.1
   * - ``spare_dwell_sums_1``
     - dwell sums
     - 282
     - 722.4, 718.2
     - 741.6, 740.9
   * - ``spare_dwell_sums_2``
     - dwell sums
     - 124
     - 1042.6, 824.0
     - 1064.2, 842.9
   * - ``spare_stream_config_0``
     - stream config
     - 131
     - 21.1, 525.4
     - 88.3, 548.1
   * - ``spare_stream_config_1``
     - stream config
     - 147
     - 605.3, 374.2
     - 627.8, 393.1
   * - ``spare_stream_config_2``
     - stream config
     - 131
     - 1410.2, 525.4
     - 1477.4, 548.1
   * - ``spare_results_0``
     - results
     - 25
     - 1266.7, 967.7
     - 1313.3, 994.1
   * - ``spare_results_1``
     - results
     - 9
     - 1327.2, 975.2
     - 1363.2, 1005.5
   * - ``spare_test_bus_0``
     - test bus
     - 72
     - 583.2, 102.1
     - 607.2, 124.7
   * - ``spare_test_bus_1``
     - test bus
     - 80
     - 647.0, 151.2
     - 683.5, 189.0

Distances from every register to the nearest spare of each type, and the free tracks
around each group, are in the spare report (``make spare-report``, run g160s-first).

Layers of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change that keeps the base masks may change only Via1, Metal2, Via2, Metal3, Via3
and Metal4. Everything up to and including Metal1, and Via4 and above (Metal5,
TopVia1 and TopMetal1), stay. A spare is taken into use by cutting its tie wire on
Metal2 to Metal4 above the pin's Via1 and wiring the pin on those layers. Its output
is reached the same way. The tie nets never run on Metal1 outside their cells. A
changed block comes with a new LEF, netlist and timing views, and the chip repeats its
antenna check on the new LEF, since a reconnected pin can change its figures.

Clock and neighbours
~~~~~~~~~~~~~~~~~~~~

The 2.1 tree reaches 4,040 sinks, the 36 spare flip-flops among them, in these delays
from the ``clk`` pin (own clock-tree check, run g160s-first):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - skew
   * - slow
     - 0.809 ns
     - 1.341 ns
     - 0.532 ns
   * - fast
     - 0.334 ns
     - 0.540 ns
     - 0.206 ns

The earliest sinks are the RAM clock pins, which lead their read registers by 0.32 to
0.40 ns (``make g160s-ram-clock``). The hand-off SDCs take the mean arrival as 1.22 ns
at the slow corner and 0.50 ns at the fast one.

Two abutted 2.1 instances give a worst stream hold slack of 0.321 ns at the fast
corner, flat (0.326 ns on the models), against 0.363 ns for 2.0. With the 60 ps kept
for the chip's extraction and clock slew, two 2.1 neighbours tolerate up to 0.26 ns of
skew between their ``clk`` pins. The abutment checks of 2.1 pass the grade's 0.30 ns
bound, but with 21 ps and not 60 ps to spare, so a chip that may take 2.1 keeps to
the 0.25 ns of release 1.x.

Scan
~~~~

Every chain holds 503 or 504 flops (4,030 in all, spares included), so a load takes
504 shift cycles. At the ``scan_en`` pin of 2.1 the switch must come at least
0.106 ns and at most 33.765 ns after a rising ``clk`` edge at the slow corner, and
between 0.105 and 37.488 ns at the fast corner (``check-scan-enable`` on the 2.1
views). A switch at the falling edge, 20 ns in, meets both, as before.

Release 2.2, the delay line's read port at reset
------------------------------------------------

Release 2.2 is release 2.1 changed in Via1 to Metal4 alone. Its cells, fill, clock
tree, ports, pins, outline, keep-out, period, constraints and budgets are 2.1's, and
``make views-g160e2`` builds its views into ``build/g160_eco2/views`` under the same
file names. Its LEF equals 2.1's (``check-lef-compare`` against the 2.1 LEF), and its
clock tree reads exactly as 2.1's at both corners, RAM clock leads included
(``check-clock-same``), so the clock figures, abutment margins, scan-enable window and
chain lengths of release 2.1 stand for it.

At the ports, 2.2 differs from 2.1 only at a reset. The delay line's read port is off
from the moment ``rst_n`` asserts, so the first edge in reset no longer puts both
ports of the delay line's RAM on row 254 (nembus-aoa interface, section Reset).
Releases 1.0 to 2.1 keep that access, which changes no result.

Masks
~~~~~

A chip that has made 2.1 remakes six masks for 2.2: Via1, Metal2, Via2, Metal3, Via3
and Metal4, drawing layer only. Every other layer, Metal1 and below and Via4 and
above, equals 2.1's after merging, by an XOR of each layer of the two GDS files (run
g160e2-first):

.. list-table::
   :header-rows: 1

   * - layer
     - XOR area (um2)
   * - Via1 (19/0)
     - 0.18, five new cuts on spare outputs
   * - Metal2 (10/0)
     - 79.10
   * - Via2 (29/0)
     - 5.31
   * - Metal3 (30/0)
     - 216.96
   * - Via3 (49/0)
     - 0.76
   * - Metal4 (50/0)
     - 130.37

Used spares
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - spare
     - use
   * - ``spare_pilot_loop_0_and2``
     - drives the delay line RAM's ``B_MEN`` from its enable and the reset
   * - ``spare_pilot_loop_0_delay``, ``spare_lane0_0_delay``
     - delay the reset of the pilot loop's write address
   * - ``spare_stream_config_1_delay``, ``spare_pilot_loop_1_delay``
     - delay the reset of the active ``DELAY`` copy

The other 571 spares are as in 2.1. A later change has one AND less in the pilot
loop's first group and four delay cells less, and ``spare_pilot_loop_2_delay`` cannot
be used in metal alone, because a clock wire runs on Metal2 over its output.

Rerouted nets
~~~~~~~~~~~~~

Eighteen nets changed, 2,166 um of wire against 979 um before: the five new nets of
the used spares, the enable net that now also feeds the AND, the two reset nets that
feed the AND and the delay cells, the five reset nets that lost the sixteen delayed
registers and five tie nets of the used spares' groups. Run g160e2-first lists them
with their lengths. No clock net changed.

Release 2.3, the grade's next base
----------------------------------

Release 2.3 is a new layout of the grade in the outline of 1.0, with 1.0's ports,
pins, pin order and keep-out, 2.1's spare groups and the function of 1.1 at the ports,
cycle for cycle. ``make views-g160r`` builds its views into ``build/g160_respin/views``
under the same file names. Its LEF equals 2.1's in outline, pins, pin order, supply
pins and keep-out (``check-lef-compare-g160`` against the 2.1 LEF), and its antenna
figures follow its own wires. A chip that has made 2.1 or 2.2 remakes every mask for
2.3, since cells, fill and wires are laid out anew.

Its clock tree reaches every flop and memory clock pin from the ``clk`` pin in these
delays, in run g160r-first (own clock-tree check):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - skew
   * - slow
     - 0.779 ns
     - 1.220 ns
     - 0.442 ns
   * - fast
     - 0.320 ns
     - 0.514 ns
     - 0.194 ns

The earliest sinks are the RAM clock pins, each on a branch buffer of its own, which
lead their read registers by 0.349 to 0.370 ns at the slow corner. The register clock
pins lie within 0.130 ns of each other. The hand-off SDCs take the mean arrival as
1.14 ns at the slow corner and 0.48 ns at the fast one.

Two abutted 2.3 instances give these worst stream slacks (run g160r-first):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - setup, models
     - hold, models
   * - slow
     - 3.767 ns
     - 1.213 ns
     - 3.750 ns
     - 1.230 ns
   * - fast
     - 5.109 ns
     - 0.458 ns
     - 5.103 ns
     - 0.465 ns

The stream inputs' hold was repaired to the flat pair's fast-corner figure, so the
fast hold slack no longer binds as in 2.0 and 2.1. With the 60 ps kept for the chip's
extraction and clock slew, two 2.3 neighbours tolerate up to 0.39 ns of skew between
their ``clk`` pins in either direction. The grade's 0.30 ns bound holds with 0.1 ns to
spare, and the own abutment checks of 2.3 fail below 0.36 ns. Where a chip may take
2.1 or 2.2 in the same row, their 0.25 ns still applies.

At 2.3's ``scan_en`` pin the switch must come at least -0.041 ns (slow corner) and at
most 35.706 ns after a rising ``clk`` edge, and at the fast corner between 0.053 and
38.302 ns (``check-scan-enable`` on the 2.3 views). A switch at the falling edge, 20 ns
in, meets both. The scan chains hold 503 or 504 flops, as in 2.1.

At reset, the delay line's read port is off from the reset's assertion, as in 2.2,
and its read address changes only after the first edge in reset (nembus-aoa
interface, section Reset). Nothing changes at the ports.

Release 2.4, the grade's base with its power recovered
------------------------------------------------------

Release 2.4 is a new layout of the grade in the outline of 1.0, with 1.0's ports,
pins, pin order and keep-out, 2.1's spare groups and the function of 1.1 at the ports,
cycle for cycle. ``make views-g160p`` builds its views into ``build/g160_power/views``
under the same file names, and its LEF equals 2.3's in outline, pins, pin order,
supply pins and keep-out (``check-lef-compare-g160`` against the 2.3 LEF). A chip that
has made 2.3 remakes every mask for 2.4.

On the bench's workload at 6.25 ns and the typical corner, 2.4 takes 46.67 mW
against 2.3's 54.24 mW, in run g160p-first's sign-off:

.. list-table::
   :header-rows: 1

   * - kind
     - 2.3 (mW)
     - 2.4 (mW)
   * - registers
     - 27.92
     - 22.77
   * - combinational logic
     - 11.55
     - 11.30
   * - clock tree
     - 8.85
     - 7.28
   * - RAMs
     - 5.92
     - 5.32
   * - total
     - 54.24
     - 46.67

The saving comes from 13 clock gates in the RTL, which stop the clocks of 923
registers in the cycles where their values go unused (nembus-aoa specification,
section Release 2.4). ``test_mode`` opens every gate, so scan shifts and captures as
before, and the chains still hold 503 or 504 flops. Outside memory test the test bus's
input registers keep stale values, which no port shows.

Its clock tree reaches every flop and memory clock pin from the ``clk`` pin in these
delays, in run g160p-first (own clock-tree check):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - skew
   * - slow
     - 0.909 ns
     - 1.309 ns
     - 0.400 ns
   * - fast
     - 0.380 ns
     - 0.553 ns
     - 0.173 ns

The whole tree comes about 0.1 ns later than 2.3's. The earliest sinks are the RAM
clock pins, which lead their read registers by 0.314 to 0.335 ns at the slow corner,
each at least 51 ps under its ceiling. The register clock pins lie within 0.110 ns of
each other. The hand-off SDCs take the mean arrival as 1.26 ns at the slow corner and
0.54 ns at the fast one.

Two abutted 2.4 instances give these worst stream slacks (run g160p-first):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - setup, models
     - hold, models
   * - slow
     - 3.514 ns
     - 1.298 ns
     - 3.502 ns
     - 1.314 ns
   * - fast
     - 5.036 ns
     - 0.475 ns
     - 5.032 ns
     - 0.480 ns

With the 60 ps kept for the chip's extraction and clock slew, two 2.4 neighbours
tolerate up to 0.41 ns of skew between their ``clk`` pins in either direction, and the
own abutment checks of 2.4 fail below 0.36 ns. Where a chip may take 2.3 in the same
row, its 0.39 ns applies.

At 2.4's ``scan_en`` pin the switch must come at least 0.165 ns (slow corner) and at
most 35.101 ns after a rising ``clk`` edge, and at the fast corner between 0.146 and
38.001 ns (``check-scan-enable`` on the 2.4 views). A switch at the clock edge itself,
which 2.3 took at the slow corner, no longer meets the window. A switch at the falling
edge, 20 ns in, meets both.

Release 3.0, the grade in a smaller outline
-------------------------------------------

Release 3.0 is release 2.4's netlist laid out in a smaller outline, with 2.4's ports,
pin sides, pin order, layers, keep-out, spare groups and clock gates, and the function
of 1.1 at the ports, cycle for cycle. Its die is 1,420.80 x 914.76 um (1,299,691 um2,
1.553:1) against 1,507.20 x 1,009.26 um for 1.0 to 2.4, 14.6% smaller, and it is
placed at 62.94% utilisation (``check-utilisation`` on 3.0). A row of four instances
is 5,683.20 um long instead of 6,028.80 um. ``make views-g160c`` builds its views into
``build/g160_compact/views`` under the same file names. A chip that has made 2.4
remakes every mask for 3.0. The figures of this section come from the own checks and
the sign-off of run release-3.0's clean build.

Its LEF has 2.4's macro name, class, pins, directions, uses, layers and widths and
the same pin order along each edge. Only the size and the pin offsets change
(``check-lef-compare-g160c`` against the 2.4 LEF). The offsets below are pin centres,
measured from the die's south-west corner along the pin's edge, as in the routed DEF.
Signal pins are 0.2 um wide and 0.8 um deep on every edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - first
     - last
     - pitch
     - layers
   * - west
     - ``sin_data[0]`` to ``[127]``, ``sin_valid``, ``sin_dwell``, ``sin_pkt``
     - 403.20 um
     - 512.40 um
     - 0.84 um
     - Metal3
   * - east
     - ``sout_data[0]`` to ``[127]``, ``sout_valid``, ``sout_dwell``, ``sout_pkt``
     - 403.20 um
     - 512.40 um
     - 0.84 um
     - Metal3
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - 15.36 um
     - 31.68 um
     - 0.96 um
     - Metal2 and Metal4 in turn, Metal2 first
   * - south
     - ``sum_data[0]`` to ``[15]``, ``rst_n``, ``clk``, ``mbist_en``, ``mbist_sel``,
       ``mbist_addr``, ``mbist_we``, ``mbist_re``, ``mbist_wdata``, ``mbist_rdata``
     - 516.00 um
     - 592.32 um
     - 0.48 um
     - Metal2 and Metal4 in turn, Metal2 first
   * - north
     - ``res_data[0]`` to ``[31]``, ``res_valid``, ``res_first``, ``res_ready``
     - 1,242.24 um
     - 1,274.88 um
     - 0.96 um
     - Metal2 and Metal4 in turn, Metal2 first

The south group of 160 pins sits at half of 2.4's pitch, so that it fits between the
delay line and the coefficient memory. Pins on one layer are still 0.96 um apart. In
that group ``sum_data`` takes 516.00 to 523.20 um, ``rst_n`` 523.68 um, ``clk``
524.16 um (Metal4), the memory test controls 524.64 to 530.88 um, ``mbist_wdata``
531.36 to 561.60 um and ``mbist_rdata`` 562.08 to 592.32 um.

The stream pins are centred near the die's mid-height and sit 47.04 um lower than in
2.x (450.24 to 559.44 um there). A 3.0 instance therefore abuts only 3.0 instances,
and a chip row holds either four 2.x instances or four 3.0 instances. All 131 west
pins meet their east partners in offset, layer and width (``check-stream-pins`` on the
3.0 database and LEF).

Its clock tree reaches every flop and memory clock pin from the ``clk`` pin in these
delays (``check-clock-tree`` on 3.0):

.. list-table::
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - skew
   * - slow
     - 0.962 ns
     - 1.390 ns
     - 0.429 ns
   * - fast
     - 0.385 ns
     - 0.577 ns
     - 0.192 ns

The register clock pins lie within 0.148 ns of each other at the slow corner and
0.066 ns at the fast one. The RAM clock pins lead their read registers by 0.363 ns
(coefficient memory), 0.320 ns (delay line), 0.308 ns (sums bank 0) and 0.318 ns (sums
bank 1) at the slow corner, each between 0.30 ns and the ceiling that the skew bound
leaves it (0.342 ns for the delay line, 0.332 ns for bank 0), as 2.3 and 2.4 hold
(``g160c-ram-clock`` and ``check-clock-tree-g160r`` on 3.0). The earliest sink is the
delay line's clock pin. The hand-off SDCs take the reference arrival as 1.33 ns at the slow
corner and 0.54 ns at the fast one.

Two abutted 3.0 instances give these worst stream slacks (``check-abutment-flat`` and
``check-abutment`` on 3.0):

.. list-table::
   :header-rows: 1

   * - corner
     - setup, flat
     - hold, flat
     - setup, models
     - hold, models
   * - slow
     - 3.484 ns
     - 1.345 ns
     - 3.468 ns
     - 1.361 ns
   * - fast
     - 5.035 ns
     - 0.490 ns
     - 5.029 ns
     - 0.495 ns

With the 60 ps kept for the chip's extraction and clock slew, two 3.0 neighbours
tolerate up to 0.43 ns of skew between their ``clk`` pins in either direction, and
the own abutment checks of 3.0 fail below 0.36 ns. The models agree with the routed
block within 2.1 ps at every port in every mode and corner (``check-views`` on 3.0).

At 3.0's ``scan_en`` pin the switch must come at least 0.497 ns (slow corner) and at
most 34.904 ns after a rising ``clk`` edge, and at the fast corner between 0.268 and
37.964 ns (``check-scan-enable`` on the 3.0 views). A switch at the falling edge, 20 ns
in, meets both. The scan chains hold 503 or 504 flops, as in 2.4.

On the bench's workload at 6.25 ns and the typical corner, 3.0 takes 46.28 mW against
2.4's 46.67 mW, in run release-3.0's sign-off of ``signoff/nembus_aoa_g160_compact.toml``
(2.4: run release-2.4):

.. list-table::
   :header-rows: 1

   * - kind
     - 2.4 (mW)
     - 3.0 (mW)
   * - registers
     - 22.77
     - 22.87
   * - combinational logic, hold cells among it
     - 11.30
     - 11.26
   * - clock tree
     - 7.28
     - 6.83
   * - RAMs
     - 5.32
     - 5.32
   * - total
     - 46.67
     - 46.28

At reset, the delay line's read port behaves as in 2.3 and 2.4 (``check-reset-lead-g160r``
on 3.0). Nothing changes at the ports.

Release 3.1, the memory test bus mended
---------------------------------------

A 3.1 instance has 3.0's outline, pins, pin order, layers and keep-out, and its LEF
equals 3.0's except in the pins' antenna figures, so it takes a 3.0 instance's place
in the floorplan. Two abutted 3.1 instances keep 0.564 ns of stream hold at the fast
corner flat (0.567 ns on the models) against the 0.36 ns of neighbour skew. A 3.1
instance beside a 3.0 instance was not timed, so a row should hold one release.

The chip's test controller sees one change (section Memory test bus): strobes are
taken from edge x+3, one edge later than in 3.0, and the other edges are 3.0's. A
controller that waits four edges after raising ``mbist_en`` serves both releases. Its
power on the bench's workload is 46.60 mW against 3.0's 46.28 mW, and its clock
insertion at the slow corner 1.306 ns against 1.390 ns.
