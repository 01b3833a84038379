nembus-aoa specification
========================

nembus-aoa is the angle-of-arrival tracker of the flat-panel terminal's baseband
chip, hardened as one flat macro (``nembus_aoa``) on IHP SG13G2 at 133 MHz, and at
160 MHz in release 2.0 (see Release 2.0). The chip
abuts four instances in a row, one for each tracked satellite beam. Each instance
locks an NCO to the pilot in its own sum beam, correlates the eight tracking
receivers against that reference over every dwell, and once a scan of the panel's
256 subarrays has been integrated it fits a piston and two phase gradients and sends
them north to the beam-steering controller.

The ports, packets, registers, number formats and result words are specified in
nembus-aoa interface, and this page does not repeat them. Here we describe how the
block is built and derive its sizes and margins.

Data flow
---------

The receivers' stream enters on the west edge. It is 131 bits wide: eight receivers
with 8-bit I and Q each on ``sin_data``, and the ``sin_valid``, ``sin_dwell`` and
``sin_pkt`` flags. A register at the west pins captures it and a register at the east
pins drives it on to the next instance, two cycles after it arrived. Configuration
packets are decoded from the west register.

The instance's own sum beam enters on the south edge. It is written into the delay
line, read back D cycles later and drives the pilot loop, whose NCO is locked to the
pilot and produces an 8-bit complex reference. Each correlator lane multiplies one
receiver's samples by the conjugate of that reference and accumulates them over a
dwell. At the end of a dwell the eight sums are added into the accumulating bank of
the dwell sums, at the rows of the eight subarrays that the receivers served. When an
integration is complete the banks swap, and the fit engine reads the finished bank,
turns each row into a phase, removes the subarray's calibration offset and forms the
three fit terms. They leave on the north edge as four result words.

::

   sin_* (west) --> aoa_stream_in --------------------------------> sout_* (east)
                       |            |
                       | samples    | packets
                       v            v
                 aoa_lane x LANES   aoa_config --> registers, coefficient rows
                       ^      |
             reference |      | dwell sums
                       |      v
                aoa_pilot_loop   aoa_dwell_sums --> aoa_sram_sums (bank 0, bank 1)
                       ^                                  |
                aoa_sram_delay                            | finished bank
                       ^                                  v
   sum_data (south) ---+           aoa_sram_coef --> aoa_fit_engine --> res_* (north)

Units
-----

The plan estimated about 32,000 cells. The first synthesis, with ``LANES`` = 8, gave
29,357: lanes 15,812, pilot loop 3,130, fit engine 6,653 and the rest 3,762. Eight
lanes is the largest count that the specification accepts, so it stays. The RTL
supports ``LANES`` of 4 and 8, where every lane serves two receivers or one, and
stops at elaboration for any other count (see Fewer lanes).

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - cells (estimate)
   * - ``aoa_stream_in``
     - stream registers at the west and east pins, hop count, packet decode
     - part of 3,500
   * - ``aoa_config``
     - configuration registers, coefficient row writes
     - part of 3,500
   * - ``aoa_pilot_loop``
     - delay line control, mixer, loop filter, NCO, reference table
     - 4,000
   * - ``aoa_lane`` (``LANES`` copies)
     - one receiver's correlation over a dwell
     - 18,000 for eight
   * - ``aoa_dwell_sums``
     - rounding, adds into the accumulating bank, scan and integration control
     - part of 3,500
   * - ``aoa_fit_engine``
     - phase, offset removal, dot products, result words
     - 6,500
   * - ``aoa_mbist_bus``
     - memory test bus, enable sequence
     - part of 3,500

Input stage
~~~~~~~~~~~

``aoa_stream_in`` holds the west register, the east register and the hop-count
decrement between them. These registers and that logic have no reset. The stream keeps
flowing to the instances further east while this one is in reset or in memory test.
The latency is two cycles in every instance, which is within the three that the chip
allows.

Packets are decoded from the west register without a further stage, which lets a
register write load at the next edge as the interface requires. The lanes take their
samples from the same register. The east register is placed at the east pins and the
west register at the west pins, and the 131 nets between them run in the stream
corridor (see Floorplan).

Configuration
~~~~~~~~~~~~~

``aoa_config`` holds the registers of nembus-aoa interface, section Registers, and
applies held writes at the first sample of dwell 0 once scans run. It also sends the
coefficient row writes to the coefficient memory. Those writes have priority over the
fit engine's reads, which wait a cycle when both meet. The registers are behind a clock
gate that opens for a write.

Pilot loop
~~~~~~~~~~

``aoa_pilot_loop`` writes the sum beam into the two-port delay line every cycle and
reads it back D cycles later. The read register sits in ``aoa_sram_delay``. From there
the loop has the seven register stages of nembus-aoa interface, section Pilot loop:
products, mixer sums, phase error, loop filter, NCO phase, table and reference. The
reference register drives the lanes' own copies of it. The table is a quarter-wave
table of 257 entries, folded by quadrant as the interface gives.

Correlator lanes
~~~~~~~~~~~~~~~~

Each ``aoa_lane`` registers its own copy of its receiver's sample and of the
reference, so the long wires from the west register and from the pilot loop end at
flops next to its multipliers. Synthesis must keep these copies apart, one per lane.
For a sample word that the west register captures at edge t:

.. list-table::
   :header-rows: 1

   * - after edge
     - register
     - width
   * - t+1
     - sample and reference copies
     - 16 and 16
   * - t+2
     - four 8x8 products
     - 4 x 16
   * - t+3
     - real and imaginary sums
     - 2 x 17
   * - t+4
     - I and Q accumulators
     - 2 x 25

When a dwell ends, the accumulators are copied to holding registers and restart with
the next dwell. A holding set carries the dwell index, the bank, the ``SUM_SHIFT``
held at the dwell's start and whether the dwell was dropped. The accumulators are
behind a clock gate that opens for a valid sample in a dwell.

Fewer lanes
~~~~~~~~~~~

The specification accepts 4 to 8 lanes, but eight receivers can be shared evenly
only over 4 or 8. The RTL therefore builds ``LANES`` of 4 and 8, and any other value
stops synthesis and simulation at elaboration with a message that names it. Verilator
reports that stop as a warning, so a Verilator build with ``-Wno-fatal`` goes on.

With four lanes, lane j serves receivers j and j+4. It takes receiver j on the
even-numbered sample words of a dwell and receiver j+4 on the odd ones, counting from 0
at the sample with ``sin_dwell``. Only the words that the dwell counts are numbered,
so idle words (``sin_valid`` low) and packets in the middle of a dwell do not change
the order. In a dwell of 48 samples, for example, receiver 1 takes samples 0, 2, ...,
46 and receiver 5 takes samples 1, 3, ..., 47. In a dwell of an odd number of samples
the first receiver of each lane takes one sample more.

Each receiver keeps its subarray for the whole dwell, and the scan time does not
change. Its dwell sum then holds only the samples that its lane took, which scales the
sum but leaves its phase as it is. The reference model follows the same rule when the
bench is built with four lanes (the define ``AOA_LANES`` set to 4), while the default
build keeps the design's eight. The result is in the ``LANES`` = 4 bench run (run
lanes_4 in runs/).

Dwell sums
~~~~~~~~~~

``aoa_dwell_sums`` takes the eight holding pairs of a dwell, shifts each by the
dwell's ``SUM_SHIFT`` with rounding half to even, and writes or adds it into the
accumulating bank at row 8 d + r for dwell d and receiver r, saturating at 24 bits.
One written flag for each dwell's group of eight rows, in each bank, decides between
the two. The flags of a bank are cleared when an integration starts in it. The first
accepted dwell of a group writes its rows and sets the flag, and later ones read, add
and write. The fit engine skips the rows of a group whose flag is clear.

An adding dwell needs 8 reads and 8 writes on the single-port RAM, plus two cycles of
read latency and the add, about 20 cycles. A writing dwell needs 8. The shortest
accepted dwell is 32 samples, which leaves time to drain a holding set before the next
dwell ends.

Every dwell 31, dropped or not, puts an end-of-scan marker into the queue behind its
pending writes. When the marker retires, the unit counts the scan, and after ``SCANS``
scans it finishes the integration. If the fit engine is idle the banks swap and the
fit starts on the finished bank. If it is busy the integration is dropped and the same
bank starts again. The scan count, the swap and the fit start are taken from this
marker and not from the stream, because the last adds of dwell 31 reach the RAM about
24 cycles after the next scan's first sample. Held register writes are the opposite
case. They take effect at the first sample of dwell 0, where the lanes and the delay
line need them, and the dwell sums use the shift that each dwell carries.

Fit engine
~~~~~~~~~~

``aoa_fit_engine`` handles one subarray every four cycles. It reads the row from the
finished bank, and a CORDIC of four stages, each used four times, turns the I/Q sum
into a 16-bit phase by the iteration that the interface gives. When the phase leaves
the CORDIC, the coefficient memory is read at the same subarray, so no coefficients
ride through the pipeline. The calibration offset is subtracted modulo a turn, and one
16x16 multiplier, shared over three cycles, adds the piston and the two gradient
products into three 40-bit accumulators. After the last subarray the sums are rounded
to 32 bits and sent as four words.

The header word carries the fields that were taken at the start, and from release 1.1
the number of written row groups G in bits ``[21:16]`` (release 1.0 sends zero there).
G is the population count of ``fit_written``, the 32 written flags of the finished
bank. ``aoa_dwell_sums`` loads them at the bank swap that starts the fit and holds them
until the next fit starts, and that cannot happen before the controller has taken the
fourth word, so the count needs no register of its own. ``aoa_group_count`` adds the
flags in a tree of five levels, and its six bits reach the result register through the
header select.

The result words leave from registers at the north pins. ``res_ready`` drives their
load enable directly, which is the one place where a port reaches logic without a
register at its pin. A registered ready would show a taken word for a second cycle and
send it twice. The engine is behind a clock gate that is closed while it is idle.

Memory test bus
~~~~~~~~~~~~~~~

``aoa_mbist_bus`` registers the test bus at the south pins in both directions and
drives the BIST ports of the four memories. In releases 1.0 to 3.0 ``mbist_en`` passes
three register stages. The first turns the functional memory ports off and aborts a
running fit, the second drives every memory's BIST_EN, and BIST accesses pass only
while all three are high. Leaving test runs the same steps in reverse. The kit's
memories forbid any access in the cycle before and the cycle after BIST_EN changes, and
the three stages keep to that on entry and on exit. Release 3.1 adds a fourth stage and
clears the stages at clock edges (section Release 3.1). Repair, as described in Memory Built-In Self-Repair
(section Memory BISR Techniques), needs spare rows or columns, and the kit's macros
have none. A failing memory is only reported by the chip's controller.

Wrappers
~~~~~~~~

Every memory, clock gate and synchroniser stands in a wrapper of its own.

.. list-table::
   :header-rows: 1

   * - wrapper
     - contains
   * - ``aoa_sram_sums``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist`` and its read-data register
   * - ``aoa_sram_coef``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and its read-data register
   * - ``aoa_sram_delay``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` and its read-data register
   * - ``aoa_clock_gate``
     - ``sg13g2_slgcp_1``, with ``test_mode`` on its test enable
   * - ``aoa_reset_sync``
     - two flops, and ``sg13g2_mux2_1`` to bypass them while ``test_mode`` is high

In the memory wrappers ``A_DLY`` and ``B_DLY`` are tied high, the bit masks are all
ones, ``BIST_CLK`` is ``clk`` and ``VDDARRAY`` joins ``VDD``. The registers that drive
a memory's functional enables clear at a clock edge, not asynchronously, to avoid a
reset cutting a write short and corrupting a row. From release 3.1 on the test bus's
enable stages and strobe registers, which drive the BIST ports, do the same.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - area (um2)
     - orientation
     - accesses
   * - sums bank 0
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.5 x 118.8
     - 70,850
     - R0, north
     - dwell sums while accumulating, fit engine while finished
   * - sums bank 1
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.5 x 118.8
     - 70,850
     - R0, north
     - as bank 0, in turn
   * - coefficients
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.5 x 118.8
     - 93,180
     - MX, south
     - row writes from packets, fit engine reads
   * - delay line
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 420.0 x 137.0
     - 57,520
     - MX, south
     - one write and one read every cycle, D apart

The macros total 292,400 um2. A bank is either accumulating or finished, and the swap
waits for the fit engine. The dwell sums and the fit engine therefore never access the
same bank at once. The delay line's two ports are at least two addresses apart and
cannot meet on one row.

Every macro has its pins on one long edge. The north macros are placed R0 and the
south ones MX to turn that edge toward the core.

Clocks, resets and modes
------------------------

``clk`` is the only clock. It enters at the south edge and drives every flop and
memory clock pin through one tree. Clock gates sit on the fit engine, on each lane's
accumulators and on the configuration registers. With one clock domain, a reset always
covers the whole instance except the stream pass-through, and its effect at the ports
is given in nembus-aoa interface, section Reset.

``rst_n`` asserts asynchronously and releases through ``aoa_reset_sync``. In the test
modes ``test_mode`` opens every clock gate and bypasses the synchroniser, which gives
the tester direct control of the reset.

Every register with an asynchronous reset clears to 0, because the kit has no usable
flop with a set pin and the equivalence check cannot pair a flop that holds the
complement. The configuration registers are stored XOR their reset values, and the
dwell index and the fit's sequence number are kept as counts of the next dwell and the
next fit. The synchroniser's bypass is a kit multiplexer cell, not gates, to avoid a
pulse on the reset when ``test_mode`` and an input change together.

.. list-table::
   :header-rows: 1

   * - mode
     - clk period
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 7.518 ns (133.01 MHz)
     - 0
     - 0
     - operation and memory test
   * - ``shift``
     - 40 ns (25 MHz)
     - 1
     - 1
     - scan shift
   * - ``capture``
     - 40 ns
     - 0
     - 1
     - stuck-at capture

Capture runs at the shift clock because the test is stuck-at only. Memory test runs
in ``func`` at the full clock, with ``BIST_CLK`` on ``clk``.

Scan
~~~~

The flow replaces the flops with scan flops after the floorplan and stitches eight
chains by location after a first global placement, from ``scan_in[i]`` to
``scan_out[i]``. Every flop is on a chain, and chain lengths differ by at most one.
``scan_en`` gets a buffer tree of its own. The RTL ties ``scan_out`` low.

Timing
------

Every setup figure here is at the slow corner (1.08 V, 125 C) and every hold figure
at both the slow and the fast corner (1.32 V, -40 C), with 5% OCV, 0.23 ns of setup
uncertainty and 50 ps of hold uncertainty. The kit's memory models at the fast corner
are characterised at -55 C, and we use them with the cells' -40 C models.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Minimum delays are 0 ns on
every input and output. Two abutted instances then meet hold against each other
through the same contract. Every input is driven by ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - delay in ``func``
     - load
   * - stream in
     - ``sin_*``
     - west
     - 3.0 ns
     -
   * - stream out
     - ``sout_*``
     - east
     - 3.0 ns
     - 10 fF
   * - sum beam
     - ``sum_data``
     - south
     - 3.8 ns
     -
   * - results
     - ``res_data``, ``res_valid``, ``res_first``, ``res_ready``
     - north
     - 3.4 ns
     - 20 fF
   * - memory test bus
     - ``mbist_*``
     - south
     - 4.1 ns
     - 20 fF

Other outputs (``scan_out``) carry 20 fF. In ``shift`` and ``capture`` every data
port, the scan ports included, has 10 ns, a quarter of the period. The path from
``rst_n`` to the synchroniser is bounded to 4.0 ns in ``func`` and is not checked for
hold.

Every port that is not a clock has a buffer at its pin and a register close behind
it, so the port paths are short and the Liberty models stay simple. The test bus's 128
data registers are the farthest, up to about 200 um from their pins. They are placed
along the coefficient memory's pin edge to keep its west corner free for routing, and
their 4.1 ns budget leaves ample slack. The one exception is ``res_ready``, which
reaches the load enables of 37 registers at the north pins (the 32 data bits,
``res_valid``, ``res_first`` and the three bits of the word counter). That path has
7.518 - 3.4 - 0.23 = 3.89 ns, less setup, for the pin, its buffer tree and the
multiplexers.

Across an abutment the path is one instance's east register to the next one's west
register. Each side is built to its own 3.0 ns budget, and with both registers at the
pins each side takes well under 1.5 ns. A pair of instances is timed at both corners on
the Liberty models and flat from the routed netlists, with the clock propagated and
the same arrival at both ``clk`` pins. The stream's hold slack at the fast corner, about
0.31 ns, sets the skew that the chip may allow between neighbours' ``clk`` pins, 0.25 ns
(nembus-aoa integration notes, section Abutment and the stream). Both checks require
the stream's setup and hold slack to cover that skew.

Memory read paths
~~~~~~~~~~~~~~~~~

At the slow corner the macros' clock-to-output is 5.14 to 5.32 ns. With the 5% late
derate that is 5.59 ns, and

  7.518 - 0.23 - 5.59 = 1.70 ns

remain, of which the capturing register's setup and the local clock skew take about
0.2 ns. That leaves about 1.5 ns from the macro's pin to a register. Every read-data
bus therefore goes straight into its wrapper's register, with no logic between, and
that register is placed at the macro's pins.

Memory hold
~~~~~~~~~~~

The macros' hold times on data inputs reach 1.08 ns at the slow corner and 0.44 ns at
the fast corner. A flop next to the macro has a clock-to-output of about 0.29 ns at the
slow corner. With the 50 ps uncertainty it misses hold by about 0.8 ns.

We budget two delay cells (``sg13g2_dlygate4sd3_1``, about 0.55 ns each at the slow
corner and 0.25 ns at the fast one) on each of the roughly 460 functional and BIST
inputs of the four macros, and repair hold at both corners in one run. The memories'
clock pins may be clocked slightly early within the skew limit, which helps both hold
and the read paths.

Clock tree
~~~~~~~~~~

Insertion delay must stay within 2.7 ns and skew within 0.6 ns at every flop and
memory clock pin, so that abutted instances meet each other. The plan expected about
2.0 to 2.6 ns from a clock pin near the middle of the south edge. The routed tree, with
leaves of at most eight pins and a skew bound of 0.3 ns, reaches 1.0 to 1.36 ns at the
slow corner and 0.41 to 0.56 ns at the fast corner (own clock-tree check, signoff-1
layout). The RAM clock pins are the earliest sinks, which helps their hold.

Sizes and margins
-----------------

Pilot loop latency
~~~~~~~~~~~~~~~~~~

The loop gains assume at most eight cycles from the delay line's read register to the
NCO phase it steers. The pipeline takes five (products, mixer sums, phase error, loop
filter, NCO phase), which leaves three spare. The NCO phase then passes the table and
the reference register before the next products, so the loop as a whole has seven
cycles of delay, and the gains are set for seven. The testbench asserts both figures.

Accumulator widths
~~~~~~~~~~~~~~~~~~

A sample and the reference are at most 128 and 127 in magnitude, and one sample adds at
most 2 x 128 x 127 = 32,512 to the real or imaginary sum. Over 512 samples that is

  2 x 128 x 127 x 512 = 16,646,144 < 2^24,

which a signed 25-bit lane accumulator holds. The stored sums saturate at 24 bits, so
``SUM_SHIFT`` has to suit the signal and ``SCANS``. For example, a dwell of
full-scale samples in phase with the reference sums to about 11.8 million, which
saturates at a shift of 0, and 15 such scans need a shift of 5.

The fit multiplies a 16-bit phase by a Q1.15 coefficient, each at most 2^15 in
magnitude, and adds 256 products:

  256 x 2^15 x 2^15 = 2^38,

which a signed 40-bit accumulator holds with a bit to spare. After rounding by 2^8 the
result fits a 32-bit word. A row's magnitude is at most 1.42 x 2^23, and the CORDIC
gain of about 1.65 takes it to under 2^25, well within the 27 bits that the interface
gives for x and y.

Throughput
~~~~~~~~~~

With eight lanes the block does eight complex MACs a cycle, one per receiver, on every
sample word. A scan is 32 dwells of 512 samples:

  32 x 512 = 16,384 cycles

at one sample word a cycle. A fit takes 256 x 4 = 1,024 cycles for the subarrays plus
the pipeline and the four words, about 1,050 cycles or 6.4% of a scan. It is done long
before the next integration finishes. Scans run back to back after one scan-start
packet.

The throughput figure ``scan_cycles`` is the number of cycles between successive
header words (``res_first`` high in a transfer) in the sustained workload run, which
has ``SCANS`` = 1, ``DWELL_LEN`` = 512, a sample word every cycle and ``res_ready``
high. It must be at most 16,384, and the bench prints it as ``FIGURE scan_cycles N``.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle near 3:2, long east-west, at 53% utilisation. Utilisation
here is standard-cell and macro area over the core area less the keep-out, measured at
global placement with the scan flops in. The plan estimated 32,000 cells at about
17 um2 each and a die near 1,560 x 1,040 um. The first synthesis set the figures
below, and the outline was frozen at them with the RTL.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - 29,357 standard cells of the first synthesis
     - 436,878 um2
   * - scan flops in place of plain flops (3,994)
     - 57,974 um2 more
   * - four macros
     - 292,401 um2
   * - total at global placement
     - 787,253 um2
   * - core at 53%
     - 1,485,383 um2
   * - keep-out inside the core
     - 13,500 um2
   * - core with keep-out
     - 1,498,883 um2

The core width is the square root of 1.5 times that area, rounded up to whole sites,
and its height follows, rounded up to whole rows. That gives a core of 1,499.52 x
1,001.70 um. The core is inset from the die by eight sites at the west and east and by
one row at the north and south, so the frozen die is 1,507.20 x 1,009.26 um (1.49:1,
1.521 mm2). The placed design reads 52.88% at global placement by the definition above. The
floorplan and utilisation checks hold it to 53% within one point. A point is about
15,000 um2 of the core, or 2% of the placed area, which is the most that a late fix
may add before the frozen outline is in question.
The sign-off report counts the keep-out and the repair cells in its own figure and
reads higher.

Placement
~~~~~~~~~

::

    north: res_* between bank 1 and the keep-out
   +--------------------------------------------------------------+--------+
   | [ sums bank 0, R0 ]       [ sums bank 1, R0 ]   res_* regs   |keep-out|
   |  bank registers, dwell sums             fit engine           +--------+
   |  lanes 0-3                                                            |
   W ======================== stream corridor (sin_* to sout_*) ========== E
   |  lanes 4-7                              fit engine, coef registers    |
   |              pilot loop, reference register                           |
   |  [ delay line, MX ]         clk         [ coefficients, MX ]          |
   +-----------------------------------------------------------------------+
    south: clk, rst_n, sum_data, mbist_*, scan_* in the gaps beside the macros

The data flows from south to north. The sum beam comes in under the delay line, and
the pilot loop sits above it near the middle of the south edge. Its reference reaches
the farthest lane over about 1,100 um, well within a cycle. The lanes lie in two rows
either side of the stream corridor, under the sums banks that they write. The fit
engine sits in the east half between bank 1 and the coefficient memory, under the
result pins.

The stream's 131 nets cross the whole block between the west and east registers in
one cycle, and they would take tracks that the lanes need. They run in a corridor
about 110 um tall at mid-height, between the two rows of lanes and mostly on Metal3
and Metal5, so that the lanes keep their lower layers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``sin_data``, ``sin_valid``, ``sin_dwell``, ``sin_pkt``
     - 131
     - Metal3
   * - east
     - ``sout_data``, ``sout_valid``, ``sout_dwell``, ``sout_pkt``
     - 131
     - Metal3
   * - north
     - ``res_data``, ``res_valid``, ``res_first``, ``res_ready``
     - 35
     - Metal2, Metal4
   * - south
     - ``clk``, ``rst_n``, ``sum_data``, ``mbist_*``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 178
     - Metal2, Metal4

The 475 signal pins are all on the outline. Every east pin matches its west partner
(``sout_data[i]`` and ``sin_data[i]``, and each flag with its own) in offset, layer
and width. At two Metal3 tracks apart (0.84 um) the stream group spans about 110 um at
mid-height, the height of the corridor. The south edge has about 355 um left beside
the two south macros, and its 178 pins, split over Metal2 and Metal4 at four tracks
(1.92 um), need about 170 um of it. ``clk`` sits near the middle, ``sum_data`` beside
the delay line and the test bus beside the coefficient memory. The 35 north pins take
about 70 um of the roughly 240 um between bank 1 and the keep-out.

Keep-out
~~~~~~~~

A 120 x 120 um region at the north-east corner holds the chip's process monitor. It is
a hard placement blockage and a routing blockage on Metal1 to Metal4, and the rows are
cut at its edge. Metal5 and TopMetal1 may cross it.

Layers and power
~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The power grid is the Metal1 rails and TopMetal1
vertical straps (2.2 um wide at a 76.8 um pitch), which are the block's supply pins
(``VDD``, ``VSS``) and reach the rails through via stacks. Metal5 horizontal straps lie
over the four memories and cross their Metal4 supply pins. Over the standard cells
Metal5 straps would run parallel to the rails and add nothing. TopMetal2 belongs to the
chip.

Static IR drop must stay within 3% of the 1.20 V supply on each rail, 36 mV on ``VDD``
and 36 mV on ``VSS``. The drops of the block and of the chip add, and we share the
limit between the levels at the chip's TopMetal2 straps: the block's share is measured
from its TopMetal1 straps down to every cell and macro pin, and the chip's grid down to
the straps takes a separate share of the chip's budget. We give the block 0.5% (6 mV
on each rail) and leave the chip 2.5% (30 mV). The sign-off command feeds each rail
over the whole length of its TopMetal1 straps and reads 0.14% (1.7 mV at 44.4 mW, run
signoff-4), well inside the block's share. If the chip instead contacts the straps only where one ``VDD`` and one
``VSS`` TopMetal2 strap cross them in every 200 um of height, each strap carries about
0.65 mA over at most 100 um to a contact, and TopMetal1's 0.021 ohm per square adds
about 0.03 mV (estimate). The chip must provide at least these straps.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - clock period
     - 7.518 ns, setup at the slow corner, hold at both
     - sign-off
   * - port budgets
     - as in Port budgets
     - sign-off
   * - clock insertion delay and skew
     - at most 2.7 ns and 0.6 ns
     - own script
   * - utilisation
     - 53% at global placement, within the tolerance given in Outline
     - own script
   * - keep-out
     - 120 x 120 um, no cells, no Metal1 to Metal4
     - own script
   * - pins
     - sides, layers and matched stream offsets as in Pins
     - own script
   * - macro orientation
     - north R0, south MX
     - own script
   * - scan chains
     - eight, every flop, lengths within one
     - own script
   * - routing layers
     - signals Metal1 to Metal5, supply pins TopMetal1
     - sign-off and own script
   * - static IR drop
     - 3% per rail
     - sign-off
   * - Liberty models
     - within 50 ps of the routed block at every port
     - own script
   * - abutted pair
     - setup and hold at both corners, each slack at least the 0.25 ns of neighbour skew
     - own scripts, on the models and flat
   * - pilot loop latency
     - at most 8 cycles to the NCO
     - testbench assertion
   * - ``scan_cycles``
     - at most 16,384
     - testbench workload run

Release 1.1
-----------

Release 1.1 is the block after its first functional change, made as an ECO on the
routed database of release 1.0, whose RTL, scripts and database stay as they are.

The change
~~~~~~~~~~

The stored least-squares rows assume all 256 subarrays. When dwells are dropped their
row groups stay unwritten and add nothing, so the fit is biased, and in 1.0 the
beam-steering controller cannot tell such a fit from a whole one. In 1.1 the header
carries G, the number of written row groups, in bits ``[21:16]`` (nembus-aoa interface,
section Fit and result words). G is at most 32, which six bits hold, so bit 22 stays
zero and keeps its 1.0 logic. The count is formed from the held ``fit_written`` flags
without a register, so no flop, clock-tree sink or scan chain changes.

Count path budget
~~~~~~~~~~~~~~~~~

The count runs from the ``fit_written`` registers to the result word in one cycle. Of
the 7.518 ns period, the setup uncertainty takes 0.23 ns, clock-to-output about
0.45 ns, the scan flop's setup 0.3 to 0.5 ns, the 5% derate on the clock and data
about 0.35 ns, and the ``res_ready`` load-enable multiplexer about 0.35 ns. That leaves
about 6.0 ns for the count, its wires and the header select. A 32-input count is 10 to
12 XOR or majority stages, about 3.7 to 4.3 ns at the slow corner, so the path needs no
exception. In the 1.0 placement the written flags sit near the middle of the die
(x = 650 to 730 um, y = 720 to 855 um) and the result word at the north pins near
x = 1,300 um, so the count's six bits travel about 600 um. The path was timed on that
placement before the ECO (``make eco1-path``), and its figures are in run eco1.

Applying the ECO
~~~~~~~~~~~~~~~~

The RTL and testbench changes are patches in ``eco/eco1/``, which make applies to a
copy of the sources in ``build/eco1/src``. The copy is synthesized with the frozen
synthesis script and settings, and that netlist is the reference for the ECO's
equivalence check. The ECO stage then works on the 1.0 routed database:

#. It finds the 32 ``fit_written`` registers and the 32 result-word registers by name,
   and reads the next-state cones of the six result-word registers of bits
   ``[21:16]`` from the resynthesized netlist, from their D pins back to registers and
   ports.
#. It adds the cone cells in order from their sources. A cell whose function and
   inputs equal those of an existing cell is that cell, so only the logic that the
   change needs is added.
#. It connects the six D pins to the new cones, and removes the start cells that then
   drive nothing. Each removed cell is listed in the run record.
#. New cells go onto the filler run nearest the middle of what they connect to, and
   the rest of the run is filled again, so no other cell moves.
#. The router takes the touched nets incrementally. Repair runs with every start cell
   and untouched net held, so it sizes and buffers the new logic alone, and its
   buffers also go onto filler sites. Detailed routing, the checks of the routed block
   and the GDS follow.

The database is saved after each step. The sign-off configuration of 1.1 includes
the same limits as the block's, starts its frozen check from the 1.0 routed layout
with ports, pins, pin order, outline and clock tree held, and bounds the cells
added, removed, moved and resized. Ports, pins and outline are unchanged, so the 1.1
abstract must equal the 1.0 abstract in size, every pin and the open keep-out, while
its obstructions may differ with the rerouted wires. The chip takes the 1.1 abstract.

Release 2.0
-----------

Release 2.0 is a faster grade of the block for receivers that sample at 160 MHz. It
has the function of release 1.1, cycle for cycle at every port, and is closed at
6.25 ns in the outline of release 1.0 with the same ports, pins, pin order and
keep-out, so that a chip can place either grade in the same floorplan. It is a new
layout from synthesis to GDS, not an ECO. Releases 1.0 and 1.1 keep their scripts,
constraints and databases.

What holds and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
   * - function
     - release 1.1's: the RTL with the patches of ``eco/eco1/``; the grade adds no RTL
       patch (see The count G)
   * - testbench and model
     - release 1.1's; they compare result words in order, so a lockstep check holds
       the cycles against 1.1
   * - ``func``
     - ``clk`` at 6.25 ns, with the uncertainty, derates and port budgets in ns of
       release 1.0
   * - ``shift``, ``capture``
     - 40 ns, as before
   * - clock tree
     - insertion at most 2.7 ns and skew at most 0.6 ns at every flop and RAM clock pin,
       with the RAM clock pins early (see Clock tree of the grade)
   * - outline, pins, keep-out
     - release 1.0's, with utilisation 53% within the one-point tolerance of Outline
   * - pilot loop, stream, scan time
     - five and seven cycles, two cycles, 16,384 cycles (102.4 us at 160 MHz)

Budgets at 6.25 ns
~~~~~~~~~~~~~~~~~~

The period is 1.268 ns shorter, and the port budgets stay in ns, so every port path
has 1.268 ns less inside the block. After the 0.23 ns of setup uncertainty the inside
of the block has:

.. list-table::
   :header-rows: 1

   * - path
     - inside the block
   * - stream in or out
     - 6.25 - 3.0 - 0.23 = 3.02 ns
   * - sum beam
     - 6.25 - 3.8 - 0.23 = 2.22 ns
   * - results out, and ``res_ready`` to the 37 load enables
     - 6.25 - 3.4 - 0.23 = 2.62 ns
   * - test bus, in and out
     - 6.25 - 4.1 - 0.23 = 1.92 ns

Two abutted instances at their full stream budgets would need 6.04 ns against the
6.02 ns that the pair has, so the budgets alone do not close the stream between
neighbours. Each side's register sits at its pin and takes far less than its budget,
so the pair is decided by the two-instance check on the routed blocks.

Memory read paths of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' clock-to-output with the late derate is 5.59 ns at the slow corner, so

  6.25 - 0.23 - 5.59 = 0.43 ns

remain for the wire to the read register and that scan flop's setup of 0.3 to 0.5 ns.
That is nothing, or a little less, before any clock skew, and it is the kit's macros
that set this limit. With the read register at the macro's pins, a lead L of the RAM's
clock over its read registers adds to it one for one. We aim for L = 0.30 ns, which
leaves about 0.3 ns after a 0.32 ns setup and covers the move from estimated to
extracted wires. The lead is capped at 0.45 ns: the tree builder holds the flops'
own spread to 0.3 ns, the read registers sit near its middle, and a RAM clock pin
0.45 ns ahead of them then stays within the 0.6 ns skew limit. The early clock costs
the RAM's own setup, whose inputs have more than 1 ns to spare, and lowers the hold
that its data inputs need (up to 1.08 ns at the slow corner).

Clock tree of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade's clock-tree stage is 1.0's, with one step after the tree is built. Each RAM
clock pin whose lead over the mean arrival at its read registers is below 0.30 ns is
moved from its leaf net to the net one buffer nearer the root, as long as the lead
there stays within 0.45 ns, and a buffer left without loads is removed. On the grade's
first tree the tree builder's own macro branch gave leads of 0.25 to 0.26 ns, and every
RAM clock pin moved up one level to 0.41 ns (estimated wires). On the routed block the
leads are 0.33 to 0.36 ns, and the four RAMs' read paths have 0.35 to 0.59 ns of slack
(run g160-first). ``make g160-ram-clock`` reports the arrival at every RAM clock pin
against its read registers.

The count G
~~~~~~~~~~~

In the 1.1 layout the count runs about 600 um from the written flags to the result
word and fails 6.25 ns by 0.52 ns. The plan was to register G, and the register was
built and tried: loaded with the flags at the swap from the count of the accumulating
bank's flags, and cleared with them by reset and memory test, it always equals the
count of the held flags, so the result word, which shows the header while it is idle,
changes in the same cycles as in 1.1 and no port sees the register. In the grade's
own layout the count did not need it. The placer puts the flags by the fit engine's
result registers (x = 1,012 to 1,080 um, y = 745 to 851 um, against the result word at
x = 1,261 to 1,353 um under the north edge), and the unregistered count meets 6.25 ns
with 1.28 ns to spare on the routed block. The cheapest stage closed the path, so the
grade adds no RTL patch. The count path stays a class of its own in the grade's timing
records and is held by sign-off's timing.

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

Make copies the sources with the patches of ``eco/eco1/`` and ``grade/g160/`` applied
into ``build/g160/src`` (the grade's only patch sets the design description's period
and constraints). The copy is synthesized with the frozen synthesis script at 6.25 ns,
and every stage writes to ``build/g160/pd``. The grade's stage scripts in
``flow/g160/`` run release 1.0's stage scripts as they are, reading the grade's
settings right after 1.0's, and the clock-tree stage adds the RAM branch above. The
grade's constraints are in ``constraints/g160/``, its sign-off configuration is
``signoff/nembus_aoa_g160.toml``, and its views are in ``build/g160/views``. No file of the
grade is an input of a release 1.0 or 1.1 stage, and the 1.0 and 1.1 routed layouts,
GDS and views rebuild byte-identical with the grade's files in place (run
release-2.0).

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells spread through the
standard-cell area, so that a small fix to the block can later be made in the metal
layers alone and the base masks stay. It has release 2.0's netlist, function (1.1's,
cycle for cycle at every port), ports, pins, pin order, outline, keep-out, period,
constraints, budgets and clock-tree design, the early RAM branch included. The spares
are not connected to the function: their inputs are tied and their outputs are open.

What holds and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
   * - netlist, function, testbench and model
     - release 2.0's (the grade's synthesis, 1.1's function, 1.1's bench)
   * - constraints, budgets, clock tree
     - release 2.0's, with the spare flip-flops among the tree's sinks
   * - outline, pins, keep-out
     - release 1.0's, with utilisation 53% within one point, read with the spares in
   * - added
     - 36 spare groups of 16 cells, 576 cells and 8,753 um2
   * - scan chains
     - eight, every flop including the spare flip-flops, 503 or 504 flops each

Layers of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change of this block keeps every layer up to and including Metal1 (the
cells, their pins and the rails) and every layer from Via4 up (Metal5, TopVia1 and
TopMetal1, which carry the power grid and the long signal runs). It may change Via1,
Metal2, Via2, Metal3, Via3 and Metal4. Signals already route on Metal2 to Metal5 and
every cell pin is reached through Via1, so a spare's tie connection leaves its Metal1
pin through Via1 and can be cut on Metal2 to Metal4, and a fix reaches a spare pin
there too. For that, no tie net may run on Metal1 outside its cells. A net whose wire
must change on Metal5 cannot be part of a metal-only fix.

The spare group
~~~~~~~~~~~~~~~

One group holds the cells that fixes in this design call for, in drives that can
drive a few hundred um of wire:

.. list-table::
   :header-rows: 1

   * - cells
     - kit cell
     - area each (um2)
   * - two 2-input NAND
     - ``sg13g2_nand2_2``
     - 10.89
   * - two 2-input NOR
     - ``sg13g2_nor2_2``
     - 10.89
   * - one 2-input AND
     - ``sg13g2_and2_2``
     - 10.89
   * - one XOR
     - ``sg13g2_xor2_1`` (the kit's only drive)
     - 14.52
   * - one 2:1 multiplexer
     - ``sg13g2_mux2_2``
     - 19.96
   * - one AOI21
     - ``sg13g2_a21oi_2``
     - 14.52
   * - one OAI21
     - ``sg13g2_o21ai_1`` (the kit's only drive)
     - 9.07
   * - two inverters
     - ``sg13g2_inv_4``
     - 10.89
   * - one buffer
     - ``sg13g2_buf_4``
     - 14.52
   * - one delay cell
     - ``sg13g2_dlygate4sd3_1``
     - 16.33
   * - one scan flip-flop with asynchronous reset
     - ``sg13g2_sdfrbpq_1``, the design's own (3,850 of its 3,994 flops)
     - 63.50
   * - one tie-high and one tie-low
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 7.26 each

That is 16 cells and 243.15 um2 (Liberty areas, equal to the cells' outlines). The
delay cell gives a fix that reaches a RAM data input the hold that those inputs need,
up to 1.08 ns at the slow corner, which the buffer and inverters alone cannot add in
metal. The tie-high cell holds the inputs of the NAND, AND, multiplexer, AOI21 and
inverters and the flip-flop's reset, and the tie-low cell those of the NOR, XOR,
OAI21, buffer and delay cell and the flip-flop's data input. The flip-flop's clock is
the block's clock, its scan enable is ``scan_en`` and its scan data comes from its
chain.

The 36 groups are 576 cells and 8,753 um2, 2% of the synthesized count. Utilisation
as Outline defines it (cells with the scan flops and macros over the core less the
keep-out, at global placement) was 52.99% in release 2.0. The spares add 8,753 of the
1,488,569 um2, 0.59 points, and release 2.1 reads 53.58%, inside 53% and one point
(run g160s-first).

Where the groups go
~~~~~~~~~~~~~~~~~~~

Groups follow the logic, not a grid. Each unit gets groups in proportion to its
cells and registers, and each group sits at the centre of a cluster of its unit's
registers after global placement:

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - registers, found by instance name
   * - each correlator lane
     - 2 (16 in all)
     - ``g_lane[N].*``
   * - pilot loop
     - 4
     - ``u_pilot_loop.*``, ``u_delay.*``
   * - fit engine
     - 6
     - ``u_fit_engine.*``, ``u_coef.*``, less the result registers
   * - dwell sums, by the sums memories
     - 3
     - ``u_dwell_sums.*``, ``u_sums_0.*``, ``u_sums_1.*``
   * - stream and configuration registers, west and east
     - 3
     - ``u_stream_in.*``, ``u_config.*``
   * - result registers, north edge
     - 2
     - the registers that drive the ``res_`` ports, traced through buffers
   * - test-bus registers, south edge
     - 2
     - ``u_mbist_bus.*``

The spare step clusters a unit's registers by k-means into as many clusters as the
unit has groups, started from equal slices along the direction in which they spread
most, so the same placement always gives the same centres. Each group's cells then go,
largest first, to the free sites nearest its centre. They stay out of the keep-out and
the RAM halos, which have no rows, out of the band between each RAM's output pins and
its read registers (widened by 5 um), and off the registers held at the pins. The
spares are placed and fixed before detailed placement, so the rest of the design is
legalised around them and no later stage moves them. The step writes its plan (group,
unit, cell, type, place and orientation of every spare) and the registers of each unit
into the build, and the spare check and spare report read them.

The figure that says the groups serve their units is the distance from every register
to the nearest spare of each type, by unit, with the free Metal2 to Metal4 tracks
around each group from the global router. Both are in the spare report.

How the spares are connected and kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares are created after global placement and before scan stitching and detailed
placement, and every name starts with ``spare_``, then the unit and group
(``spare_lane3_1_mux2``). The combinational cells, the tie cells and the two tie nets
of each group are ``dont_touch``, so repair neither buffers the tie nets nor resizes
or removes a spare. The flip-flops are left free, because the tree builder stops at a
flop that is ``dont_touch``. They hang on the clock tree like every other sink, so a
fix that uses one needs no clock wire and the signed-off tree stays balanced, and they
are stitched into the chains by the stitching step like every other flop, with scan
enable from ``scan_en``. Every flop of the block is then on a chain, the shift check
clocks the spares, and a flop that a fix uses is scannable. The eight chains grow from
499 or 500 flops to 503 or 504. Filler cells come after the spares, as in release 2.0
(filler only, since the kit's decap cells break a Metal1 rule).

A stage that removes, resizes or moves a spare is a fault of the flow. The spare check
reads the routed DEF, the hand-off netlist and the GDS, and fails unless every planned
spare is there with its type, place and unit, every combinational input is tied
through its group's tie cells and every combinational output is open, every spare
flip-flop is on a clock-tree leaf and on a chain with its data input tied, and no tie
net runs on Metal1 outside its cells.

What the spares serve
~~~~~~~~~~~~~~~~~~~~~

A group holds 13 logic cells and a flop, and a unit has two to six groups, so the
spares serve fixes of a few to a few tens of gates near one unit: an inverted or
swapped select, a missed enable term, a changed constant, a register more on a path, a
hold delay into a RAM. A fix that needs more gates or flops in one place than the unit's
groups hold, cells of another kind (an adder, a wider multiplexer), a new port, a
change on Metal5 or above, or a change the size of release 1.1 (272 cells across the
block) needs a new base.

How release 2.1 is built
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 builds in ``build/g160_spares``. Its netlist is the grade's, copied there.
Its stages are the grade's stage scripts, with the build folder set to
``build/g160_spares``. Only placement has a script of its own,
``flow/g160_spares/place.tcl``, which runs the grade's placement and adds the spare
step (``flow/g160_spares/spares.tcl``, with ``flow/g160_spares/settings.tcl``) after
global placement. The sign-off configuration is ``signoff/nembus_aoa_g160_spares.toml``
and the views are in ``build/g160_spares/views``. No file of release 2.1 is an input
of a 1.0, 1.1 or 2.0 stage.

Release 2.2
-----------

Release 2.2 fixes the one fault that a bench run still shows, in the metal layers of
release 2.1 alone. Its function at the ports is release 1.1's, cycle for cycle, and
its cells, fill, clock tree, ports, pins and outline are 2.1's.

The fault
~~~~~~~~~

When ``rst_n`` asserts in mid-traffic, the pilot loop's write address and the active
copy of ``DELAY`` clear at once, so the read address (write address less ``DELAY``)
becomes 0 - 2 = 254 within the cycle. The write port's registered address a_addr and
the enable register ``ram_enable``, which clears at an edge, change only at the next
edge. If a_addr is 254, both ports of the two-port RAM address row 254 at that edge,
the read is undefined and the wrapper's assertion stops the run. That is about one
reset in 256. Sign-off's simulator shows it at seeds 5 and 6 of the ``groups`` run,
and the project's simulator at seeds 28 and 74 (its random sequence differs), among
seeds 1 to 128 of the ``groups``, ``reset``, ``review`` and ``saturation`` runs. No
result changes, since the read register holds zero until the line has been written
again, but the macro's rule for two ports on one row is broken.

The change
~~~~~~~~~~

The read port's enable falls as the reset asserts: ``b_men = ram_enable && rst_n``,
where ``rst_n`` is the synchronised reset inside the block, never the port, so the
reset crossing keeps its structure. At the first edge in reset port B is off and
port A completes its write. The write port keeps ``ram_enable`` with its clear at an
edge, so a reset still never cuts a write short. The RTL change is the patch
``eco/eco2/1_rtl.patch`` on the grade's copy.

In the 2.1 netlist one buffer drives ``A_MEN``, ``A_WEN``, ``B_MEN`` and ``B_REN``
of the delay line's RAM. ``B_MEN`` leaves that net for the output of the spare AND
``spare_pilot_loop_0_and2``, 68.5 um away, whose inputs are that net and the reset.

Two other forms were considered and not taken. An asynchronous clear on
``ram_enable``, from a spare flop or from its own reset pin moved off its tie, would
let ``A_MEN`` and ``A_WEN`` fall within their hold after the edge and cut the write of
a_addr short. A spare flop that took over ``ram_enable`` would also leave the old
register with its output only on its scan chain, which the equivalence proof cannot
pair.

The race at the reset's assertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate closes the fault at RTL only. In the layout the enable and the read address
change in the same cycle. ``B_MEN`` is sampled from its setup time before the edge to
its hold time after it, and ``B_ADDR`` is taken after the edge and must hold until its
hold time has passed. A reset that arrives late in a cycle would still find port B
enabled while its address moves to 254. The same-row access is closed only if the
enable reaches ``B_MEN`` ahead of the first change at any ``B_ADDR`` bit by the
enable's setup plus the address's hold, from the kit's RAM Liberty:

.. list-table::
   :header-rows: 1

   * - corner
     - ``B_MEN`` setup (fall)
     - ``B_ADDR`` hold
     - required lead
   * - slow
     - 0.458 ns
     - 0.849 ns
     - 1.307 ns
   * - fast
     - 0.208 ns
     - 0.341 ns
     - 0.549 ns

Without help the lead falls short. Even an AND right at the reset's common point
would leave about 1.25 ns slow and 0.48 ns fast, estimated from 2.1's arrivals with
the present ``B_MEN`` driver's delay in place of the AND's. The reset branches that
reach ``write_address`` (eight flops in the pilot loop) and the active ``DELAY`` copy
(eight flops in the configuration unit) therefore pass spare delay cells
(``sg13g2_dlygate4sd3_1``), and the AND takes the reset from the write address's
branch ahead of its delay cells. A trial with one delay cell a branch gave 1.376 ns
slow but 0.543 ns fast, 6 ps short, so each branch passes two. A group holds one
delay cell, so each branch takes the two nearest with a free output (table below).
The lead is measured from the common point of the reset net, the synchroniser's
bypass multiplexer, to ``B_MEN`` and to every ``B_ADDR`` bit with the timer following
the flops' clear arcs, and must be at least the required lead at both corners.

.. list-table::
   :header-rows: 1

   * - branch
     - first delay cell
     - second delay cell
   * - ``write_address``
     - ``spare_pilot_loop_0_delay``
     - ``spare_lane0_0_delay``
   * - active ``DELAY``
     - ``spare_stream_config_1_delay``
     - ``spare_pilot_loop_1_delay``

On the 2.2 views the lead is 2.280 ns slow and 0.882 ns fast. The delayed branches
also release the reset later, which recovery and removal absorb: at the reset pins
on the changed nets recovery slack is at least 1.472 ns slow and removal slack at
least 0.596 ns fast (run ``g160e2-first``).

Metal-only rule and masks
~~~~~~~~~~~~~~~~~~~~~~~~~

The change is made on the routed, filled 2.1 database and adds, removes, moves or
resizes no cell. Only the used spares' connections and the nets that they cut into
change, in Via1, Metal2, Via2, Metal3, Via3 and Metal4. Metal1 and below, Via4 and
above, and every other wire stay as 2.1 has them. Every Via1 carries a Metal1 pad, so
a pin that only changes net keeps its Via1 and the new wire joins it from Metal2. A
Via1 that must be added, on a spare output that 2.1 left open, has its pad inside the
pin's Metal1, so the merged Metal1 is unchanged.

The masks to remake are found by an XOR of each layer of the 2.2 GDS against the 2.1
GDS after flattening and merging, since a comparison shape by shape would count every
via's pad. Every layer that differs must be among Via1 to Metal4 (drawing, pin and
text). For 2.2 they are Via1, Metal2, Via2, Metal3, Via3 and Metal4, drawing only.

What holds and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
   * - function at the ports, testbench and model
     - release 1.1's, cycle for cycle
   * - cells, fill, clock tree, ports, pins, outline
     - release 2.1's, in the same places
   * - delay line at reset
     - read port off from the reset's assertion
   * - spares
     - five used (one AND, four delay cells), 571 as in 2.1
   * - changed layers
     - Via1, Metal2, Via2, Metal3, Via3, Metal4

How release 2.2 is built
~~~~~~~~~~~~~~~~~~~~~~~~

Make copies the grade's sources with ``eco/eco2/1_rtl.patch`` on top into
``build/g160_eco2/src`` and synthesizes the copy with the frozen script at 6.25 ns,
as the reference of the equivalence checks. The ECO stage (``flow/g160_eco2/eco.tcl``,
with ``flow/g160_eco2/settings.tcl``) reads the 2.1 routed DEF in a scratch session,
finds the RAM, the reset tree, the read address's registers and the spares by query,
prints every connection that it makes and breaks, and writes the used spares to
``build/g160_eco2/pd/eco_spares.csv``. It then makes every other net a special net
with its wires as they are, so that the router cannot move them, routes the changed
nets alone on Metal2 to Metal4, and prints each Via1 that it adds or removes with
whether its pad lies inside the pin. ``flow/g160_eco2/splice.py`` puts the changed
nets into the 2.1 DEF and keeps every other line of it, and
``flow/g160_eco2/final.tcl`` makes the database, netlist, parasitics and reports. The
sign-off configuration is ``signoff/nembus_aoa_g160_eco2.toml`` and the views are in
``build/g160_eco2/views``. No file of release 2.2 is an input of a 1.0 to 2.1 stage.

Release 2.3
-----------

Release 2.3 is the grade's next all-layer base. It carries 2.2's fix in the RTL,
is laid out again from synthesis with 2.1's floorplan and spares, and repairs the two
weaknesses of the 2.1 base at their causes: the clock skew, which rose from 2.0's
0.443 ns to 0.532 ns, and the stream hold margin of two neighbours, 21 ps above the
grade's 0.30 ns neighbour skew where the integration notes keep 60 ps. Its function at
the ports is release 1.1's, cycle for cycle, and its ports, pins and outline are
1.0's. Releases 1.0 to 2.2 keep their sources and rebuild as they were.

The read port at reset
~~~~~~~~~~~~~~~~~~~~~~

Two patches on the grade's copy make the change.

.. list-table::
   :header-rows: 1

   * - patch
     - change
   * - ``grade/g160_respin/1_read_enable.patch``
     - ``b_men = ram_enable && rst_n`` in the pilot loop, as in 2.2, with ``rst_n``
       the synchronised reset
   * - ``grade/g160_respin/2_read_address.patch``
     - ``write_address`` in the pilot loop and the ``DELAY`` field of
       ``active_stored`` in the configuration unit clear at a clock edge instead of
       as the reset asserts

The read address (``write_address - cfg_delay``) is formed from those two registers
alone, so it now changes only after a clock edge. No clear arc of any register reaches
``B_ADDR``, the enable needs no lead over the address, and the fix rests on nothing in
the layout. ``B_MEN`` still falls as the reset asserts, so at the first edge in reset
port B is off and port A completes its write. ``line_filled`` and the other fields of
``active_stored`` keep their asynchronous clear, since they do not reach the read
address, and both changed registers keep their names.

The configuration unit's clock gate already opens while the reset is low, so the
active ``DELAY`` takes its reset value of 2 at the first edge in reset, as the write
address takes 0. The synchroniser holds the reset low inside the block for at least
two edges after ``rst_n`` rises, so even a pulse shorter than a cycle clears both
registers before release. In test mode the synchroniser is bypassed, and a pulse
between two edges leaves them as they were. Scan does not rely on them.

We took the clear at an edge over the other form, a register at ``B_ADDR`` without
reset loaded every cycle with the next read address. That register needs the next
value of the active ``DELAY``, which the configuration unit decides from the packet
decode, the load condition and its clock gate's enable. The pilot loop would need a
copy of that decision through a new port, eight more flops and a second path from the
packet decode to the RAM, and a copy that disagreed in one cycle would read a wrong
row. The clear at an edge changes the reset style of 16 registers and adds none.

The delay field is written by a process of its own, apart from the other fields of
``active_stored``. Verilator warns that the variable has two driving processes
(MULTIDRIVEN). They drive different bits, and synthesis and both simulators build
the same register.

In the table below, edge r is the first edge in reset, e1 and e2 the first two edges
that sample ``rst_n`` high (nembus-aoa interface, section Reset), and y the first edge
that samples ``mbist_en`` low again. W is the write address and D the active ``DELAY``
just before the reset, so port A holds row W - 1.

.. list-table::
   :header-rows: 1

   * - edge
     - release 1.1
     - release 2.2
     - release 2.3
   * - r
     - port A writes row W - 1, port B reads row 254
     - port A writes row W - 1, port B is off, its address already 254
     - port A writes row W - 1, port B is off, its address still W - D
   * - r + 1 to e2
     - both ports off, write address 0, read address 254
     - as 1.1
     - as 1.1, except that a_addr is W at edge r + 1 (port A off)
   * - e3
     - ``ram_enable`` rises, write address 1, a_addr 0
     - as 1.1
     - as 1.1
   * - e4
     - port A writes row 0, port B reads row 255
     - as 1.1
     - as 1.1
   * - y + 3, y + 4
     - as e3 and e4
     - as 1.1
     - as 1.1

Memory test clears both registers at an edge in every release, so leaving it is
unchanged, and a ``DELAY`` write while scans run moves the read address after the edge
that loads the active copy, as before. Between 2.2 and 2.3 the RAM's pins differ only
where the port concerned is off and in the first two cycles after power-up, where the
two address registers are unknown until the first edge in reset. Every enabled access,
and so every row that port B reads, is the same, and nothing changes at the ports.

The clock tree
~~~~~~~~~~~~~~

The tree-skew record of 2.1 (run ``g160s-tree-skew``) found two causes at the tree
stage. The RAM clock step of 2.0 and 2.1 moved each RAM clock pin one buffer nearer
the root, and in 2.1 three RAMs' pins landed on nets that also clock registers, which
made the delay line's read registers the latest sinks (about 49 ps of the 89 ps rise).
And the builder clustered the whole tree differently with the same settings (about
40 ps).

The own clock-tree check takes skew as the latest register clock pin less the earliest
sink, and the earliest sink is a RAM clock pin. The skew is therefore that RAM's lead
over its read registers' mean plus the latest register's distance above that mean,
0.08 to 0.11 ns on 2.0's tree. The lead's ceiling follows from the skew target: with
0.45 ns of skew it is about 0.35 ns, and each RAM's exact ceiling is 0.45 ns less the
latest register's distance above its read registers' mean, which the check prints.
The floor stays 0.30 ns, the early clock that a RAM read needs at 6.25 ns (section
Release 2.0). One level of the tree moved the delay line's lead by 0.149 ns in 2.1,
wider than this window, so the lead is set by buffers, not by whole levels.

In 2.3 every RAM's clock pins hang on a branch of their own: one buffer that drives
that RAM's clock pins and nothing else. The buffer sits at its tap, a tree net reached
from ``clk`` through buffers and an even number of inverters with room for one more
load, and drives the wire to the RAM, so the tree sees one small load. Tap and buffer
size are chosen by trial. After every trial the step measures again the RAM's lead
over its read registers' mean, the latest register arrival and the slew at the RAM's
clock pin, since taking the RAM off its leaf and loading the tap move the first two and
the long wire sets the third. A trial is scored by the distance of its lead, taken as
it will route, from the middle of the window (0.325 ns), plus any delay that it gives
the latest register. A lead under the floor or over the RAM's ceiling, and a slew over
0.20 ns at the slow corner (sign-off bounds clock pins at 150 ps at the typical
corner, about 1.5 times faster), cost so much more that such a trial is taken only if
no other is at hand. The taps are found with an ``sg13g2_buf_8``, and the other sizes
are then tried on the nearest tap above the aim and the nearest below it.

The choice is made at the tree stage on estimated wires and made again, tap and size,
on the global routes after their hold repair, because the estimate missed the routed
leads by up to 0.05 ns in the first layouts while routed leads came out 9 to 30 ps
above global-route ones (run ``g160r-first``). The taps of this tree give leads in two
bands on global routes, about 0.26 and about 0.34 ns, and buffer sizes move a lead by
tens of picoseconds on a long wire, so the leads land near the upper band. Each
stays under its ceiling, which the check prints. Where no single buffer lands a lead
inside the window, the step tries a second buffer at the RAM's edge on the taps that
lead too far, which takes a stage's delay off them. The branch still clocks no
register.

The sink clusters are bounded by the stage's settings. 2.0's leaves span a median of
60 um and 90% of them less than 91 um (half perimeter of the sinks), 2.1's a median of
48 um. A tree-stage trial on the 2.3 placement with no bound and with diameters of 60,
91, 120 and 150 um (run ``g160r-first``) showed that the builder packs clusters far
tighter than the bound once one is given (median 38 to 46 um half perimeter), and that
the register spread is smallest with a bound. Taken through routing, 120 um gave less
register spread than 91 um, so the stage uses 120 um with at most 8 sinks a leaf.

Targets of 2.3, beside the locked limits, routed and at sign-off in the own clock-tree
check at the slow corner: skew at most 0.45 ns; the register clock pins' spread at
most 0.15 ns (2.0: 0.133 ns, 2.1: 0.213 ns); every RAM clock pin at least 0.30 ns
ahead of its read registers' mean and no further ahead than its ceiling; insertion at
most 2.7 ns.

The stream's hold
~~~~~~~~~~~~~~~~~

Two abutted instances are one block twice, so the west neighbour launches ``sin_X``
exactly as the block launches ``sout_X``. Before each hold repair, at the tree stage
and on global routes, the early input delay of each of the 131 stream input bits is
set to the block's own ``sout_X`` arrival at the fast corner, counted from the port
budgets' reference, less the target of 0.36 ns. The repair then pads every bit that
the flat pair would leave below the target, with the repair's own margin of 0.1 ns on
top, and the constraints are read again after it. The target is the grade's 0.30 ns of
neighbour skew with the 60 ps that the integration notes keep, and the own abutment
checks hold two 2.3 instances to it at the fast corner, flat and on the models.

The spares
~~~~~~~~~~

The spare set, its 36 groups and their placement follow 2.1's step and the table of
section Release 2.1. A metal-only change reaches a spare pin through a Via1 whose
Metal1 pad lies inside the pin and whose cut and Metal2 pad are clear of other nets'
wires and vias, the three conditions of the 2.2 ECO stage. On 2.1's routed DEF 30 of
the 1,476 spare pins have no such site, ``spare_pilot_loop_2_delay`` under
``clknet_leaf_159_clk`` among them. In 2.3 the routing stage holds one site at every
open spare pin with a Metal2 obstruction of the pad's size plus spacing, through global
and detailed routing, and takes the obstructions out once the wires are in. The spare
report counts the pins without a site after routing, target none. A tied input whose
tie wire already has a Via1 on the pin counts as having a site, since a change keeps
that via.

The bounded clusters give ten of the 36 spare flops a leaf of their own, and many
leaves of 2.3's tree hang from pairs of inverters. The spare check of 2.1 asked for a
leaf driven through buffers alone that also clocks a register, which 2.1's tree
happened to give. For 2.3 it asks for what the clock needs: a leaf that reaches
``clk`` through buffers and an even number of inverters and drives no further cell of
the tree. Moving the lone spare flops onto register leaves was tried, and put long
wires on late leaves, which widened the register spread past its bound (run
``g160r-first``).

How release 2.3 is built
~~~~~~~~~~~~~~~~~~~~~~~~

Make copies the grade's sources with ``grade/g160_respin/*.patch`` on top into
``build/g160_respin/src`` and synthesizes the copy at 6.25 ns. The floorplan, scan,
grid and placement stages are 2.1's scripts, spare step included, run with the build
folder ``build/g160_respin``. The tree stage is ``flow/g160_respin/cts.tcl`` (with
``ram_branch.tcl``, ``stream_hold.tcl`` and ``tree_report.tcl``) and the routing stage
``flow/g160_respin/route.tcl`` (with ``spare_access.tcl``), both reading
``flow/g160_respin/settings.tcl`` after the grade's settings. The final and GDS stages
are the grade's. The sign-off configuration is ``signoff/nembus_aoa_g160_respin.toml``
and the views are in ``build/g160_respin/views``. No file of release 2.3 is an input
of a 1.0 to 2.2 stage.

Release 2.4
-----------

Release 2.4 is the grade's next all-layer base with its power recovered. Release 2.3
signs off at 54.24 mW, and 2.4 must come to at most 48.8 mW, 10% less, by exactly the
same measurement: sign-off's power on the locked bench's workload run over its whole
length (51,500 edges), at 6.25 ns, at the typical corner, on sign-off's own extraction.
The 2.4 configuration has no ``[power]`` table, as 2.3's has none. Function at the
ports stays release 1.1's, cycle for cycle, and outline, ports, pins, spares and every
bound that 2.3 holds stay as they are. Releases 1.0 to 2.3 keep their sources and
rebuild as they were.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The measures come from a breakdown of 2.3's sign-off run (``make power-breakdown-g160r``,
record ``runs/g160r_power_breakdown.txt``). Registers take 27.9 mW, combinational logic
11.3, the clock tree 8.9 and the RAMs 5.9. A scan flop whose clock runs costs about
5.3 uW in the workload whether its data change or not, and 1,950 flops load a new value
in fewer than 5% of the cycles while their clocks run in 95 to 100%. The clock tree's
leaf buffers (606 ``sg13g2_buf_2`` among them) take 5.2 of its 8.9 mW.

.. list-table::
   :header-rows: 1

   * - measure
     - flops
     - 2.3's power of those flops (mW)
     - estimated saving (mW)
   * - holding registers of the eight lanes
     - 400
     - 2.10
     - 2.0
   * - test bus registers outside memory test
     - 145
     - 1.02
     - 1.0
   * - dwell sums' access registers, flags and counts
     - 298
     - 1.65
     - 1.6
   * - fit engine's memory addresses and row data
     - 80
     - 0.68
     - 0.6
   * - leaf buffers behind the new gates (about 190 leaves)
     - 
     - 
     - 1.3
   * - the new gates themselves (13 at about 3 uW)
     - 
     - 
     - -0.05
   * - sizing recovery after routing
     - 
     - 
     - 0.3

The estimate was 6.8 mW, to about 47.4 mW. Each saving assumes a closed gate takes
90% of its flops' power and its leaves' power off. The measured figures are in the
record of the first 2.4 layouts (run ``g160p-first``).

The clock gates
~~~~~~~~~~~~~~~

Every new gate is an ``aoa_clock_gate`` written in the RTL, on the kit's
``sg13g2_slgcp_1``, with ``test_mode`` on its test enable, so that test mode opens it
and scan shifts through it. Synthesis inserts no gates of its own: the synthesized
netlist has 23 gates, 2.3's 10 and 13 new ones, and 3,994 flops as 2.3. A gate drives
at least 8 flops.

A register behind a new gate has 2.3's value in every cycle in which that value is
used, and may differ only while 2.3's value goes unused before its next load. A
register whose value reaches a port has 2.3's value in every cycle. Where a register
takes a new value at every edge in 2.3 (``coef_din``, ``bist_addr``, ``acc_addr``),
the gated one keeps a stale value between uses (review row T1). A gate's enable is
sampled by the gate's latch for the same edge, so the enable is the condition that
loads the register at that edge. Asynchronous resets act as before. A register with a
clear by ``test_hold`` or ``!rst_n`` at an edge has that term in its gate's enable.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - values used
   * - ``g_lane[*].u_lane.u_hold_gate`` (8 gates)
     - ``holding_i``, ``holding_q``: 50 flops each
     - ``sum_acc && (sum_cut || sum_last)``, 2.3's load condition, from ``clk``
       rather than the accumulator's gate
     - every cycle: the gated registers equal 2.3's
   * - ``u_mbist_bus.u_input_gate``
     - ``select``, ``bist_addr``, ``bist_din``: 75 flops
     - ``enable_first && enable_second``
     - cycles with a write or read strobe: a strobe passes only after three edges
       with ``mbist_en`` high, all of them with the gate open
   * - ``u_mbist_bus.u_return_gate``
     - ``select_memory``, ``select_register``, ``mbist_rdata``: 70 flops
     - ``read_pass || read_memory || read_register``
     - the read return's three cycles; ``mbist_rdata``, a port, in every cycle, with
       its exact load condition ``read_register``
   * - ``u_dwell_sums.u_access_gate``
     - ``select_i/q``, ``keep_i/q``, ``up_i/q``, ``value_i/q``, ``acc_addr``,
       ``acc_din``: 208 flops
     - ``active && step >= 2 && step <= 19``, from a holding set's first read to its
       last write's data
     - a read at step s loads select at s, keep and up at s + 1, value at s + 2 and
       the write data at s + 3; the address at each access. Between holding sets the
       bank's enable is low.
   * - ``u_dwell_sums.u_count_gate``
     - ``dwell_len``, ``written``, ``fit_written``, ``drop_count``,
       ``overrun_count``: 90 flops
     - ``test_hold || dwell_start || lane_last || lane_cut || integration_end``, the
       union of their loads and the clear
     - every cycle: ``fit_written`` and both counts reach ``res_data`` through the
       header and group count
   * - ``u_fit_engine.u_memory_gate``
     - ``coef_din``, ``coef_addr``, ``fit_rd_addr``: 80 flops
     - ``read_due || pkt_coef || coef_due``, the next value of ``fit_rd_en`` and the
       coefficient RAM's access terms
     - cycles in which their RAM is enabled, and for ``coef_din`` a write

Each gate has an assertion beside it, written with ``$past`` and no extra logic, that
states its rule: in every cycle where a value is used, it equals the value that 2.3's
register would hold. For example, ``memory_gate_data_rule`` is
``coef_wen |-> coef_din == $past(pkt_data)``, and the count gate's rules state 2.3's
next value in every cycle. The assertions run in every bench run of the RTL, in both
simulators, so a gate that opens one cycle late loses a load and fails its rule. The
lockstep with 1.1's records covers the netlists, which carry no assertions.

In the workload of 51,500 edges the gates open in 96 (each holding gate), 0 (both
test bus gates), 1,728 (access), 100 (count) and 1,792 (memory) cycles. The RAM read
registers (``dout``) stay on the free clock, because each RAM's clock lead is measured
against them.

The active ``DELAY`` field, which 2.3 wrote from a second process, is a register of
its own (``active_delay``, beside ``active_other``), with the same clear at an edge, so
the 2.4 RTL lints clean in both simulators.

The clock tree around the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each gate drives a subtree of its own, built by the tree builder from the gate's
output, so a closed gate stops its wire and buffers with its registers. The builder
balances each gated branch against the rest of the tree, hanging the gate where its
delay and its subtree land its registers among the others. With 23 gated branches its
own skew bound of 0.3 ns left the registers spread over 0.121 ns at the tree stage on
a first 2.4 placement (2.3: 0.071 ns), which routing would widen past the 0.15 ns
bound. A bound of 0.1 ns held them within 0.067 ns, so the 2.4 stage builds with
``-max_skew 0.1`` and keeps 2.3's clusters (at most 8 sinks, 120 um). On the
workload's activity the tighter bound costs about 1.5 mW of clock power at the tree
stage (run ``g160p-first``), which the goal leaves room for. The whole tree
then comes about 0.12 ns later than 2.3's (registers at 1.28 to 1.36 ns after ``clk``
against 1.16 to 1.23 ns), since the ungated branches are delayed to meet the gated
ones.

After the build the stage reports every gate: its clock pin's arrival and its
registers' earliest, mean and latest arrival at the slow corner, against the latest
register behind no gate and against release 2.3's latest register on its built tree
(1.233 ns). A gate whose registers lie outside the range of the registers behind no
gate is fed from another tree net in reach (400 um) of the clock's polarity with room
for a load, tried on estimated wires as the RAM branches are, and a tap is kept only
where the gate's registers then lie inside that range and no register comes later.
This happens before the RAM branches, and the report is written again after them.
On the 2.4 tree six gates' registers lie up to 22 ps above the latest register behind
no gate, and no tap in reach brought them inside without delaying another register,
so they stay on the builder's taps.

No gated register of this tree can meet 2.3's 1.233 ns, since every register of the
2.4 tree comes later than that. That figure stands for the skew margin: the earliest
sink is a RAM clock pin whose lead over its read registers the branch step sets, so
the skew is that lead plus the latest register's distance above the read registers'
mean. The own clock-tree check holds the skew at 0.45 ns, the spread at 0.15 ns and
the leads in their window on 2.4, and the absolute figure is listed as missed.

The RAM branches are chosen as in 2.3, and the step now tries its two-buffer form for
every RAM, on the taps whose single-buffer lead lies above the aim (or the two that
lead most). It keeps the form where it lands nearer the window's middle.

The stream's hold at lower cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream target of 2.3 (0.36 ns flat at the fast corner, per-bit early input delays
before each hold repair) stands. The hold repair now takes delay cells alone
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``), so that one longer cell stands where plain
buffers formed chains. Moving the west registers earlier in the tree was struck (review
row T4).

The sizing stage
~~~~~~~~~~~~~~~~

After detailed routing a stage of its own (``flow/g160_power/resize.tcl``) extracts the
routed wires, downsizes cells on paths with more setup slack than a margin of 0.20 ns,
repairs hold at both corners with the stream target in place and a margin of 0.05 ns,
legalizes, and routes again the nets whose cells changed, with the spare pins' Via1
sites held. The setup margin covers the routes that change with the cells and the
distance between our extraction and sign-off's (2.3 routed at +0.345 ns and signed off
at +0.365 ns). The hold margin is what 2.3's routed block kept to sign-off (0.086
against 0.083 ns). The port buffers, the clock tree, the RAM branches and the spares
are kept as they are, and so is every cell between a stream input and its register,
because the functional constraints time those inputs with an early delay of 0 and not
the flat pair's target (review row T2). The own abutment checks read the views written
after the stage.

Measures not taken
~~~~~~~~~~~~~~~~~~

A gate on the result word (``res_data`` and ``words_left``) was built and dropped: its
exact load condition includes ``res_ready``, which the workload holds high, so the gate
was open in all 51,500 cycles. Gating the RAM read registers would move the RAMs'
clock leads. The multiplier and adder inputs of the lanes are taken in 95% of the
cycles, and the stream registers change every cycle, so neither was gated. Fewer,
larger leaf clusters (the builder's ``-load_ratio``) saved clock power on 2.3's
placement but made the tree later and its balance worse with the gates in.

How release 2.4 is built
~~~~~~~~~~~~~~~~~~~~~~~~

Make copies 2.3's sources with ``grade/g160_power/*.patch`` on top into
``build/g160_power/src`` and synthesizes the copy at 6.25 ns. The floorplan, scan, grid
and placement stages are 2.1's scripts with the spare step. The tree, routing, sizing
and final stages are ``flow/g160_power/cts.tcl`` (with ``gate_feed.tcl`` and its own
``ram_branch.tcl``), ``route.tcl``, ``resize.tcl`` and ``final.tcl``, reading
``flow/g160_power/settings.tcl`` after 2.3's settings. The sign-off configuration is
``signoff/nembus_aoa_g160_power.toml`` with the locked limits of its name, and the views
are in ``build/g160_power/views``.

Release 3.0
-----------

Release 3.0 is release 2.4's design laid out in a smaller outline. Its RTL, its
synthesized netlist, the clock gates, the spares and the function at the ports (1.1's,
cycle for cycle) are 2.4's, and so are the ports, the pin sides, the keep-out, the
layers, the timing limits, the power goal and every own bound. The die must come to at
most 1,300,000 um2, at least 14.5% below 2.4's 1,521,200 um2. Four instances in a row
then give the chip back about 0.9 mm2. The footprint is new, so a 3.0 instance abuts
only 3.0 instances, and a chip row holds either 2.x or 3.0 instances. Releases 1.0 to
2.4 keep their 53% outline, sources and checks, and rebuild as they were.

The outline
~~~~~~~~~~~

At 2.4's global placement the standard cells, scan flops, spares and RAMs take about
798,300 um2, 53.6% of its core less the keep-out. 3.0 keeps 2.4's insets (eight sites
of 0.48 um at the west and east, one 3.78 um row at the north and south), so the die is
the core plus 7.68 um in width and 7.56 um in height. The area goal binds after
rounding, so the core is rounded down to whole rows and sites. For each core height the
widest core under the goal is:

.. list-table::
   :header-rows: 1

   * - core
     - die (um)
     - die area (um2)
     - aspect
     - south edge left beside the RAMs (um)
   * - 237 rows, 2,981 sites
     - 1,438.56 x 903.42
     - 1,299,624
     - 1.592:1
     - 226.45
   * - 239 rows, 2,956 sites
     - 1,426.56 x 910.98
     - 1,299,568
     - 1.566:1
     - 214.45
   * - 240 rows, 2,944 sites
     - 1,420.80 x 914.76
     - 1,299,691
     - 1.553:1
     - 208.69
   * - 241 rows, 2,932 sites
     - 1,415.04 x 918.54
     - 1,299,771
     - 1.541:1
     - 202.93
   * - 244 rows, 2,896 sites
     - 1,397.76 x 929.88
     - 1,299,749
     - 1.503:1
     - 185.65

One more site at 240 rows gives 1,300,130 um2, over the goal. Every row of height costs
about 5.8 um of width, and the width is what the south edge needs (see The edges),
while the north edge needs no more than 1,389.44 um of die. We take 240 rows and 2,944
sites, as the review set it (row U1): the nearest to 3:2 that still leaves the south
edge about 209 um beside its two RAMs, where 2.4's pin gaps took 260 um. The margin
under the goal is 309 um2. The core is 1,413.12 x 907.20 um,
1,281,980 um2, and 1,268,480 um2 without the 13,500 um2 of keep-out inside it. 2.4's
netlist fills 62.9% of that at global placement, by the specification's definition
(cells, scan flops, spares and RAMs over the core less the keep-out, after the chains
are stitched). 3.0's own target is therefore 63% within one point, in place of the 53%
that 1.0 to 2.4 keep, and the aspect range is 1.5:1 to 1.6:1. The own utilisation and
floorplan checks read both from ``flow/g160_compact/settings.tcl`` (review row U3).

The edges
~~~~~~~~~

The RAMs keep their edges and orientations, since each has its pins on one long edge
and faces the logic between: the sums banks on the north edge unturned, the delay line
and the coefficient memory on the south edge mirrored. The edges are then the binding
budget.

North edge, west to east: bank 0 (596.48 um) at the core's west edge, the 20 um gap,
bank 1 up to 1,216.80 um, the results gap, and the 120 um keep-out from 1,300.80 um.
The 35 results pins at 0.96 um span 32.64 um. They need the bank's 10 um halo and
10 um clear of the keep-out, 52.64 um in all, and the floorplan script stops if the
gap is narrower. At this die the gap is 84.00 um, so the pins sit in its middle with
15.7 um to spare on each side. 2.4's fixed guard of 80 um is gone.

South edge, west to east: a 40 um gap with the 18 scan pins (0.96 um, 16.32 um), the
delay line (419.95 um) up to 463.79 um, the middle gap of 168.37 um, and the
coefficient memory from 632.16 um to the core's east edge. In the middle gap the 160
pins of the clock, reset, sum beam and test bus sit at 0.48 um, alternating Metal2 and
Metal4 so that each layer keeps its pins 0.96 um apart as in 2.4. They span 76.32 um
and end 40 um short of the coefficient memory, clear of 2.4's 30 um channel at its
west end, which stays. At 2.4's pitch of 0.96 um the same pins would span 153 um and
leave the test bus registers no room beside the channel. The delay line stands 20 um
further west than in 2.4, to give the middle gap that room.

West and east: the 131 stream pins at 0.84 um on Metal3, at matching offsets, centred
at mid-height (457.38 um), 109.20 um long.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - pins
     - pitch (um)
     - layers
   * - ``sin_*`` and ``sout_*``
     - west and east
     - 131 each
     - 0.84
     - Metal3
   * - ``clk``, ``rst_n``, ``sum_data``, ``mbist_*``
     - south, middle gap
     - 160
     - 0.48
     - Metal2 and Metal4 alternating
   * - ``scan_*``, ``test_mode``
     - south, west of the delay line
     - 18
     - 0.96
     - Metal2 and Metal4 alternating
   * - ``res_*``
     - north, between bank 1 and the keep-out
     - 35
     - 0.96
     - Metal2 and Metal4 alternating

The south group at 0.48 um was the risk. The router plans with 35% of Metal2 and 85%
of Metal4, so about 191 vertical tracks cross a 76 um group of 160 nets, twice 2.4's
share, and the test bus registers at the pins need about twice 2.4's height. Before the
outline was frozen the group was probed at global route on the candidate outline with
four changes: a cut of the router's Metal2 over the group, padding around the test bus
cells, the sum beam, clock and reset split off to the west of the delay line, and the
delay line moved west. Every trial ended global routing with at most 22 tracks of
overflow (2.4: 1) and its tightest area at 98 to 107% of what detailed routing can
fill. The Metal2 cut only moved the overflow to Metal2 and the split added overflow,
so neither was kept. Moving the delay line west by 20 um lowered the share of crowded
bins in the middle gap from 36% to 24% and in the channel from 44% to 26%, and it was
kept. The records and the maps are in ``runs/g160c_outline.rst``. The fallback, pins
under a RAM with a channel of about 50 um between it and the die edge, was not needed,
so every RAM still touches its core edge.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Rows, halos and the coefficient channel follow 2.4: two rows above and below each RAM
and 10 um at its sides stay free, and the gap between the banks has no rows. The middle
band between the RAM halos is about 636 um high. The placement stage is 2.1's, with the
same density of 0.62 and the spare step. No region is set: the placer puts the lanes in
two rows about the stream corridor, the pilot loop above the delay line and the fit
engine under bank 1, as in 2.4, and the data flow keeps its order. The RAMs and the
keep-out do not shrink, so Metal2 to Metal4 lose about 18% of their resource, and the
global router's use rises from 35% to about 39% on Metal2, the busiest layer.

The power grid keeps its layers and pitches and is laid out by query on the new
outline: TopMetal1 straps every 76.8 um over the die's 1,420.80 um, the Metal1 rails
along the rows and Metal5 straps over the RAMs. Each cell stays within about 38 um of a
feed, as before. The block's IR share stays at 0.5% of the supply (6 mV per rail). 2.4
reads 2.41 mV, and its shorter straps and the same power put 3.0 at about the same
figure.

The flow and what stays
~~~~~~~~~~~~~~~~~~~~~~~

3.0 starts from 2.4's synthesized netlist (copied, not synthesized again) and repeats
2.4's stages on the new floorplan: scan, grid, placement with the spares, the tree
stage with its gated branches, bounds and RAM branches, hold repair to the stream
target, routing, fill and the views. 2.4's sizing stage saved 0.04 mW for a setup margin
of 0.18 ns, and the views' whole-path setup of 2.4 came out 0.29 ns under sign-off's
(review row U5, record ``runs/g160p_view_setup.rst``), so 3.0 runs no sizing stage.
One setting differs in the routing stage: each RAM's clock branch is chosen again on
the global routes and aimed with the drop from global to detailed routes that this
RAM showed on 3.0's first layout (0.02 ns for the delay line and the coefficient
memory at the south edge, none for bank 0, -0.01 ns for bank 1), where 2.4's single
drop of -0.02 ns left the two south RAMs' leads under 0.30 ns (run ``g160c-first``).

Every bound of 2.4 holds on the 3.0 database and views: SIGNOFF PASS at 6.25 ns with the
die-area goal; power at most 48.8 mW on the same workload; skew at most 0.45 ns at the
slow corner, register spread at most 0.15 ns, RAM leads from 0.30 ns to their ceilings,
insertion at most 2.7 ns; stream hold of two abutted 3.0 instances at least 0.36 ns at
the fast corner, flat and on the models; models within 50 ps at every port; 131 of 131
stream pin pairs; no spare pin without a Via1 site; the reset check's 2.3 mode;
lockstep of the hand-off netlist, 12 of 12; equivalence with the spares stripped; and
the floorplan check with 3.0's outline, utilisation, keep-out, pin sides, macro
orientations and edges, chains and layers.

How release 3.0 is built
~~~~~~~~~~~~~~~~~~~~~~~~

Make copies 2.4's synthesized netlist and design description into
``build/g160_compact``. The floorplan stage is ``flow/g160_compact/floorplan.tcl``. The
scan, grid, placement, tree, routing and final stages are 2.4's scripts, each started
from a three-line script in ``flow/g160_compact/`` that reads
``flow/g160_compact/settings.tcl`` after every settings file that 2.4's stage reads, and
``flow/g160_compact/ram_branch.tcl`` after 2.4's RAM branch step, whose procedure for
the global routes it replaces with one that takes each RAM's drop. The
sign-off configuration is ``signoff/nembus_aoa_g160_compact.toml`` with the locked limits
of its name and no ``[frozen]`` table, and the views are in ``build/g160_compact/views``.

Release 3.1
-----------

Release 3.1 is release 3.0 with the memory test bus mended in two places where a
write that a port had accepted never reached its memory. A coefficient row packet
sampled at edge x-1, the edge before memory test begins, must be written (nembus-aoa
interface, section Packets), and in 3.0 its write reached the memory in the cycle
after edge x, when the first enable stage had already turned the functional port off.
A BIST write sampled at edge t must be done at edge t+1, and in 3.0 a reset that fell
before edge t+1 cleared the strobe and the enable stages at once, which cut the access
short and moved BIST_EN next to it. Only ``aoa_mbist_bus`` changes. The function at
the ports is otherwise 3.0's, and so are the outline, the pins, the floorplan, the
stages, the limits and every own bound. Releases 1.0 to 3.0 keep their sources, layouts
and checks and rebuild as they were.

The enable stages
~~~~~~~~~~~~~~~~~

The row write that a packet sampled at edge x-1 asks for is registered at edge x in
the fit engine and is done at edge x+1, so the functional ports must stay on up to edge
x+1. Since no access may come in the cycle before BIST_EN changes, BIST_EN can rise no
earlier than after edge x+2, and since none may come in the cycle after, the first
strobe is the one sampled at edge x+3. One more register stage gives that sequence.

.. list-table::
   :header-rows: 1

   * - signal
     - formed from
     - on entry (x first edge with ``mbist_en`` high)
     - on exit (y first edge with ``mbist_en`` low)
   * - logic held as in reset (``test_hold``)
     - stage 1, 2 or 3 high (stage 3 not at the edge after a reset)
     - cleared at edge x+1
     - runs again from edge y+3
   * - functional ports off (``func_off``)
     - stage 2 or 3 high
     - off after edge x+1
     - on after edge y+2
   * - BIST_EN (``bist_en``)
     - stages 2 and 3 high
     - high after edge x+2
     - low after edge y+1
   * - strobes pass
     - all four stages high
     - sampled from edge x+3
     - last sampled at edge y-1

BIST_EN rises one edge after the ports turn off and falls one edge before they turn
on, and no strobe passes in the edge on either side of its change, so the memories'
rule holds on entry and exit. Leaving test keeps 3.0's edges. The input clock gate
opens with stages 1 to 3 high, the earliest edge at which a strobe can be sampled that
will pass.

The reset
~~~~~~~~~

The stages and the strobe registers lose their asynchronous clear. The first stage
takes ``mbist_en && rst_n`` at each edge, with ``rst_n`` the synchronised reset, and the
others follow it, so a reset steps them down one edge apart exactly as a fall of
``mbist_en`` does. A strobe sampled at edge t holds its BIST_MEN and BIST_WEN through
the cycle and is done at edge t+1 wherever ``rst_n`` falls in that cycle. The first
stage is low after the first edge in reset, so no strobe sampled in reset passes.
BIST_EN falls after the second edge in reset and the functional ports stay off through
the cycle after that, so no access lies next to the change. The synchroniser holds the
internal reset low for at least two edges, e1 and e2 of the release. A reset that no
edge samples gives only those two, and the third stage is then still high after edge
e2, where it keeps the ports off for the cycle after BIST_EN fell. A register of the
reset at the last edge keeps that stage from holding the logic, so the logic runs from
edge e3 after every reset, and a test that is still requested then begins with edge e3
as its edge x. The strobe registers need no reset, because no strobe passes until the
first stage has been high for four edges. The read return
registers and ``mbist_rdata`` keep their asynchronous clear: a reset drops a read on
its way to the port, and the port reads zero at once.

Forms not taken
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - form
     - why not
   * - keep three stages and turn the functional ports off one edge later
     - BIST_EN would still rise after edge x+1, with the row write in the cycle
       before it
   * - register the row write one edge earlier in the fit engine
     - the packet is decoded from the west register, which loads at edge x-1, so the
       write cannot reach the memory before the cycle after edge x without a path from
       the stream pins to the memory
   * - keep the asynchronous clear and gate BIST_MEN with the reset
     - BIST_MEN and BIST_EN would still change in mid-cycle, next to the access
   * - an ECO on the routed 3.0 database
     - the change turns five asynchronous-clear registers into plain ones and adds two
       registers and their gates, more than the spares serve without a new routing
       pass, and a new layout in the same outline keeps every check of 3.0

Verification
~~~~~~~~~~~~

The bench and the reference model are patched for 3.1 on the grade's copy
(``grade/g160_test_bus/2_bench.patch``). The model passes a strobe when ``mbist_en`` is
sampled high at the edge and at the three before it, with none of the four in reset.
The bench's ``mbist`` run adds two sequences, which also run alone as ``mbist_entry``
and ``mbist_reset``. The first sends row packets at edges x-2, x-1 and x with the
instance idle and in mid-fit, and a write strobe at edge x+2, and reads the rows back
at x+3 on: the rows of x-2 and x-1 hold the packets, the row of x its old value. The
second writes a row of every select at edge x+3, asserts ``rst_n`` in the low phase
before the next edge or in the high phase just after it, for one to three edges or
released before any edge samples it, with a write strobe on the first edge in reset,
and reads the row back in a new test. Both
sequences fail on 2.4's RTL and pass on 3.1's, in the project's simulator and in
Verilator (``make check-test-bus-runs-negative``, ``make check-test-bus-runs``). The
module's assertions hold the memories' rule around every BIST_EN change through a
reset too, that no strobe passes after an edge that samples the reset, and that the
logic is not held at the first edge that samples the reset released.

How release 3.1 is built
~~~~~~~~~~~~~~~~~~~~~~~~

Make copies the sources with every patch up to 2.4's and those of
``grade/g160_test_bus/`` into ``build/g160_test_bus/src`` and synthesizes them at the
grade's period. The floorplan, scan, grid, placement, tree and final stages are 3.0's
scripts with ``G160_DIR=build/g160_test_bus``, each reading
``flow/g160_test_bus/settings.tcl`` after 3.0's settings. The routing stage is 3.0's
too. The only setting of its own is each RAM's drop from global to detailed routes,
measured on 3.1's first layout (run ``g160t-first``). The sign-off configuration is
``signoff/nembus_aoa_g160_test_bus.toml`` with 3.0's locked limits, and the views are in
``build/g160_test_bus/views``.
