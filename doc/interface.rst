Luzonite-SPD interface specification
====================================

This document gives what you see at the ports and registers of ``spd``, with every rule that a
testbench needs. The function behind the ports is in the design specification. The one-lane block
``spd_one_lane`` has the same ports, registers and rules, except for the few items in section One-lane
block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 6.66 ns in the 150 MHz grade, 7.52 ns in the 133 MHz grade
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 20 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - request level
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge, high for one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high
   * - ``phase_a_tdata``, ``phase_b_tdata``
     - in
     - 16 each
     - ``clk``
     - signed phase samples of channel A and B
   * - ``phase_a_tvalid``, ``phase_b_tvalid``
     - in
     - 1 each
     - ``clk``
     - sample valid
   * - ``phase_a_tready``, ``phase_b_tready``
     - out
     - 1 each
     - ``clk``
     - common ready, equal on both streams
   * - ``spur_tdata``
     - out
     - 64
     - ``clk``
     - record beat
   * - ``spur_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``spur_tready``
     - in
     - 1
     - ``clk``
     - beat accepted when high with ``spur_tvalid``
   * - ``spur_tlast``
     - out
     - 1
     - ``clk``
     - high on beat 1 of each record
   * - ``mbist_en``
     - in
     - 1
     - ``clk``
     - memory BIST mode
   * - ``mbist_sel``
     - in
     - 3
     - ``clk``
     - memory select, see below
   * - ``mbist_all``
     - in
     - 1
     - ``clk``
     - a write goes to all eight memories
   * - ``mbist_wen``, ``mbist_ren``
     - in
     - 1 each
     - ``clk``
     - write and read strobes
   * - ``mbist_addr``
     - in
     - 8
     - ``clk``
     - word address
   * - ``mbist_wdata``
     - in
     - 16
     - ``clk``
     - write pattern, repeated four times across the 64-bit word
   * - ``mbist_rdata``
     - out
     - 64
     - ``clk``
     - read word
   * - ``mbist_rvalid``
     - out
     - 1
     - ``clk``
     - read word valid
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed, register port clocked from ``clk``
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - scan chain outputs, low in the RTL until the chains are stitched

Phase streams
-------------

Both streams follow AXI4-Stream. The hub presents the two samples of one sampling instant in the same
cycle, at most one pair every four cycles, and drops samples that are not accepted. ``phase_a_tready``
and ``phase_b_tready`` always carry the same value. A pair is accepted on a rising edge of ``clk`` at
which both ``tvalid`` and ``tready`` are high. After an accepted pair, ``tready`` is low for the next
three cycles. Outside these cycles and the core reset, ``tready`` is high. ``tready`` is low while
``rst_n`` is low and until the core reset has been released. A register port reset has no effect on
``tready``.

Spur records
------------

Each record is two beats, formatted as the design specification gives. ``spur_tlast`` is high on beat 1.
After a core reset, ``spur_tvalid`` and ``spur_tlast`` are low until the first beat of a record.
Once ``spur_tvalid`` is high it stays high, with ``spur_tdata`` and ``spur_tlast`` unchanged, until the
beat is accepted. The arbiter keeps its grant for both beats of a record, so the two beats of a record are
never separated by a beat of the other lane. Between records the arbiter alternates between the lanes
when both have a record waiting. The order of records of different lanes is therefore free, and a
testbench should compare each lane's records, which carry their table index, in bin order. A core
reset clears the record buffers.

Register port
-------------

The port uses a four-phase handshake on ``cfg_clk``:

1. The master drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and holds all of
   them until it sees ``cfg_ack``.
2. The port captures the request, passes it to the core, which performs the access exactly once, and
   returns ``cfg_ack`` high for one ``cfg_clk`` cycle. For a read, ``cfg_rdata`` holds the read word in
   that cycle, and keeps it until the next access completes.
3. The master drops ``cfg_req`` after ``cfg_ack``. The port takes a new request only after it has seen
   ``cfg_req`` low, so a request held high after its acknowledge is not served twice unless a reset ends
   while it is held (see below).

The master samples ``cfg_ack`` high at the 6th or 7th rising edge of ``cfg_clk`` after the edge at which it
raised ``cfg_req``, depending on the phase of the two clocks. For a write, ``cfg_rdata`` in the ``cfg_ack``
cycle holds the addressed register's value from before the write. The master may hold ``cfg_req`` low for
any time between requests.

While ``cfg_rst_n`` is low, or while the core is in reset, the port gives no ``cfg_ack``. A core reset
also withdraws the port's request in progress. If the master still holds ``cfg_req`` high when the core
reset ends, the port captures it again and the core serves it once. A ``START`` served this way starts a
sweep with the registers' reset values: one entry, offset word 0, one frame, ``FLOOR`` 0. A register port
reset while a write is on its way to the core leaves the held address and data unchanged, so the core
writes either nothing or exactly the requested word. If both resets meet a write in flight, the core reset
wins and the write in flight is lost; a request still held when both resets have ended is served as
below.

After either reset the port is ready to capture a request. A request that the master holds high through a
register port reset is captured once the reset ends and is served once. A request still held high after
its ``cfg_ack`` when either reset ends is taken as a new one, served again and acknowledged again.

Registers
---------

Addresses are word addresses on ``cfg_addr``. An address not listed reads as zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x53504401
     - block identifier; 0x53504411 in the one-lane block
   * - 0x01
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``START``: write 1 to start a sweep; bit 1 ``ABORT``: write 1 to end the sweep in progress.
       Reads as zero.
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``BUSY`` (RO), bit 1 ``DONE`` (W1C), bit 2 ``MBIST_ABORT`` (W1C), bit 3 ``DROP`` (W1C),
       bits [7:4] ``STEP`` (RO: the step in progress, or the last step after a sweep ends), other bits
       zero
   * - 0x03
     - ``DROPPED``
     - RO, write clears
     - 0
     - bits [15:0]: frames dropped since the last clear, saturating at 0xFFFF. Any write clears it.
   * - 0x04
     - ``OFFSETS``
     - RW
     - 1
     - bits [4:0]: offset table entries in a sweep, 1 to 16
   * - 0x05
     - ``DECIM``
     - RW
     - 8
     - bits [6:0]: CIC decimation R, 8 to 64
   * - 0x06
     - ``FRAMES``
     - RW
     - 1
     - bits [12:0]: frames in an average, 1 to 4,096
   * - 0x07
     - ``FRACTION``
     - RW
     - 0
     - bits [15:0]: coherence fraction, unsigned Q0.16
   * - 0x08
     - ``THRESHOLD``
     - RW
     - 0
     - bits [12:0]: minimum consistency count
   * - 0x09
     - ``FLOOR``
     - RW
     - 0
     - bits [31:0]: a bin passes only with a magnitude sum above this value
   * - 0x0A
     - ``BAND``
     - RW
     - 128
     - bits [7:0]: the largest distance from the zoom centre at which a bin gives a record (section Band
       mask)
   * - 0x10 to 0x1F
     - ``OFFSET0`` to ``OFFSET15``
     - RW
     - 0
     - 32-bit NCO increment of each offset table entry

Writes to ``OFFSETS``, ``DECIM`` and ``FRAMES`` are limited to the stated range. The whole 32-bit written
word is compared: a value below the range is stored as the lowest value and one above as the highest (so
0x20 written to ``OFFSETS`` stores 16), and the register reads back the stored value. Bits above a field
read as zero. ``DROPPED`` counts the frames dropped by each lane, so two lanes dropping in the same cycle
add two.

Band mask
~~~~~~~~~

The distance of bin ``k`` from the zoom centre is ``k`` for bins 0 to 128 and ``256 - k`` for bins
129 to 255, so bin 128 lies 128 bins away. A bin that passes the coherence test gives a spur record only
if its distance is at most ``BAND``. Every value from 128 up passes every bin, and with 0 only bin 0 can
give a record. The record format, the order of the records that remain and ``STATUS`` are unchanged.

Like the other settings, ``BAND`` is latched at the start of each step. A write during a step is stored at
once and reads back at once, but the lanes use it from the next step on. A core reset sets it to 128.

Release 1.2 has ``BAND`` only in its changed layout (the ECO), and in its base layout 0x0A is an unlisted
address that reads as zero. From release 1.3 every layout has it.

Outcome of requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write of 1 to a W1C bit in the cycle in which hardware sets it
     - the write returns the bit set and clears it, or returns it clear and the bit stays set
   * - a write to ``DROPPED`` in the cycle in which a frame is dropped
     - the drop is counted either in the value that the write returns or in the counter afterwards
   * - a write to a setting or the offset table during a step
     - stored at once; the lanes use it from the next step on
   * - a write to ``OFFSETS`` during a sweep
     - stored at once; the sweep in progress keeps the count it started with
   * - ``START`` while ``BUSY`` is high, or while ``mbist_en`` is high
     - ignored
   * - ``START`` and ``ABORT`` in one write
     - ``ABORT`` wins and no sweep starts
   * - ``ABORT`` with no sweep in progress
     - no effect
   * - a record beat pending at ``spur_tvalid`` when ``ABORT`` is written
     - the record buffers keep what they hold and it leaves normally; the lanes produce no further records

A sweep ends when its last step has finished and the last beat of its records has been accepted.
``BUSY`` then falls and ``DONE`` is set in the same cycle. ``ABORT`` and a rise of ``mbist_en`` end a sweep
without setting ``DONE``. ``BUSY`` falls once the record buffers are empty. A rise of ``mbist_en`` during a
sweep sets ``MBIST_ABORT``.

Memory BIST bus
---------------

With ``mbist_en`` high, the bus drives every SRAM's BIST port. The bus inputs are registered at the
block's edge. After a change of ``mbist_en``, the bus may issue its first access 4 cycles later: the
block holds every memory enable low until three delayed copies of ``mbist_en`` agree. After a core reset,
the bus may issue its first access 6 cycles after ``rst_n`` rises: the copies restart from low, so the
block ignores the accesses sampled at the first four ``clk`` edges after ``rst_n`` rises and serves them
from the fifth.

``mbist_sel`` selects a memory as ``4 * lane + m``, with ``m`` 0 for ``u_frame_ping``, 1 for
``u_frame_pong``, 2 for ``u_acc_cross`` and 3 for ``u_acc_mag``. A cycle with ``mbist_wen`` high writes
``{4{mbist_wdata}}`` at ``mbist_addr`` to the selected memory, or to every memory of the block with
``mbist_all`` high. A cycle
with ``mbist_ren`` high reads the selected memory (``mbist_all`` is ignored for reads). The bus may issue
one access every cycle, and ``mbist_wen`` with ``mbist_ren`` in one cycle is a write.

If ``mbist_ren`` is high at rising edge ``t`` of ``clk``, then ``mbist_rvalid`` is high and
``mbist_rdata`` holds the read word from edge ``t + 4`` to edge ``t + 5``, so the hub samples them at edge
``t + 5``. ``mbist_rvalid`` is low in every other cycle. With ``mbist_en`` low, the other bus inputs are
ignored, but a read issued with ``mbist_en`` high is answered even if ``mbist_en`` falls before ``t + 5``.
A read or write issued in the cycles in which the memory enables are held, after a change of
``mbist_en``, is ignored and gives no ``mbist_rvalid``. A core reset loses a write sampled at the last
rising edge of ``clk`` before ``rst_n`` falls (one sampled an edge earlier is kept), and every read still
on its way: it gives no ``mbist_rvalid`` for them.

Resets and mode changes
-----------------------

The minimum reset lengths and the effect of each reset are in the design specification. No port accepts
a transfer while the logic behind it is in reset: ``tready`` is low during the core reset, and
``cfg_ack`` is never given while either reset is in effect. On the ports with a handshake, the first
transfer after a reset can be made in the first cycle after the reset ends, and it is served once the
reset synchronizers have released. The BIST bus has no flow control: its first access after a core reset
is given in section Memory BIST bus.

One-lane block
--------------

``spd_one_lane`` holds lane 0 alone, with its zoom unit and four SRAMs. Everything that the block does for
one offset is as given above: formats, throughput, resets, modes and register behaviour. These items
differ:

.. list-table::
   :header-rows: 1

   * - Item
     - ``spd``
     - ``spd_one_lane``
   * - ``ID``
     - 0x53504401
     - 0x53504411 (bit 4 is set in the one-lane block)
   * - offsets per sweep step
     - 2: step ``s`` measures entries ``2s`` and ``2s + 1``
     - 1: step ``s`` measures entry ``s``, so a sweep of ``OFFSETS`` entries takes ``OFFSETS`` steps, which
       ``STATUS.STEP`` counts
   * - ``mbist_sel`` 4 to 7
     - the memories of lane 1
     - no memory. A write changes nothing, and a read returns zero in ``mbist_rdata`` with
       ``mbist_rvalid`` at edge ``t + 4``, as for any read. ``mbist_all`` writes the four memories.
   * - records
     - the arbiter alternates between the lanes
     - every record comes from lane 0, in bin order, with the same two-beat format
   * - ``DROPPED``
     - counts the drops of both lanes
     - counts the drops of lane 0

The power share of one active lane does not apply to the one-lane block, since one lane is its full load.
