=====================
Ruian-SCB interface
=====================

Ruian-SCB takes four channels of demapper beats and descriptors on its west
edge, sends combined copies to the LDPC decoder and takes the decoder's
feedback on its east edge, and has an AHB-Lite register port on its north
edge. Everything on the west and east edges is synchronous to ``clk_sample``
(80 MHz), and the register port to ``clk_fabric`` (50 MHz). The two clocks are
asynchronous. In the port names, c is the channel, 0 to 3.

The block has one parameter, ``FIFO_DEPTH`` (4 to 16, default 4), which sets
the conflict FIFO of each channel and can be read in ``PARAMS``. The slot
rules and fixed-point rules that decide the data and header values at egress
are given in the Ruian-SCB specification, sections "Slot rules" and
"Fixed-point rules". This document refers to them and does not repeat them.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_sample``
     - 1
     - in
     -
     - Sample clock, 12.5 ns (50 ns in scan shift)
   * - ``clk_fabric``
     - 1
     - in
     -
     - Fabric clock, 20 ns (50 ns in scan shift)
   * - ``rst_sample_n``
     - 1
     - in
     - asynchronous
     - Sample domain reset, active low, asserted asynchronously
   * - ``rst_fabric_n``
     - 1
     - in
     - ``clk_fabric``
     - Fabric domain reset, active low, released synchronously to
       ``clk_fabric``
   * - ``scan_en``
     - 1
     - in
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     -
     - Test mode, selects ``rst_sample_n`` over its synchronizer
   * - ``scan_in``
     - 8
     - in
     - per chain
     - Scan chain inputs, chains 0 to 6 on ``clk_sample``, chain 7 on
       ``clk_fabric``
   * - ``scan_out``
     - 8
     - out
     - per chain
     - Scan chain outputs

Demapper ingress (west)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``ing{c}_valid``
     - 1
     - in
     - ``clk_sample``
     - A beat is present
   * - ``ing{c}_upper``
     - 1
     - in
     - ``clk_sample``
     - The beat is the upper half of a DCM pair (ignored without DCM)
   * - ``ing{c}_llr``
     - 48
     - in
     - ``clk_sample``
     - Eight 6-bit two's complement LLRs, lane k in bits 6k+5:6k
   * - ``ing{c}_desc_valid``
     - 1
     - in
     - ``clk_sample``
     - A descriptor is present
   * - ``ing{c}_desc_length``
     - 12
     - in
     - ``clk_sample``
     - Coded bits after the fold, 1 to 3,888
   * - ``ing{c}_desc_mcs``
     - 4
     - in
     - ``clk_sample``
     - MCS, used for matching and sent on egress
   * - ``ing{c}_desc_dcm``
     - 1
     - in
     - ``clk_sample``
     - The packet uses DCM
   * - ``ing{c}_desc_scale``
     - 6
     - in
     - ``clk_sample``
     - Copy scale, unsigned with four fraction bits (16 is 1.0)
   * - ``ing_ready``
     - 1
     - out
     - ``clk_sample``
     - Ingress and feedback take input (one signal for all channels)

Decoder egress and feedback (east)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``egr{c}_valid``
     - 1
     - out
     - ``clk_sample``
     - A beat is present
   * - ``egr{c}_first``
     - 1
     - out
     - ``clk_sample``
     - First beat of a copy
   * - ``egr{c}_last``
     - 1
     - out
     - ``clk_sample``
     - Last beat of a copy, or its closing beat
   * - ``egr{c}_abort``
     - 1
     - out
     - ``clk_sample``
     - Closing beat of a dropped copy (with ``egr{c}_last``)
   * - ``egr{c}_llr``
     - 64
     - out
     - ``clk_sample``
     - Eight 8-bit two's complement LLRs (−127 to 127), lane k in bits
       8k+7:8k
   * - ``egr{c}_slot``
     - 3
     - out
     - ``clk_sample``
     - Slot 0 to 4, or 7 for a copy passed uncombined
   * - ``egr{c}_tag``
     - 2
     - out
     - ``clk_sample``
     - Tag of the slot's current allocation, 0 on slot 7
   * - ``egr{c}_copies``
     - 3
     - out
     - ``clk_sample``
     - Copies combined, this one included (1 to 4)
   * - ``egr{c}_length``
     - 12
     - out
     - ``clk_sample``
     - Length from the descriptor
   * - ``egr{c}_mcs``
     - 4
     - out
     - ``clk_sample``
     - MCS from the descriptor
   * - ``egr{c}_dcm``
     - 1
     - out
     - ``clk_sample``
     - DCM flag from the descriptor
   * - ``dec_valid``
     - 1
     - in
     - ``clk_sample``
     - Feedback is present
   * - ``dec_kind``
     - 2
     - in
     - ``clk_sample``
     - 0 header hash, 1 decode pass, 2 decode fail, 3 reserved
   * - ``dec_slot``
     - 3
     - in
     - ``clk_sample``
     - Slot, as sent on egress
   * - ``dec_tag``
     - 2
     - in
     - ``clk_sample``
     - Tag, as sent on egress
   * - ``dec_hash``
     - 16
     - in
     - ``clk_sample``
     - Transmitter-address hash from the first copy's header (kind 0)

AHB-Lite (north)
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Name
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``hsel``
     - 1
     - in
     - ``clk_fabric``
     - Slave select
   * - ``haddr``
     - 12
     - in
     - ``clk_fabric``
     - Byte address
   * - ``htrans``
     - 2
     - in
     - ``clk_fabric``
     - Transfer type
   * - ``hwrite``
     - 1
     - in
     - ``clk_fabric``
     - Write
   * - ``hsize``
     - 3
     - in
     - ``clk_fabric``
     - Byte, halfword or word
   * - ``hwdata``
     - 32
     - in
     - ``clk_fabric``
     - Write data, in the data phase
   * - ``hready``
     - 1
     - in
     - ``clk_fabric``
     - The previous transfer on the bus completes
   * - ``hreadyout``
     - 1
     - out
     - ``clk_fabric``
     - Always 1, also during reset
   * - ``hresp``
     - 1
     - out
     - ``clk_fabric``
     - Always 0 (OKAY)
   * - ``hrdata``
     - 32
     - out
     - ``clk_fabric``
     - Read data in the data phase of a read, 0 otherwise

All outputs are defined in each cycle. When ``egr{c}_valid`` is low, the
other ``egr{c}_*`` outputs are 0.

Ingress
=======

Descriptors
-----------

A descriptor is accepted at a rising edge of ``clk_sample`` at which
``ing{c}_desc_valid`` and ``ing_ready`` are both high. A descriptor of length
0 is ignored. Lengths up to 4,095 are stored, but only 1 to 3,888 are legal.
Each channel holds one pending descriptor, that is, one whose first beat has
not yet arrived. A descriptor that arrives while the channel holds a pending
descriptor is ignored.

A descriptor comes at least one cycle before the first beat of its packet, and
can come in the same cycle as the previous packet's last beat. Each accepted
descriptor must be followed by all the beats of its packet, because the copy
keeps its slot until its last beat has been written (see "Requests that meet"
below).

Beats
-----

A packet of length L has ⌈L / 8⌉ folded beats. Beat b carries coded bits 8b to
8b+7. The last beat is partial when L is not a multiple of 8, and its lanes
beyond the length are ignored. Idle cycles are allowed between any two beats.

Without DCM, each beat is a folded beat and ``ing{c}_upper`` is ignored. With
DCM, each folded beat is sent as a lower beat (``ing{c}_upper`` = 0) followed
by an upper beat (``ing{c}_upper`` = 1) with no other beat of that channel
between them. A DCM packet therefore takes 2 × ⌈L / 8⌉ beats.

Beats belong to the channel's current copy until its last beat, then to the
pending copy. A beat that arrives with no current or pending copy is discarded
and writes nothing. The rate is one beat per channel per cycle on all four
channels at once.

Egress
======

Each copy leaves egress on its own channel as one stream of ⌈L / 8⌉ beats,
one per folded beat, each with the latency given under "Latencies" when it
meets no bank conflict. The first beat has ``egr{c}_first`` set and the last
has ``egr{c}_last`` set (both on a one-beat copy). The header outputs (``egr{c}_slot``, ``egr{c}_tag``,
``egr{c}_copies``, ``egr{c}_length``, ``egr{c}_mcs``, ``egr{c}_dcm``) carry the
copy's values on every beat of the copy.

Each lane carries the stored value of its LLR after this copy's add, that is,
the combination of this copy with all earlier copies in the slot. Lanes of a
partial last beat beyond the length are 0. Beats of one channel leave egress in
the order they arrived, one per cycle, and a copy on slot 7 that follows a copy
with beats still queued leaves after them.

A copy that finds no matching and no free slot is passed uncombined on slot 7
with tag 0 and a copy count of 1, with the same latency.

Closing beat
------------

When a copy is dropped on a FIFO overflow after some of its beats entered the
FIFO, egress sends one closing beat after all beats of the copy that it has
already sent and before the channel's next copy. The closing beat takes the
place of the copy's oldest queued beat. It has ``egr{c}_valid``,
``egr{c}_last`` and ``egr{c}_abort`` set, ``egr{c}_first`` set when no beat of
the copy had been sent, the copy's header values, and ``egr{c}_llr`` at 0. The
decoder must discard the copy and return no feedback for it.

A copy whose first beat already finds the FIFO full (full of older copies'
beats) sends nothing on egress at all. It is counted in its channel's
``OVERFLOW`` counter like any other dropped copy, and its slot treats it as
ended at once.

Decoder feedback
================

Feedback is sampled at each rising edge of ``clk_sample`` at which
``dec_valid`` and ``ing_ready`` are high, registered at the east edge, and
acted on in the next cycle. It acts only on a slot that is filling or held,
whose tag equals ``dec_tag`` and whose current allocation has sent a header
(a first beat) since the last sample reset. Other feedback for slots 0 to 4 is
ignored and counted in ``STALE``. Feedback for slots 5 to 7, and feedback of
kind 3, is ignored and not counted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``dec_kind``
     - What it does
   * - 0, header hash
     - The first hash of an allocation is stored. A later hash that differs
       frees the slot and counts ``FALSE_MATCH``.
   * - 1, decode pass
     - Frees the slot and counts ``PASSES``.
   * - 2, decode fail
     - Frees the slot when it holds four copies, and otherwise changes
       nothing, so the slot waits for the next copy.

The decoder must send feedback for an allocation before its slot has been
allocated four more times, because the tag is 2 bits wide.

AHB-Lite register port
======================

The port is an AHB-Lite slave with zero wait states. A transfer is taken at a
rising edge of ``clk_fabric`` at which ``hsel``, ``hready`` and ``htrans[1]``
are high (NONSEQ or SEQ). The port captures the address phase and uses the
captured address in the data phase, as in *AMBA AHB, Module 5: Read Transfer
Timing*, section 4 "Real Hardware Perspective". A read returns the register on
``hrdata`` in the data phase. A write takes ``hwdata`` in the data phase and
updates the byte lanes that ``hsize`` and ``haddr[1:0]`` select (byte,
halfword or word). A read returns the whole word whatever its size.

Each transfer completes with OKAY in its first data-phase cycle. Reads of
unmapped addresses return 0. Writes to read-only or unmapped addresses, and to
bits that a register does not define, are ignored. Undefined bits read 0.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5343_4231
     - [31:0] constant
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0002
     - [0] ``SAMPLE_READY``, [1] ``CONFIG_BUSY``
   * - 0x008
     - ``WINDOW``
     - RW
     - 0x0000_0200
     - [15:0] match window in microseconds
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 0x0000_0800
     - [15:0] aging timeout in microseconds, no shorter than ``WINDOW``
   * - 0x010
     - ``PARAMS``
     - RO
     - ``FIFO_DEPTH``
     - [4:0] ``FIFO_DEPTH``
   * - 0x014
     - ``SLOTS``
     - RO
     - 0
     - [2s+1:2s] state of slot s, [3s+12:3s+10] copies of slot s
   * - 0x020, 0x024, 0x028, 0x02C
     - ``OVERFLOW0`` to ``OVERFLOW3``
     - RO
     - 0
     - [15:0] copies dropped on channel c's FIFO overflow
   * - 0x030
     - ``NOSLOT``
     - RO
     - 0
     - [15:0] copies passed uncombined on slot 7
   * - 0x034
     - ``FALSE_MATCH``
     - RO
     - 0
     - [15:0] slots freed by a differing hash
   * - 0x038
     - ``STALE``
     - RO
     - 0
     - [15:0] feedback ignored for slots 0 to 4
   * - 0x03C
     - ``TIMEOUTS``
     - RO
     - 0
     - [15:0] slots freed by aging
   * - 0x040
     - ``FIRST_COPIES``
     - RO
     - 0
     - [15:0] allocations
   * - 0x044
     - ``LATER_COPIES``
     - RO
     - 0
     - [15:0] matches
   * - 0x048
     - ``PASSES``
     - RO
     - 0
     - [15:0] decode passes acted on

``ID`` reads "SCB1" in ASCII. ``SAMPLE_READY`` is 1 while the sample domain is
out of reset, seen through a synchronizer. ``CONFIG_BUSY`` is 1 while a written
configuration value has not yet reached the sample domain, and while
``SAMPLE_READY`` is 0. Every write to ``WINDOW`` or ``TIMEOUT`` that selects
one of the register's defined bytes sets it, also one that leaves the value
unchanged. The first read after a reset therefore returns 0x2 until
the sample domain is seen ready and the configuration has been sent again.

The slot states in ``SLOTS`` are 0 free, 1 filling, 2 held and 3 retiring. The
copies field of a free slot is not defined and must not be checked.

The counters are 16 bits wide and wrap. They live in the sample domain, are
cleared by the sample reset, and add all events of a cycle (several channels
or slots can count at once). Their values and ``SLOTS`` reach the fabric side
through a snapshot into shadow registers. A read returns the latest snapshot,
in which all counters and ``SLOTS`` were copied in the same sample cycle. Two
reads can return different snapshots. The shadows keep their values through a
sample reset until the next snapshot, and are cleared by the fabric reset.
The first snapshot after a reset comes at most 20 ``clk_fabric`` cycles after
``ing_ready`` rises or ``rst_fabric_n`` is released. Until then a read can
return a snapshot taken before the reset ended, or 0 after a fabric reset, and
from then on the counter latency under "Latencies" applies.

Event timing
============

The slot records change at the end of a cycle. In the table, cycle n is the
cycle in which the event is sampled at the ports or shown on them, counted as
for the latency (a beat sampled in cycle n leaves egress in cycle n + 7).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event in cycle n
     - Seen by
   * - Descriptor sampled
     - Decided in cycle n + 1 on the records as they stand at the start of
       that cycle, after the descriptors of lower channels sampled in cycle n.
   * - Feedback sampled
     - Applied at the end of cycle n + 1, after the descriptors decided in
       that cycle. A descriptor sampled in cycle n or earlier does not see it,
       and one sampled in cycle n + 1 or later does.
   * - First beat of a copy on egress (its header)
     - Applied at the end of cycle n. Feedback sampled in cycle n or later
       sees the header, and feedback sampled earlier does not.
   * - Last or closing beat of a copy on egress (the writer ends)
     - Applied at the end of cycle n, after a header of the same cycle. A
       descriptor sampled in cycle n or later sees the writer ended, and one
       sampled earlier does not.

A copy dropped before any of its beats was queued ends at the drop, which
depends on arbitration. Aging depends on the phase of the free-running
microsecond prescaler, so a window or timeout decision within one
microsecond of its bound can go either way.

Latencies
=========

The block meets every bound in this table.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - From, to
     - Value
     - Source
   * - Ingress beat (the upper beat for DCM) to its egress beat, without bank
       contention
     - 7 ``clk_sample`` cycles
     - specification's limit
   * - Descriptor to the first beat of its packet
     - at least 1 ``clk_sample`` cycle
     - design
   * - Ingress beat that found its FIFO full (the upper beat for DCM) to
       the closing beat of its copy on egress. That beat reaches the FIFO
       two cycles after ingress.
     - at most 4 × ``FIFO_DEPTH`` + 7 ``clk_sample`` cycles
     - design
   * - Counter event or slot state change to a read that shows it
     - at most 16 ``clk_fabric`` cycles
     - design
   * - Configuration write (end of its data phase) to use in the sample
       domain, the last of back-to-back writes included
     - at most 10 ``clk_fabric`` cycles
     - design
   * - ``ing_ready`` rising after a sample reset, or ``rst_fabric_n``
       rising, to the fabric side's values in use in the sample domain
     - at most 16 ``clk_fabric`` cycles
     - design
   * - ``rst_sample_n`` rising to ``ing_ready`` rising, ``test_mode`` = 0
     - third ``clk_sample`` edge after it, or fourth when the synchronizer's
       setup is missed
     - design
   * - ``rst_sample_n`` rising to ``ing_ready`` rising, ``test_mode`` = 1
     - first ``clk_sample`` edge after it
     - design
   * - ``rst_fabric_n`` rising to the first transfer taken
     - the address phase in the first ``clk_fabric`` cycle after it
     - design

Resets
======

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset alone
     - Inside the block
     - At the ports
   * - ``rst_sample_n``
     - The sample domain resets at once. Each slot is free with tag 0, the
       FIFOs empty, the counters 0, and the held configuration takes the reset
       values (``WINDOW`` 0x0200, ``TIMEOUT`` 0x0800) until the fabric side has
       sent its values again. The fabric registers keep their values, and the
       shadows keep theirs until the first snapshot after the reset.
     - All ``egr{c}_*`` outputs go to 0 at once, cutting any copy without a
       closing beat. ``ing_ready`` goes low, ingress and feedback take nothing,
       and ``STATUS`` reads 0x2. After the release, ``ing_ready`` rises as
       given under "Latencies", and feedback is then ignored for each slot
       until it sends a header.
   * - ``rst_fabric_n``
     - The fabric registers take their reset values and the shadows are
       cleared. The sample domain keeps running on its held configuration
       until the fabric side sends its reset values again after the release.
       Counters keep counting and reappear at the next snapshot.
     - Traffic on the west and east edges goes on. No AHB transfer is taken
       while ``rst_fabric_n`` is low, and reads then return 0. The first
       transfer after the release is taken.

Software that has programmed ``WINDOW`` or ``TIMEOUT`` must write them again
after a fabric reset. After a sample reset nothing needs writing, because the
fabric side sends its values again without help.

Your demapper must send no descriptor and no beat while ``ing_ready`` is low.
A beat that arrives after ``ing_ready`` rises without an accepted descriptor is
discarded and writes nothing.

Your decoder must reset its feedback logic with ``rst_sample_n``, so that it
sends no feedback for a packet from before the reset, and must discard a copy
that the reset cut short.

Requests that meet
==================

Where two requests meet on one address, slot or register, the outcome is as
below, or the order is free and any outcome listed is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two later copies add at one slot address
     - The order is free, per address. Each add saturates, so the stored value
       and the egress lanes of each copy are those of one of the two orders.
       All eight lanes of one address see the same order.
   * - Two later copies on one bank pair outgrow their FIFOs
     - One copy is dropped and closed, and the other completes. Which one
       depends on arbitration timing, and either outcome is correct.
   * - Descriptors on several channels in one cycle
     - Decided in channel order, 0 to 3, each seeing the decisions before it.
       Two first copies of one packet take two different free slots, because a
       filling slot matches nothing. Two later copies of one packet both match
       the same held slot.
   * - Feedback, aging, a writer ending and a descriptor on one slot in one
       cycle
     - The descriptors are decided first, in channel order, on the slot
       records as they stand at the start of the cycle. Headers, writer ends,
       overflow drops, aging and feedback then act in that order on the
       updated records, and aging uses the age at the start of the cycle. For
       example, when a pass and a matching descriptor meet on a held slot
       without writers, the descriptor becomes a later copy and the slot
       becomes retiring. A slot freed in a cycle is never taken in that
       cycle.
   * - Feedback frees a slot while a copy still writes it
     - The slot becomes retiring. The copy completes, combined with the old
       contents, and leaves egress with the old tag. Feedback for it is then
       stale. The slot becomes free when its last writer ends.
   * - A slot is freed after a copy was matched to it but before the copy's
       first beat
     - The copy is a writer from the cycle it was assigned, so the slot becomes
       retiring and no other channel can take it until the copy's last or
       closing beat has left egress.
   * - A descriptor while the channel holds a pending descriptor
     - The new descriptor is ignored.
   * - A descriptor in the same cycle as the first beat of the channel's
       pending copy
     - Taken, because that copy stops being pending in that cycle.
   * - A descriptor in the same cycle as the previous packet's last beat
     - Both are taken. The last beat keeps the previous copy's scale and slot.
   * - AHB write then read of one register in the next transfer
     - The read returns the new value.
   * - Counter read while it counts
     - The read returns a snapshot, no older than the counter latency given
       under "Latencies".
   * - Back-to-back configuration writes
     - The last write wins. An earlier value may or may not be used in
       between.
   * - Configuration write while the sample domain is in reset
     - The register takes the value, and the sample domain receives it with
       the rest of the configuration after its reset ends.
