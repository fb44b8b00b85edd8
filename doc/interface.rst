SENSE block interface
=====================

The SENSE block takes pre-whitened coil sensitivity maps and aliased coil
images from the coil FFT block on a 64-bit AXI4-Stream, unfolds each group of
four aliased pixels, and sends the unfolded column in natural order on a
32-bit AXI4-Stream to the image store. It is configured over the chip's
register ring. This document gives what is seen at the ports and registers.
The arithmetic that produces each output pixel is given in the plan
(:doc:`plan`, section Fixed-point arithmetic).

Revisions
---------

The block is built in two revisions from one layout. Revision A is the base,
and revision B is a metal-only respin of it that differs in two points only.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - rounding of each output part to Q4.12
     - round half up
     - round half to even
   * - ``STATUS[1]`` (``PIVOT_FAULT``)
     - reserved, reads 0, and a write of one has no effect
     - sticky pivot-fault bit (see Pivot fault)

Everything else in this document holds for both revisions, including the
ports, the stream timing, the group rate and the ``ID`` value. No register
tells the revisions apart.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 20 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on both clock trees and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``scan_clk``
     - scan chain outputs, low in the RTL until scan insertion
   * - ``s_axis_tdata[63:0]``
     - in
     - 64
     - ``clk``
     - input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a column
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - input beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata[31:0]``
     - out
     - 32
     - ``clk``
     - output pixel
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - output pixel valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last pixel of a column (row 255)
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - first pixel of a frame
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - image store grant
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - ``ring_clk``
     - ring slot from the previous node
   * - ``ring_in_addr[15:0]``, ``ring_in_data[31:0]``
     - in
     - 16, 32
     - ``ring_clk``
     - ring slot address and data
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - out
     - 1 each
     - ``ring_clk``
     - ring slot to the next node
   * - ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
     - out
     - 16, 32
     - ``ring_clk``
     - ring slot address and data

Every output is driven from a flip-flop. ``m_axis_tready`` feeds only the
output register bank.

Samples and beats
-----------------

A complex sample holds two 16-bit two's complement components in Q1.15
(real part in the low half). An input beat carries the same row of coils
2p and 2p+1:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[15:0]``
     - coil 2p, real
   * - ``[31:16]``
     - coil 2p, imaginary
   * - ``[47:32]``
     - coil 2p+1, real
   * - ``[63:48]``
     - coil 2p+1, imaginary

Input stream
------------

A column has 256 image rows. It is sent as its sensitivity block followed by
its aliased block. Beat n of a block holds row n/4 (rounded down) of coil
pair p = n mod 4. The sensitivity block has 1024 beats. The aliased block has
256 beats at acceleration 4 (64 aliased rows) and 512 beats at acceleration 2
(128 aliased rows). ``s_axis_tlast`` is set on the last beat of the column
(beat 1279 or 1535) and ``s_axis_tuser`` on the first beat of the first
column of a frame. A frame lasts until the next beat with ``s_axis_tuser``.

The acceleration, the coil configuration and the four regularization weights
of a column are those that the core held when the first beat of its frame
was accepted (see Configuration). Every column of a frame uses the same set.

``s_axis_tready`` is low while the core is in reset, until the core holds a
configuration after a reset, and once both column buffers are in use and four
further beats are queued. It can also fall for single cycles in which the
gather reads the banks. A beat may be offered in any cycle, and the source may
hold ``s_axis_tvalid`` and the beat for any time.

Malformed input
~~~~~~~~~~~~~~~

The loader counts the beats of a column against the length set by the
column's acceleration. A column that breaks one of the rules below is
dropped: none of its pixels is sent, and the sticky status bit
``LENGTH_ERROR`` is set. A ``STATUS`` read that is accepted 10 ``ring_clk``
cycles plus 13 ``clk`` cycles or more after the clock edge that took the
offending beat returns the bit set, unless a clear or a reset has removed it
since. While both column buffers are in use, that time counts from the
release of one of them.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``s_axis_tlast`` before the last beat
     - the column is dropped, and the next beat starts a new column
   * - no ``s_axis_tlast`` on the last beat
     - the column is dropped, and beats are discarded up to and including
       the next beat with ``s_axis_tlast``
   * - ``s_axis_tuser`` on a beat that is not the first of a column
     - the column in progress is dropped, and this beat starts a new column
       and a new frame
   * - ``s_axis_tuser`` while beats are discarded up to a ``s_axis_tlast``
     - this beat starts a new column and a new frame, with no further
       length error

After a core reset, beats are accepted and discarded until one arrives with
``s_axis_tuser`` set. Loading starts with that beat. A beat is never taken as
the start of a column after a reset unless it starts a frame.

Output stream
-------------

An output beat is one unfolded pixel, the real part in ``[15:0]`` and the
imaginary part in ``[31:16]``, each in Q4.12 and rounded as the revision
states (:doc:`plan`, section Output). A column's 256 pixels leave in
row order 0 to 255, with ``m_axis_tlast`` on row 255 and ``m_axis_tuser`` on
row 0 of the first column of a frame that is sent. If the first column of a
frame is dropped, ``m_axis_tuser`` marks the next column of that frame that
is sent. Columns leave in the order in which
they arrived, dropped columns aside. ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` are held while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. A fold position whose regularized pivot is zero or
negative yields the pixel 0, and in revision B it also sets ``PIVOT_FAULT``.

The sustained rate is one group of four pixels every 80 core cycles when the
image store grants at once and the source keeps the input buffers full. A
column is sent once all its groups are solved, while the next column is being
solved. ``m_axis_tvalid`` can fall inside a column. It is low for four cycles
each time a group of the next column is written into the reorder memory,
because those writes take the place of reads, and for up to three cycles soon
after ``m_axis_tready`` has been low, while the reads restart behind the two
beats that were held. The two gaps can join. At the sustained rate with
``m_axis_tready`` high, a column thus has three gaps and takes 268 cycles.

Register ring
-------------

The ring carries one slot a ``ring_clk`` cycle. Each node registers the slot
from ``ring_in_*`` to ``ring_out_*`` with one cycle of delay. A node answers
a slot that has ``valid`` high, ``ack`` low and an address in its range, and
passes every other slot unchanged. This node's range is 0x4000 to 0x43FF.

.. list-table::
   :header-rows: 1

   * - slot
     - node accepts
     - node does not accept
   * - write
     - performs the write, forwards the slot with ``ack`` high
     - forwards the slot unchanged (``ack`` low), and the master retries
   * - read
     - forwards the slot with ``data`` replaced by the register value and
       ``ack`` high
     - forwards the slot unchanged, and the master retries

While ``ring_rst_n`` is low, and in the first three ``ring_clk`` cycles after
it rises, counting the cycle in which it rises as the first (the
synchronizer's two and the node's own one), ``ring_out_valid`` is low, so a
slot that reaches the node then is lost and the master must retry it on its
time-out. A slot that arrives in the fourth cycle or later is
handled normally. A read of an address in the node's range that names no
register is answered with zero, and a write to it is acknowledged and
ignored.

Registers
~~~~~~~~~

Addresses are word addresses. Fields not listed read as zero and ignore
writes. Every register below resets with ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x4000
     - ``CONFIG``
     - RW
     - ``[0]`` ``ACCEL`` (0: acceleration 4, 1: acceleration 2),
       ``[3:1]`` ``COIL_CONFIG`` (whitening factor 0 to 7)
     - 0
   * - 0x4001
     - ``WEIGHT01``
     - RW
     - ``[15:0]`` weight of fold position 0, ``[31:16]`` of position 1,
       unsigned Q0.16
     - 0
   * - 0x4002
     - ``WEIGHT23``
     - RW
     - ``[15:0]`` position 2, ``[31:16]`` position 3
     - 0
   * - 0x4003
     - ``COMMIT``
     - W, R
     - write: commit ``CONFIG``, ``WEIGHT01`` and ``WEIGHT23``. Read:
       ``[0]`` configuration transfer in flight, ``[1]`` whitening write in
       flight
     - 0
   * - 0x4004
     - ``STATUS``
     - R, W1C
     - ``[0]`` ``LENGTH_ERROR`` (sticky), ``[1]`` ``PIVOT_FAULT`` (sticky in
       revision B, reserved and read as 0 in revision A), ``[4]``
       ``CONFIGURED`` (the core holds a
       configuration), ``[5]`` ``BUSY`` (a column is being loaded, solved or
       sent, or beats are passing through the loader, discarded ones
       included)
     - 0
   * - 0x4005
     - ``ID``
     - R
     - 0x53454E53. A write is acknowledged and ignored.
     - 0x53454E53
   * - 0x4100 to 0x42FF
     - ``WHITEN``
     - W
     - address 0x4100 + 64 c + e holds entry e (0 to 35) of coil
       configuration c: ``[15:0]`` real, ``[31:16]`` imaginary, Q3.13. Reads
       return 0. Writes to entries 36 to 63 of each configuration are
       acknowledged at once and ignored.
     - not reset

Entry e of a whitening factor is element W(i, j) of the lower-triangular
factor with e = i(i+1)/2 + j and j at most i.

Configuration
~~~~~~~~~~~~~

``CONFIG``, ``WEIGHT01`` and ``WEIGHT23`` are a shadow set that the ring
reads back at once. A write to ``COMMIT`` copies the shadow set to the
committed set and sends it to the core. The core applies the set it last
received on the next beat with ``s_axis_tuser`` that it accepts, and every
column of that frame uses it. A frame that started before the set arrived
keeps its own set to its end.

The committed set is also sent after ``ring_rst_n`` rises (carrying the reset
values) and whenever the core asks for it, which it does from the start of a
core reset until it has taken a set. The ring side starts that transfer as
soon as it sees the request, which can be while the core is still in reset.
``COMMIT[0]`` then reads 1, and writes to ``COMMIT`` and ``STATUS`` are not
accepted, until the core has left reset and taken the set. Until the first
set arrives after a core reset, ``s_axis_tready`` stays low.

A write to ``STATUS`` sends its mask of ones to the core by the same
transfer, and the core clears those sticky bits. Every write to ``STATUS``
starts a transfer, even with a mask of zero. The data of a ``COMMIT`` write
is ignored. A write to ``COMMIT`` or
``STATUS`` is not accepted while a configuration transfer is in flight.
Writes to ``CONFIG``, ``WEIGHT01`` and ``WEIGHT23`` are always accepted.

A configuration transfer ends, and ``COMMIT[0]`` reads 0 again, at most
5 ``ring_clk`` cycles plus 6 ``clk`` cycles after it starts, or after the
core leaves reset if that is later.

Whitening writes
~~~~~~~~~~~~~~~~

A write to ``WHITEN`` goes to the core by a transfer of its own, which never
waits for a configuration transfer, nor one for it. A second write to
``WHITEN`` is not accepted until the first has been written to the
whitening memory and its transfer has ended (``COMMIT[1]`` low). A write to a configuration out of use ends, and
``COMMIT[1]`` reads 0 again, at most 5 ``ring_clk`` cycles plus 20 ``clk``
cycles after it, while the core is out of reset. The core holds a whitening
write back while its coil configuration is in use, that is, selected by the
frame in progress or by a column that is being loaded, waits in a buffer, or
is being solved. To change the factor of the configuration in use, write the
factor to another configuration, commit a ``CONFIG`` that selects it, and
reuse the first one after the frame has changed.

Status
~~~~~~

The core sends its status word to the ring side continuously. A read of
``STATUS`` returns the last word that arrived, but is not accepted until a
word has arrived that the core captured after it had applied the last
configuration transfer. A read that follows a clear therefore never returns
a sticky bit that the clear removed, unless the event recurred, within the
clock range that :doc:`plan` gives under Clocks, resets and modes. This holds
for a core reset or a ring reset of any length from its minimum, in any cycle
of a transfer.

Pivot fault
~~~~~~~~~~~

In revision B, ``PIVOT_FAULT`` is set when the solver finds a regularized
pivot (d_j in :doc:`plan`, section Reciprocal square root) that is zero or
negative. Each of the four pivots of every solved group can set it, at
either acceleration. A column is solved only once it has been loaded
complete, so a dropped column never sets the bit. Its reset value is 0.

The bit is held in the core and reaches the node in the status word, as
``LENGTH_ERROR`` does. Every group of a column is solved before the
column's first pixel is sent, so a ``STATUS`` read that is accepted after
the column's last pixel (``m_axis_tlast``) has been accepted returns the bit
set, unless a clear or a reset has removed it since the fault.

A write to ``STATUS`` with bit 1 set clears the bit by the transfer given
under Configuration, whatever a read last returned. A write with bit 1 at
zero leaves it. The clear takes effect in the core cycle in which the core
applies the transfer. A ``STATUS`` read in the ``ring_clk`` cycle right after the clear's
write slot, or in any later cycle until the core has applied the clear and
its next status word has arrived, is not accepted. A read that is accepted
after the clear returns 0 if no pivot fault has occurred in or after the
core cycle of the clear.

.. list-table::
   :header-rows: 1

   * - reset
     - effect on ``PIVOT_FAULT``
   * - ``rst_n`` alone
     - Clears the bit in the core. The node keeps the value that it last
       received until the first status word that the core sends after the
       reset, which arrives within 20 ``ring_clk`` cycles after ``rst_n``
       rises. A read accepted from then on returns 0 until the next pivot
       fault. A read accepted earlier can still return the value from
       before the reset.
   * - ``ring_rst_n`` alone
     - Leaves the bit in the core unchanged. Reads are held off until a
       status word follows the transfer of the reset values (see Status),
       and that word carries the core's bit, so a fault recorded before the
       ring reset is still reported. A clear whose transfer is in flight
       when ``ring_rst_n`` falls either takes effect or is lost.
   * - both
     - The first read accepted after both have risen returns 0, unless a
       pivot fault has occurred since ``rst_n`` rose.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - loader write and gather read on one bank in a cycle
     - the read goes first, and the write waits (``s_axis_tready`` may fall).
       They never address the same column buffer.
   * - whitening write and gather read of the whitening memory in a cycle
     - the read goes first, and the write takes the next free cycle. The two
       never address the same coil configuration.
   * - sticky event and its clear in the same core cycle (``LENGTH_ERROR``,
       and ``PIVOT_FAULT`` in revision B)
     - the bit stays set
   * - ring write to ``COMMIT`` or ``STATUS`` while a configuration transfer
       is in flight
     - not accepted, the master retries
   * - ring write to ``WHITEN`` entries 0 to 35 while a whitening write is in
       flight
     - not accepted, the master retries
   * - ``COMMIT`` write while a frame is in progress
     - the set applies from the next frame start
   * - two commits before a frame start
     - the later set applies
   * - ``rst_n`` during an input beat, an output beat or a configuration
       or whitening transfer
     - see Resets

Resets
------

``rst_n`` and ``ring_rst_n`` are independent. ``rst_n`` passes through a
synchronizer on ``clk`` on both edges, so the core enters and leaves reset on
a clock edge. ``ring_rst_n`` is asserted asynchronously and released through
a synchronizer on ``ring_clk``. In ``test_mode`` each synchronizer passes its
pin straight through, and both domains run on ``scan_clk``. ``rst_n`` then
acts on the core at once, without a clock edge, and after ``ring_rst_n``
rises the node drops only the slot of the first ``scan_clk`` cycle. SRAM contents
survive either reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``rst_n`` alone
     - 4 ``clk`` cycles, with ``clk`` running
     - Clears the loader, gather, lanes, solver and output, and the core's
       status. The core enters reset after the second rising ``clk`` edge at
       which ``rst_n`` is low, so a beat can still pass each way at the first
       two rising edges after ``rst_n`` falls. Such a beat belongs to the
       columns in flight, which are lost, and ``s_axis_tready`` and
       ``m_axis_tvalid`` are low from then on. A partly sent output column
       ends without ``m_axis_tlast``, and no beat is accepted or sent while
       the core is in reset. At power-up the ports follow the power-up state
       of the flops until ``clk`` has made two rising edges with ``rst_n``
       low, so the neighbours must neither offer nor take beats before
       then. SRAM enables fall at the first clock edge of the reset, so a
       whitening write in progress either completes or is not started.
       After release the core asks the ring side for the committed set,
       keeps ``s_axis_tready`` low until it arrives, then discards input
       beats until one with ``s_axis_tuser``. A configuration transfer or
       whitening write that is in flight when ``rst_n`` falls ends once the
       core has taken it, and the core may take it a second time after the
       release.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running
     - Returns the ring registers to their reset values and drops slots
       (``ring_out_valid`` low). A transfer in flight to the core either
       completes with the data that was held or is not seen by the core.
       After release the reset values are sent to the core as the committed
       set, and they apply from the next frame start. A status word whose
       transfer crosses the reset is dropped, and ``STATUS`` reads are not
       accepted until a status word follows the transfer of the reset
       values (see Status).
   * - both
     - the longer of the two
     - both of the above, and the first set that the core receives carries
       the reset values

What each reset does to ``PIVOT_FAULT`` in revision B is given under Pivot
fault.
