nembus-aoa interface
====================

This page describes everything that can be seen at the ports and registers of one
nembus-aoa instance, in enough detail to verify the block from it. Cycle numbers
count rising edges of ``clk``. "Sampled at edge t" means the value on the port just
before edge t. All data is two's complement. Rounding is half to even everywhere.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - south
     - the only functional clock, 7.518 ns (133 MHz), or 6.25 ns (160 MHz) in release 2.0;
       40 ns in the test modes
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asserted asynchronously, released through a two-flop synchroniser
   * - ``sin_data``
     - in
     - 128
     - west
     - samples of receivers 0 to 7, or a packet
   * - ``sin_valid``
     - in
     - 1
     - west
     - the word holds samples
   * - ``sin_dwell``
     - in
     - 1
     - west
     - this sample starts a dwell
   * - ``sin_pkt``
     - in
     - 1
     - west
     - the word is a configuration packet
   * - ``sout_data``, ``sout_valid``, ``sout_dwell``, ``sout_pkt``
     - out
     - 131
     - east
     - the stream, two cycles later, at the west pins' offsets
   * - ``sum_data``
     - in
     - 16
     - south
     - this instance's sum beam, I in ``[15:8]``, Q in ``[7:0]``, one sample a cycle
   * - ``res_data``
     - out
     - 32
     - north
     - result word
   * - ``res_valid``
     - out
     - 1
     - north
     - ``res_data`` holds a word
   * - ``res_first``
     - out
     - 1
     - north
     - the word is a header, the first of a group of four
   * - ``res_ready``
     - in
     - 1
     - north
     - the controller takes the word
   * - ``mbist_en``
     - in
     - 1
     - south
     - memory test mode
   * - ``mbist_sel``
     - in
     - 3
     - south
     - memory and port under test
   * - ``mbist_addr``
     - in
     - 8
     - south
     - row address
   * - ``mbist_we``, ``mbist_re``
     - in
     - 1
     - south
     - write and read strobes
   * - ``mbist_wdata``
     - in
     - 64
     - south
     - write data, low bits used for narrower memories
   * - ``mbist_rdata``
     - out
     - 64
     - south
     - read data, zero-extended
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - south
     - scan shift enable and test mode (clock gates open, reset synchroniser bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - south
     - eight scan chains, stitched in the layout; ``scan_out`` is low in the RTL

``scan_en``, ``test_mode`` and ``scan_in`` must be low in functional operation.

Stream
------

Receiver r occupies ``sin_data[16r+15:16r]``, with I in the upper byte and Q in the
lower byte. A word with ``sin_valid`` high and ``sin_pkt`` low is a sample word. A
word with ``sin_pkt`` high is a packet, whatever ``sin_valid`` and ``sin_dwell`` say.
``sin_dwell`` counts only on a sample word.

Every word leaves on ``sout_*`` exactly two cycles after it enters, in reset and in
memory test too. A word sampled at edge t by the west register is driven on ``sout_*``
by the east register after edge t+1, so the next instance samples it at edge t+2. It
is unchanged except that a packet's hop count (``[127:126]``) is decremented modulo 4.

Packets
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:126]``
     - hop count
   * - ``[125]``
     - broadcast
   * - ``[124]``
     - zero
   * - ``[123:120]``
     - type: 1 register write, 2 coefficient row write, 3 scan start; other types are forwarded and otherwise ignored
   * - ``[111:104]``
     - register address (type 1)
   * - ``[71:64]``
     - subarray index (type 2)
   * - ``[63:0]``
     - coefficient row (type 2), register value in ``[31:0]`` (type 1)

An instance takes a packet whose hop count is zero or whose broadcast bit is set.
With four instances in a row, a packet that enters instance 0 with hop count h is taken
by instance h alone, or by all four when broadcast. A packet is lost if it is sampled
while the instance is in reset, during the two cycles in which the reset is released,
or while memory test is active (see below). It is also lost when ``rst_n`` falls
before the edge after the one that sampled it.

Registers
---------

Registers are written by type-1 packets and cannot be read back. A write to an
address not listed is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``DELAY``
     - ``[7:0]``
     - 2
     - delay line length D in cycles, 2 to 254; a write of 0 or 1 sets 2, and 255 sets 254
   * - 0x01
     - ``DWELL_LEN``
     - ``[9:0]``
     - 512
     - samples in a dwell, 32 to 512; a smaller value sets 32, a larger one 512
   * - 0x02
     - ``SCANS``
     - ``[3:0]``
     - 1
     - scans per integration, 1 to 15; a write of 0 sets 1
   * - 0x03
     - ``SUM_SHIFT``
     - ``[3:0]``
     - 0
     - right shift of each dwell sum before it is added, rounded half to even
   * - 0x04
     - ``LOOP_GAIN``
     - ``[2:0]`` KP, ``[11:8]`` KI
     - KP 4, KI 8
     - loop filter gains as powers of two
   * - 0x05
     - ``NCO_FREQ``
     - ``[23:0]``
     - 0
     - NCO base frequency, in units of 2^-24 turn per cycle
   * - 0x06
     - ``LOCK_LEVEL``
     - ``[15:0]``
     - 0x2000
     - lock threshold for the filtered real part

While no scan runs (after reset, after memory test, and before the first scan-start
packet) a write in a packet sampled at edge t holds from edge t+1 on. Once a
scan-start packet has been taken, writes are held back and all take effect at edge t+1,
where edge t samples the first sample of the next dwell 0, and that dwell already uses
them. A write of the same register twice before that keeps the later value. Every
register stage of the design uses the settings held before the edge that loads it.

Coefficient rows
----------------

A type-2 packet writes row ``[71:64]`` of the coefficient memory with
``[63:48]`` calibration offset (a phase), ``[47:32]`` piston coefficient,
``[31:16]`` east-west coefficient and ``[15:0]`` north-south coefficient (Q1.15). It
acts at once, also during a fit: a fit uses the new row if the write precedes the
fit's read of that row, otherwise the next fit does. When a row write and a fit read
meet in one cycle, the write goes first and the fit waits a cycle. Coefficient rows
are not cleared by a reset; memory test overwrites them.

Pilot loop
----------

Let s(t) be ``sum_data`` sampled at edge t, as complex sI + j sQ. The delay line gives
y(t) = s(t - D - 2) in its read register after edge t, with D as held before edge
t - 1. From there the loop registers:

.. list-table::
   :header-rows: 1

   * - after edge
     - register
     - value
   * - t+1
     - products
     - yI rI, yQ rQ, yQ rI, yI rQ (16 bits each), with r the reference register
   * - t+2
     - mixer sums
     - re = yI rI + yQ rQ, im = yQ rI - yI rQ (17 bits)
   * - t+3
     - phase error
     - e = im, and the lock level update below
   * - t+4
     - loop filter
     - f = NCO_FREQ + v + (e << KP) and v = v + (e >>> KI), both modulo 2^24, from the old v
   * - t+5
     - NCO phase
     - p = p + f modulo 2^24
   * - t+6
     - table
     - cos and sin of p[23:14]
   * - t+7
     - reference
     - rI = cos, rQ = sin, 8 bits each

``>>>`` is an arithmetic shift (rounding toward minus infinity). Every register starts
at zero after reset. The delay line's write address is zero after reset and advances at
every edge from edge e3 on, and the read at edge e uses address (write address - D) with
both as held before e. The read register is zero up to edge e3 + 254 and follows the
line from edge e3 + 255 on (e3 as in section Reset, y + 3 after memory test), so that no
unwritten row is ever used. The table holds T[k] = round(127 sin(pi k / 512)) for
k = 0 to 256, and with q = p[23:22] and k = p[21:14]:

.. list-table::
   :header-rows: 1

   * - q
     - cos
     - sin
   * - 0
     - T[256-k]
     - T[k]
   * - 1
     - -T[k]
     - T[256-k]
   * - 2
     - -T[256-k]
     - -T[k]
   * - 3
     - T[k]
     - -T[256-k]

So the reference lies within -127 to 127. The latency from the read register to the
NCO phase is five cycles and the loop as a whole has seven. The lock level L (16 bits,
unsigned, zero after reset) follows L = L + ((abs(re) - L) >>> 4) at edge t+3, from the
mixer sums of edge t+2, and the instance is locked while L >= ``LOCK_LEVEL``.

A change of D acts on the read address from the edge at which it takes effect, so the
read register may repeat or skip samples once.

Correlation and dwells
----------------------

A sample word sampled at edge t is paired with the reference register's value after
edge t (the reference for that sample). For receiver r, with x = xI + j xQ, a sample
contributes x times the conjugate of the reference:

  re = xI rI + xQ rQ,  im = xQ rI - xI rQ.

A dwell starts with a sample word that has ``sin_dwell`` set and holds that sample
and the following sample words, up to ``DWELL_LEN`` in all. The next ``sin_dwell``
ends a dwell early. A dwell cut short below 32 samples is dropped: it writes nothing
and the short-dwell count goes up. Sample words outside a dwell are ignored. The
per-dwell sums are 25-bit, which holds 512 samples of any input.

Scans start with a type-3 packet. The next ``sin_dwell`` starts dwell 0, and dwells 0
to 31 make one scan. Scans then follow back to back for as long as dwells arrive, until
a reset or memory test. Dwells form only while scans run, so a ``sin_dwell`` before the
first scan-start packet after a reset or memory test starts nothing and is not counted.
A scan-start packet while scans run is ignored. Receiver r in dwell d belongs to
subarray 8 d + r.

Dwell sums and integrations
---------------------------

An integration is ``SCANS`` scans summed into one of two banks. Scans are numbered from
1 in each integration. Each scan compares its number with the ``SCANS`` that it holds
from its dwell 0, and the integration ends with the first scan whose number is at least
that value. For example, when ``SCANS`` goes from 6 to 2 during scan 3, scan 4 holds 2
and ends the integration.

Each dwell that is not dropped is rounded, I and Q apart, to v = round(sum / 2^SUM_SHIFT)
and then:

* if the dwell's row group has not yet been written in this integration, the row
  becomes sat24(v);
* otherwise it becomes sat24(row + v),

where sat24 saturates to -2^23 to 2^23-1. So a row of subarray a holds the sum over the
integration of that subarray's accepted dwells, and a row group that no accepted dwell
wrote is marked unwritten. Each dwell keeps the ``SUM_SHIFT`` that held at its start.

When dwell 31 of the last scan of an integration ends, whether it was dropped or not,
and once its adds have completed, the integration is finished. If the fit engine is
idle, it starts a fit on that bank, and the next integration uses the other bank.
Otherwise the finished integration is dropped, the overrun count goes up, and the next
integration starts again in the same bank. A new integration starts with every row
group unwritten.

Fit and result words
--------------------

For each subarray a = 0 to 255 whose row was written in the finished integration, the
fit takes the phase of the row (I, Q), subtracts the row's calibration offset modulo
2^16 and reads the result c as a signed 16-bit fraction of a turn. Unwritten rows add
nothing. It forms three sums over these subarrays:

  P = sum c(a) kP(a),  E = sum c(a) kE(a),  N = sum c(a) kN(a)

with 40-bit accumulators, and each result is round(sum / 2^8) as a 32-bit word.

The phase of (I, Q) is a 16-bit fraction of a turn computed exactly as follows. If I
and Q are both zero, the phase is 0. Otherwise, if I < 0, set x = -I, y = -Q and
z = 0x8000, else x = I, y = Q and z = 0. Then for i = 0 to 15: if y >= 0, set
(x, y, z) = (x + (y >>> i), y - (x >>> i), z + A[i]), else
(x, y, z) = (x - (y >>> i), y + (x >>> i), z - A[i]). The phase is z modulo 2^16, with
A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0
(round(2^16 atan(2^-i) / 2 pi)). x and y are held in 27 bits, which never overflow.

A fit sends four words, in order:

.. list-table::
   :header-rows: 1

   * - word
     - ``res_first``
     - ``res_data``
   * - header
     - 1
     - ``[31:24]`` sequence number, ``[23]`` lock, ``[22]`` zero, ``[21:16]`` written row groups G, ``[15:8]`` overrun count, ``[7:0]`` short-dwell count
   * - piston
     - 0
     - P
   * - east-west gradient
     - 0
     - E
   * - north-south gradient
     - 0
     - N

The sequence number is 0 for the first fit after a reset or memory test and goes up
by one for each fit. Both counts saturate at 255 and clear only at a reset or memory
test. The lock bit and the counts are taken when the fit starts. A fit takes about
1,050 cycles. The fit engine is busy from its start until the controller has taken the
fourth word, so a controller that stalls can cause overruns, and so can an integration
shorter than a fit. For example, ``SCANS`` = 1 at a ``DWELL_LEN`` of 32 gives
integrations of 1,024 cycles, and every second one is dropped.

G is the number of row groups written in the integration that the fit reads, 0 to
32. A row group is the eight subarrays of one dwell index, and it is written when a
dwell of that index, in any scan of the integration, was not dropped. G is taken
when the fit starts, like the other header fields, so neither a later integration nor
an overrun changes a header already started. A group that G leaves out added
nothing to P, E and N, so a fit with G below 32 is biased, and the controller can drop
or rescale it. An integration whose every dwell was dropped still sends its four
words, with G = 0 and P = E = N = 0. Release 1.0 sends zero in ``[21:16]``, and G
first appears in release 1.1, the block after its first ECO. Release 2.0 behaves as
release 1.1 in every cycle at every port.

A word is transferred at each edge at which ``res_valid`` and ``res_ready`` are both
high. ``res_ready`` acts on the output register directly, so the next word can follow
in the next cycle. ``res_valid`` may rise with ``res_ready`` low, and then stays high
with the same word until it is taken. The controller restarts its word count whenever
``res_first`` is high.

Memory test
-----------

Memory test begins when ``mbist_en`` goes high and ends when it goes low. ``mbist_en``
passes a chain of register stages, which turn the functional memory ports off, then
raise every memory's BIST_EN and then let the BIST strobes through. Leaving test runs
the same steps in reverse. The memories forbid any access in the cycle before and the
cycle after BIST_EN changes, and the stages keep to that rule on entry and on exit.

.. list-table::
   :header-rows: 1

   * - ``mbist_sel``
     - memory
   * - 0
     - sums bank 0 (48 bits)
   * - 1
     - sums bank 1 (48 bits)
   * - 2
     - coefficients (64 bits)
   * - 3
     - delay line, write port (16 bits)
   * - 4
     - delay line, read port (16 bits)
   * - 5 to 7
     - none; reads return zero

Selects 3 and 4 each take writes and reads. The delay line's ports are named after
their functional use.

Let edge x be the first edge that samples ``mbist_en`` high. From release 3.1 on,
``mbist_en`` passes four stages. The functional registers are cleared at edge x+1, the
functional memory ports are off after edge x+1, every BIST_EN is high after edge x+2,
and BIST strobes pass from edge x+3 on. A strobe passes when ``mbist_en`` is sampled
high at the same edge and at the three edges before it, and none of those four edges
samples the instance in reset (``rst_n`` low, or edges e1 and e2 of section Reset). A
coefficient row write from a type-2 packet sampled at edge x-1 reaches the memory in
the cycle after edge x and is done at edge x+1. A packet sampled at edge x or later is
lost.

Releases 1.0 to 3.0 have three stages. They also clear the functional registers at
edge x+1, but their functional memory ports are off after edge x, BIST_EN is high after
edge x+1, and strobes pass from edge x+2 on, when ``mbist_en`` is sampled high at the
same edge and at the two edges before it. In these releases a row write from a packet
sampled at edge x-1 is lost.

``mbist_sel``, ``mbist_addr``, ``mbist_we``, ``mbist_re`` and ``mbist_wdata`` are
registered at the south edge. A write sampled at edge t is done at edge t+1. A read
sampled at edge t shows its row on ``mbist_rdata`` after edge t+3 and holds it until
the next read. A write and a read in the same cycle write and read the same row, and
the read returns the new data.

A sums row holds I in ``[47:24]`` and Q in ``[23:0]``, and the first integration after
a reset or memory test accumulates in bank 0. A coefficient row is laid out as in
section Coefficient rows. The pilot loop writes the sum-beam sample taken at edge
e3 + r - 1 + 256k into row r of the delay line, in the format of ``sum_data``, and the
write is done at edge e3 + r + 1 + 256k (k = 0, 1, 2 and so on, e3 as in section Reset,
y + 3 after memory test).

Let edge y be the first edge that samples ``mbist_en`` low again. No strobe sampled at
edge y or later passes, and BIST_EN falls after edge y+1. The functional memory ports
are on again after edge y+2, the functional registers run again from edge y+3 on, and
a packet sampled at edge y+2 is the first that is taken. Leaving test is the same in
every release.

While test is active the instance behaves as in reset, except that the stream is still
forwarded: a running fit is aborted and sends no more words, ``res_valid`` is low,
packets are lost and nothing is accumulated. After test the instance is in its reset
state. The memories hold whatever the test wrote, so the coefficients must be written
again and nothing accumulates until a scan-start packet.

A reset clears ``mbist_rdata`` at once, and it then reads zero until a read shows. A
read that has not yet shown when ``rst_n`` falls is lost. If ``mbist_en`` is still high
when the reset ends, edge e3 counts as edge x.

From release 3.1 on, a reset reaches the enable stages and the strobes only at clock
edges. No strobe sampled while the instance is in reset passes, but a write sampled at
edge t is done at edge t+1 also when ``rst_n`` falls before edge t+1. The first stage
clears at the first edge that samples the reset and the others follow one edge apart,
as when ``mbist_en`` falls. BIST_EN therefore falls after the second edge in reset, and
the functional ports stay off through the cycle after it, which keeps the rule on
accesses next to a BIST_EN change at a reset too.

In releases 1.0 to 3.0 the enable stages and the strobe registers clear as soon as
``rst_n`` falls, so no strobe passes while the instance is in reset. A BIST write whose
cycle ``rst_n`` cuts is lost and may leave its row corrupted, since BIST_EN then falls
next to the access.

Reset
-----

While ``rst_n`` is low, and in the two cycles in which it is released, no packet is
taken, nothing accumulates and ``res_valid`` is low. Let edges e1 and e2 be the first
two rising edges that sample ``rst_n`` high. Every functional register holds its reset
value up to edge e2 and may change from edge e3 on, and a packet sampled at edge e2 is
the first that is taken. The stream is forwarded throughout, since
the pass-through registers have no reset. Memory contents survive a reset, but nothing
accumulates after it until a scan-start packet. The registers that drive the memories'
functional enables clear at a clock edge, so a reset never cuts a functional write
short. Section Memory test gives what a reset does to the BIST accesses.

The delay line's read port is the exception from release 2.2 on. Its memory enable
falls as soon as ``rst_n`` asserts, ahead of the read address, which the reset moves
to row 254 (write address 0 less the reset delay of 2). At the first edge in reset
the write port completes its write and the read port is off. Releases 1.0 to 2.1 keep
the read port enabled up to that edge, so if the write port holds row 254 at that
moment, about one reset in 256, both ports address row 254 and the read is
undefined. No result depends on it, because the read register holds zero until the
line has been written again.

From release 2.3 on, the read address also stays where it is until the first edge in
reset. The write address and the active ``DELAY`` clear at that edge instead of as the
reset asserts, so the read address becomes 254 only after it, with the read port
already off. Nothing changes at the ports.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - coefficient row write and fit read in one cycle
     - the write goes first, the fit waits one cycle
   * - dwell-sum adds and the bank swap
     - the swap waits until the last add of dwell 31 has been written
   * - BIST access and functional access
     - functional ports are off from the second of four stages of ``mbist_en`` in 3.1
       and from the first of three in 1.0 to 3.0, and BIST accesses pass only with
       every stage high
   * - packet in mid-dwell
     - the dwell goes on; the packet word is not a sample and does not count
   * - ``sin_dwell`` before a dwell has ended
     - ends the dwell and starts the next one; the ended dwell is dropped below 32 samples
   * - ``sin_pkt`` with ``sin_dwell``
     - the word is a packet and the dwell flag is ignored
   * - register write while scans run
     - acts from the first sample of the next dwell 0
   * - scan-start packet while scans run
     - ignored
   * - integration finished while a fit is busy
     - integration dropped, overrun count up, same bank reused
   * - BIST write and read on one row in one cycle
     - the read returns the new data
   * - BIST write and a reset
     - in 3.1 a write sampled before ``rst_n`` falls is done one edge later, and in 1.0
       to 3.0 it is lost if ``rst_n`` falls before that edge, and its row may be
       corrupted
   * - reset with the delay line's write port on row 254
     - from release 2.2, the write completes and the read port is off, and from 2.3
       the read address holds until that edge; in 1.0 to 2.1 both ports address row
       254 and the read is undefined
