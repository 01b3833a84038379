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
registers sit at the pins at both ends of an abutment. The pair of instances is
checked on the Liberty models at both corners with the same clock arrival at both
``clk`` pins. Skew between neighbours' ``clk`` pins comes straight off the hold margin
at the stream pins, and the chip's tree should keep it within the 50 ps hold
uncertainty that the port budgets already carry.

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
four in it. Scans then follow back to back. The delay line holds zero for its first
256 cycles after reset and the loop needs time to lock. The first fit may report the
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
   integration in progress is dropped.
2. Wait two edges after the first edge that samples ``mbist_en`` high, while the
   enable passes its three stages. Strobes before that are ignored.
3. Select a memory with ``mbist_sel`` and perform writes and reads. Narrower memories
   use the low bits of ``mbist_wdata`` and return zero-extended data. A read shows its
   row on ``mbist_rdata`` three edges after it is sampled. The delay line is tested
   through its write port (select 3) and its read port (select 4).
4. Lower ``mbist_en``. The instance runs again three edges after the first edge that
   samples it low.
5. Configure the instance again as after a reset, because the memories hold whatever
   the test wrote and the registers are back at their reset values.

The stream is forwarded throughout, and the other instances keep tracking while one
is tested.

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

``clk`` enters on the south edge and is the only functional clock, at 133 MHz. Inside
the block the insertion delay is at most 2.7 ns and the skew at most 0.6 ns, and the
Liberty models include the insertion delay. In the test modes the chip drives ``clk``
at 25 MHz with ``test_mode`` high, and the eight scan chains of each instance run from
``scan_in`` to ``scan_out`` on the south edge. ``scan_en``, ``test_mode`` and
``scan_in`` must be low in functional operation.

Power
-----

The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and ``VSS``, which
run the full height of the block. TopMetal2 belongs to the chip. Because the
instances sit in a row, the chip's TopMetal2 straps can run east-west over all four
and connect to every TopMetal1 strap that they cross. Those crossings are the block's
feed points.

The block's own drop is 0.11% of the supply when every TopMetal1 strap is fed along
its length (run signoff-1), and about 0.03 mV more with at least one ``VDD`` and one
``VSS`` TopMetal2 strap in every 200 um of its height (estimate). The chip's drop down
to the crossings adds to it and must fit in the chip's own share of the 3%.

Keep-out
--------

A 120 x 120 um region at the north-east corner of every instance is left for the
chip's process monitor. It contains no cells and no block wiring on Metal1 to Metal4,
and the LEF has no obstruction there on those layers. The block's Metal5 and
TopMetal1 straps may cross it. The monitor's wires can leave through the north edge
on Metal1 to Metal4, since no block pins lie along that stretch.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the routed block with its cells and memories merged
   * - LEF
     - outline, signal pins, supply pins on TopMetal1, obstructions
   * - Liberty, slow
     - 1.08 V, 125 C, within 50 ps of the routed block at every port
   * - Liberty, fast
     - 1.32 V, -40 C, within 50 ps of the routed block at every port
   * - netlist
     - Verilog, with the memories as instances and the scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - ``func``, ``shift`` and ``capture``, with the port budgets of the contract

The chip can time the block from the Liberty models, or flat from the netlist and
SPEF.
