Meadowlark-SYNC interface
=========================

This page gives what is seen at the ports and registers of the block, fully
enough to verify it. Sizes, algorithms and formats of the inner data are in the
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_smp``
     - in
     - 1
     - 
     - north
     - Sample clock, 880 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - ``clk_smp``
     - north
     - Sample-domain reset, active low
   * - ``smp_tvalid``
     - in
     - 1
     - ``clk_smp``
     - north
     - Sample beat valid (AXI4-Stream without TREADY)
   * - ``smp_tdata``
     - in
     - 128
     - ``clk_smp``
     - north
     - Two samples of each lane, lane ``c`` in bits ``32c+31:32c``
   * - ``clk_core``
     - in
     - 1
     - 
     - south
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - ``clk_core``
     - south
     - Core-domain reset, active low
   * - ``res_tvalid``
     - out
     - 1
     - ``clk_core``
     - south
     - Result beat valid
   * - ``res_tready``
     - in
     - 1
     - ``clk_core``
     - south
     - Result beat accepted
   * - ``res_tdata``
     - out
     - 64
     - ``clk_core``
     - south
     - Result beat
   * - ``res_tlast``
     - out
     - 1
     - ``clk_core``
     - south
     - Last beat of a packet
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - south
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - south
     - Byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - south
     - Read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - south
     - Transfer done
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - Transfer refused
   * - ``scan_clk``
     - in
     - 1
     - 
     - west
     - Tester clock, 100 MHz, used in shift only
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - Test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - Shift enable
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - west
     - Scan chain outputs, low until the chains are stitched

Sample input
------------

A beat is taken on every ``clk_smp`` edge with ``smp_tvalid`` high. There is no
back-pressure. Lane ``c`` holds two samples in bits ``32c+31:32c``, the earlier
one in the low half. Each sample is signed 8-bit I in its low byte and signed
8-bit Q in its high byte. A cycle with ``smp_tvalid`` low is a gap, which
restarts the search in every lane. Beats are ignored while the sample domain is
in reset, which lasts until the second ``clk_smp`` edge that sees ``smp_rst_n``
high. The first beat taken after that counts as the first beat after a gap.

Result stream
-------------

Each result is one packet of two 64-bit beats. ``res_tvalid`` stays high and
the beat stays unchanged until ``res_tready`` is seen high. ``res_tlast`` is high
on the second beat.

A beat is taken at every ``clk_core`` edge that sees ``res_tvalid`` and
``res_tready`` high, and the next beat, or ``res_tvalid`` low, follows in the
next cycle. With ``res_tready`` high the two beats leave on consecutive edges.
``res_tready`` may change in any cycle, and its only load is one register.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``OFFSET``
     - Carrier offset in units of 2^-10 ppm, signed; 0 when not valid
   * - 24
     - ``OFFSET_VALID``
     - At least one channel gave an angle
   * - 26:25
     - ``CHANNEL_VALID``
     - Channel 0 (bit 25) and channel 1 (bit 26) took part in the fit
   * - 30:27
     - ``LANES_USED``
     - Lanes whose sums were used, lane 0 in bit 27
   * - 31
     - 
     - 0
   * - 33:32
     - ``MARKER_LANE``
     - Lane that set the end marker
   * - 34
     - ``MARKER_STREAM``
     - Stream that set the end marker
   * - 39:35
     - 
     - 0
   * - 55:40
     - ``MARKER_TIME``
     - Lane time of the marker sample (see below)
   * - 63:56
     - ``SEQUENCE``
     - Packet count since the core-domain reset, modulo 256

.. list-table:: Beat 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``16c+8s+6 : 16c+8s``
     - ``TIMING``
     - Timing lag of stream ``s`` in lane ``c``
   * - ``16c+8s+7``
     - ``TIMING_VALID``
     - The lane was armed, stream ``s`` is enabled and a window of stream ``s``
       had ended since the lane armed

The timing lag is the lag of the stream's window maximum latched before the
marker beat, and it is 0 when not valid. For a window that ends in the marker
beat, ``TIMING`` comes from that window or from the one before. Lane time counts samples modulo 2^16
from the first sample that the lanes took after the last restart, which is the
129th sample after a gap or a sample-domain reset. The lanes take that sample
whenever ``ENABLE`` is already high and the core domain is out of reset when
it reaches them, also when ``ENABLE`` was written while ``smp_tvalid`` was low
and after a core-domain reset. Lanes that miss it, because ``ENABLE`` rises or
a core-domain reset ends later, start at the first lag 0 after lane 0 has
presented lag 64, so lane time 0 then lies a whole number of segments after the
129th sample. A synchronized ``ENABLE`` rise that comes fewer than 5
``clk_core`` cycles before the word of that sample leaves the lanes' FIFOs
counts as a rise after it. ``MARKER_TIME`` is the lane
time of the Gb sample that passed the marker test. Its place relative to the
CEF depends on the marking stream's cyclic shift, as the specification's
section on the end marker shows, so the demodulator takes the CEF start from the
marker only together with the marking stream's shift. ``SEQUENCE`` is 0 for the
first packet after a core-domain reset.

A preamble that is cut by a gap or a reset gives no packet when no lane has a
usable pass. After a gap or a sample-domain reset inside the CEF, no lane arms
on the CEF's blocks, so no packet is marked on what remains of the preamble.

Registers
---------

APB3 with 32-bit data and no wait states: ``pready`` is high in the access phase
of every transfer once the register domain is out of reset. ``pready`` is low
while ``presetn`` is low and until the second ``pclk`` edge that sees it high, so
a transfer in those cycles waits.
Bits not listed read as 0. A read or write of an address not listed, or a write
to a read-only register, completes with ``pslverr`` high and changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 31:0 0x4D4C5359
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``ENABLE`` (0)
   * - 0x008
     - ``STATUS``
     - RO
     - 0 ``RUNNING``, 3:2 ``PHASE``, 7:4 ``ARMED``, 11:8 ``OVERFLOW``,
       23:16 ``RESULTS``, 31:24 ``DROPPED``
   * - 0x00C
     - ``LEAK``
     - RW, configuration
     - 3:0 ``SHIFT`` (1)
   * - 0x010
     - ``ARM``
     - RW, configuration
     - 3:0 ``SEGMENTS`` (4), 15:8 ``RATIO`` (32). ``SEGMENTS`` is 2 to 15 in
       use. With 0 or 1 a lane arms on sums that have not settled, and the
       offset is not specified
   * - 0x014
     - ``MARKER``
     - RW, configuration
     - 7:0 ``OWN`` (144), 15:8 ``COARSE`` (128)
   * - 0x018
     - ``STREAMS``
     - RW, configuration
     - 6:0 ``SHIFT0`` (0), 14:8 ``SHIFT1`` (96), 16 ``TWO`` (1). With ``TWO``
       set, ``SHIFT1 - SHIFT0`` modulo 128 must lie from ``3W / 4`` to
       ``128 - 3W / 4``, with ``W`` the top's ``WINDOW`` parameter (6 to 122
       at ``W = 8``), and must not be 64, so that
       each stream's timing is its own. Within ``W / 2`` of 64 the labels are
       right while the streams' paths to a chain differ by less than the
       distance's difference from 64. With ``TWO`` set, the two streams' paths
       to a chain may differ by at most ``W / 4`` samples (2 at ``W = 8``);
       beyond that a stream's ``TIMING`` is not its own and the preamble can
       be lost
   * - 0x01C
     - ``HOLDOFF``
     - RW, configuration
     - 15:0 core cycles (4096)
   * - 0x020
     - ``WEIGHT_BOTH``
     - RW, configuration
     - 15:0 ``W0`` (8023), 31:16 ``W1`` (8309), both unsigned
   * - 0x024
     - ``WEIGHT_ONE``
     - RW, configuration
     - 15:0 ``W0`` (16629), 31:16 ``W1`` (16055), both unsigned
   * - 0x028
     - ``LAST_OFFSET``
     - RO
     - 23:0 ``OFFSET`` (0), 31:24 ``SEQUENCE`` (0)
   * - 0x02C
     - ``LAST_MARKER``
     - RO
     - 15:0 ``MARKER_TIME`` (0), 17:16 ``MARKER_LANE`` (0), 18 ``MARKER_STREAM``
       (0), 31:24 ``SEQUENCE`` (0)

``STATUS.RUNNING`` is ``CTRL.ENABLE`` as the core domain has taken it.
``PHASE`` is 0 stopped, 1 search, 2 report and 3 hold-off. ``ARMED`` shows the
lanes that are armed. ``OVERFLOW`` shows lanes whose FIFO dropped a word since
``ENABLE`` last rose. ``RESULTS`` counts packets handed to the result stream and
``DROPPED`` counts results lost because the result stream was still busy, both
modulo 256 since the core-domain reset.

``LAST_OFFSET`` and ``LAST_MARKER`` hold the fields of the same names from beat 0
of the last packet handed to the result stream. They are loaded when the packet
is handed over, so a dropped result changes neither. Both read 0 until the first
packet after a core-domain reset. From then on their ``SEQUENCE`` is one less than
``RESULTS`` in the same snapshot, modulo 256.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The configuration registers are used by the core domain directly, so they may
change only while it is stopped. A write to a configuration register while
``CTRL.ENABLE`` or ``STATUS.RUNNING`` is 1 completes with ``pslverr`` high and
changes nothing. To change the configuration, software writes ``ENABLE`` to 0,
waits until ``RUNNING`` reads 0, writes the registers and sets ``ENABLE`` again.
A write to ``CTRL`` is always taken.

Status reads
~~~~~~~~~~~~

``STATUS`` (except ``RUNNING``), ``LAST_OFFSET`` and ``LAST_MARKER`` are taken
from one snapshot of core-domain state that crosses into ``pclk`` as one word
behind a synchronized handshake. A read returns either the snapshot before an
update or the one after it, never a mix of the two. A snapshot is at most about
10 ``pclk`` cycles old.

Two reads can fall on either side of an update. Software that pairs
``LAST_OFFSET`` with ``LAST_MARKER`` compares their ``SEQUENCE`` fields and reads
again when they differ. Both registers read 0 before the first packet, so
``SEQUENCE`` 0 also names the empty registers. Software therefore reads
``STATUS`` first and takes a pair with ``SEQUENCE`` 0 only if that read showed
``RESULTS`` above 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration write while running
     - Refused with ``pslverr``, nothing changes
   * - ``ENABLE`` cleared during Report
     - The lanes stop at once; a packet already handed over is still sent
   * - Marker while a packet waits on ``res_tready`` low
     - The new result is dropped and ``DROPPED`` counts it; the waiting packet is
       sent unchanged, and ``LAST_OFFSET`` and ``LAST_MARKER`` keep its fields
   * - Gap or sample-domain reset while a packet is being sent
     - The packet is finished; the search restarts
   * - ``STATUS``, ``LAST_OFFSET`` or ``LAST_MARKER`` read during a snapshot
       update
     - Old or new snapshot, whole
   * - ``LAST_OFFSET`` and ``LAST_MARKER`` read while a packet is handed over
     - Each read gives the last packet before or after it, whole; the two reads
       may differ in ``SEQUENCE``
   * - Markers of several lanes within 10 cycles of the first
     - The earliest by lane time wins, then the lowest lane, then stream 0

Resets
------

Each domain has its own active-low reset, synchronized inside the block by two
flip-flops. Every reset must be held low for at least 8 cycles of its own clock
while that clock runs. A domain leaves reset at the second edge of its clock
that sees its reset pin high. No port accepts a transfer while the logic behind
it is in reset, and the first cycle after a domain leaves reset is a normal
cycle.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``smp_rst_n``
     - Correlators and the write sides of the FIFOs are cleared, and the core
       domain flushes the read sides. Sample beats are ignored until the reset
       ends. The lanes restart and the sequencer returns to Search; a packet
       already started on the result stream is finished. The first beat after
       the reset is taken as lag pair 0.
   * - ``core_rst_n``
     - All core-domain state but the status snapshot is cleared, and the sample
       domain flushes the FIFOs' write sides. ``res_tvalid`` is low and any
       packet is abandoned. The lanes start at the next restart word, or
       without one at the lag pair 0 after lane 0's next lag pair 32, with
       every lag sum written fresh on its first visit. ``STATUS``,
       ``LAST_OFFSET`` and ``LAST_MARKER`` keep the last snapshot, whole, until
       one taken after the reset has crossed, within about 10 ``pclk`` cycles
       of the reset's action. From then on they show the state after the
       reset, in which ``RESULTS``, ``DROPPED``, ``OVERFLOW``, ``ARMED`` and
       both registers start at 0.
   * - ``presetn``
     - Registers return to their reset values, so ``ENABLE`` is 0 and the core
       domain stops. ``pready`` is low during the reset. A packet already handed
       to the result stream is finished. The snapshot copy is cleared and then
       refilled from the core domain, which keeps its state, so ``STATUS``,
       ``LAST_OFFSET`` and ``LAST_MARKER`` show it again within about 10
       ``pclk`` cycles.

A reset in mid-traffic acts at the third edge of its clock that sees the pin
low. The first two edges carry the pin through the synchronizer and the third
clears the registers. This is the reset latency. At power-up the clock
controllers of ``clk_smp`` and ``clk_core`` add three edges to it, because their
own registers have no reset and may start with the clock gate closed. Their
``scan_mode`` synchronizer gives 0 from the second edge, the gate enable is set
at the third, and the gate passes every edge from the fourth on. The power-up
reset latency is therefore six edges, counted from the first edge of the clock,
with the pin low and ``scan_mode`` and ``scan_en`` at 0 from power-up. ``pclk``
passes only a clock multiplexer, so ``presetn`` has no power-up addition. Both
latencies lie within the minimum reset length, so the release does not change.

The table gives, for each output, the edge of its clock from which it holds its
reset value. Edges are counted from the first one that sees the reset pin low.
The sample domain has no outputs, and its registers follow the same two
latencies in ``clk_smp`` edges.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - Reset value
     - Reset in mid-traffic
     - Reset at power-up
   * - ``res_tvalid``, ``res_tlast``
     - ``clk_core``
     - 0
     - third edge
     - sixth edge
   * - ``res_tdata``
     - ``clk_core``
     - none, read only while ``res_tvalid`` is high
     -
     -
   * - ``pready``
     - ``pclk``
     - 0
     - at once, gated by the pin
     - at once, gated by the pin
   * - ``prdata``, ``pslverr``
     - ``pclk``
     - none, read only while ``pready`` is high
     - registers behind them from the third edge
     - registers behind them from the third edge

Test modes
----------

``scan_mode`` and ``scan_en`` are static in functional use (both 0). In shift
mode (both 1) every register is clocked by ``scan_clk``. In capture mode
(``scan_mode`` 1, ``scan_en`` 0) each fast clock gives exactly two pulses at its
functional rate after every fall of ``scan_en``. The tester must keep
``scan_clk`` low around every change of ``scan_mode`` and ``scan_en``, change
``scan_en`` only while ``scan_mode`` is 1, wait at least 16 cycles of each fast
clock after any change of ``scan_mode`` before changing ``scan_en``, and keep
``pclk`` low around every change of ``scan_mode`` and ``scan_en``, giving it a
fixed number of pulses in capture. Resets are taken straight from the ports
while ``scan_mode`` is 1, and a reset pin may change then only while
``scan_en`` is 1 and ``scan_clk`` is low, because ``clk_smp`` and ``clk_core``
keep running up to the controllers and a reset edge between a fall of
``scan_en`` and the second capture pulse would reach registers at different
levels.

After each change of ``scan_en`` the tester must wait at least 10 ns, one
``scan_clk`` period, before the next rising edge of ``scan_clk`` or ``pclk``.
``scan_en`` reaches every flop of the block through one buffer tree, and the
wait gives that tree the whole cycle that a chain's data gets from one flop to
the next in shift mode. It costs at most one ``scan_clk`` cycle at each end of
a load, because ``scan_clk`` is held low around the change anyway.

Changes from release 1.0
------------------------

Release 1.1 changes only the registers. The ports, the result stream and every
other register behave as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - 0x02C
     - Not listed, so a read or write completes with ``pslverr``
     - ``LAST_MARKER``, read-only. A read completes without ``pslverr``, and a
       write still completes with ``pslverr``.
   * - ``LAST_OFFSET`` bits 31:24
     - 24 ``OFFSET_VALID``, 31:25 read as 0
     - ``SEQUENCE`` of the last packet

Bit 24 of ``LAST_OFFSET`` is now bit 0 of ``SEQUENCE``. In release 1.0 it held
``OFFSET_VALID``, which is 1 in every packet, because a report in which no lane
was used makes no packet. The bit therefore told only whether a packet had been
handed over since the core-domain reset. Software written for release 1.0 that
tests the bit must be changed.

Changes from release 1.1
------------------------

Release 1.2 changes no port and no register. Every lane that is armed at the
marker's lane time now takes its pass, also when it disarms before the select,
as the specification's pass selection states. A packet whose marker falls in
the last beats of a segment at whose end a lane disarms therefore has that
lane in ``LANES_USED`` and in its offset, where release 1.1 left it out.

Changes from release 1.2
------------------------

Release 1.3 detects a preamble built from the standard's Ga128 and Gb128,
which release 1.2 did not. Two reset values change: ``LEAK.SHIFT`` from 2 to 1
and ``MARKER.OWN`` from 150 to 144. No port or register address changes.

Lane time 0 is the 129th sample after a gap or a sample-domain reset also when
``ENABLE`` was set before the samples flowed, or a core-domain reset ended
before the gap. Release 1.2 counted from one segment later there, so
``MARKER_TIME`` is now 128 higher in those cases. ``TIMING`` gives each stream
its own lag also when the two streams reach a chain with different delays, and
``MARKER_STREAM`` follows. A preamble that a gap or a reset cuts inside its
CEF gives no packet with a wrong offset, and two streams at an odd distance
lose no preamble at 40 ppm. A core-domain reset leaves ``STATUS``, ``LAST_OFFSET`` and
``LAST_MARKER`` whole, as the status reads state.

Changes from release 1.3
------------------------

Release 1.4 changes no port, register or reset value. Every lane arms and is
used when two streams of nearly equal power reach it with paths that differ by
up to ``W / 4`` samples, and ``TIMING`` gives each stream its own main path
there. Stream distances within ``W / 2`` of 64 keep their labels. A preamble
that follows a lost STF within a segment gets its own packet in most cases,
which the specification's disarming rule gives, and data after an STF without
its CEF gave no packet with a wrong offset in the model's study of 720 STFs. A
lane's marker tests in
the first beats of a segment, or of its second half, can wait up to 8 cycles,
so a marker there reaches the sequencer up to 5 cycles later than in release
1.3. The latest packet stays within the latency limit.

Changes from release 1.4
------------------------

Release 1.5 changes no port, register or reset value. A lone stream at a high
SNR gives every packet with every lane used, and a step of the front end's
gain upward during the STF keeps the packet, where release 1.4 could lose
either. A preamble that starts less than a segment after a lost STF gets its
own packet, marked at its CEF, and no packet is marked at the lost STF's lag.
When the new main path falls within a lag of the old one, the lane takes the
new preamble as a gain step of the old one, and the offset can be more than
1 ppm off (1 run of 200 in the specification's study).
Marker tests wait for the coarse threshold only, as in release 1.3.

Changes from release 1.5
------------------------

Release 1.6 changes no port, register or reset value. A gap or a sample-domain
reset while the lanes are armed no longer stops lanes from arming again, so
every later preamble gets its packet with every lane. A step of the front end's
gain upward inside the closing -Ga128 block keeps the packet and every lane,
where release 1.5 could lose either. A preamble whose main path falls on the
lag of a lost STF gets an offset within the accuracy of its SNR, where release
1.5 could be several ppm off. After any rise of the level that a lane takes
for a gain step, ``OFFSET`` can differ from release 1.5's, since the operands
of later passes take the scale of the new level.
