========================
Ruian-SCB specification
========================

Ruian-SCB combines blind repeats of 802.11bd packets for the roadside unit.
It listens on four 10 MHz NGV channels at once. For each copy of a packet it
folds every BPSK-DCM upper-half LLR onto its lower-half twin, scales the copy,
and adds it into a slot of SRAM, so that the LDPC decoder receives every copy
combined with all earlier copies of the same packet. The decoder returns the
header hash and the decode result, and the block frees a slot on a decode pass,
a false match or an aging timeout.

The block is one flat level, ``ruian_scb``, in sky130hd (sky130_fd_sc_hd) with
ten sky130_sram_2kbyte_1rw1r_32x512_8 macros. It runs on an 80 MHz sample clock
(``clk_sample``) and a 50 MHz fabric clock (``clk_fabric``) for the AHB-Lite
register port. The ports, registers and everything you can observe at them are
specified in the Ruian-SCB interface document. This document describes how the
block is built and the rules that decide its behaviour.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 56

   * - Module
     - Instances
     - Clock
     - Function and place
   * - ``scb_ingress``
     - ``u_ingress_0`` to ``u_ingress_3``
     - sample
     - Descriptor capture, beat counter, DCM fold, scale, conflict FIFO with
       bypass. West end of the spine.
   * - ``scb_slot_manager``
     - ``u_slot_manager``
     - sample
     - Slot records, matching, decoder feedback, aging. West third of the
       spine.
   * - ``scb_arbiter``
     - ``u_arbiter``
     - sample
     - One grant per bank pair per cycle, round robin among the requesting
       channels, and the forward crossbar. West, with its multiplexers at each
       column.
   * - ``scb_rmw``
     - ``u_column_0`` to ``u_column_4``
     - sample
     - Read, forwarding, saturating add and write-back for one slot. In the
       spine under its column.
   * - ``scb_egress``
     - ``u_egress_0`` to ``u_egress_3``
     - sample
     - Return crossbar, pass-through delay line and egress register. East end
       of the spine.
   * - ``scb_regs``
     - ``u_regs``
     - fabric
     - AHB-Lite slave, registers, counter shadows, clock domain crossings.
       Spine, below the north pins.
   * - ``scb_sram``, ``scb_clock_gate``, ``scb_sync``, ``scb_reset_sync``
     -
     -
     - Wrappers for the SRAM macro, the clock gate (sky130_fd_sc_hd__sdlclkp),
       the two-flop synchronizer and the sample reset synchronizer.

Each column ``u_column_{s}`` holds two ``scb_sram`` wrappers, ``u_bank_low``
(bank 2s) and ``u_bank_high`` (bank 2s+1). The macro inside a wrapper is
``u_macro``, so the flat macro names are ``u_column_{s}.u_bank_low.u_macro`` and
``u_column_{s}.u_bank_high.u_macro``.

Data format
===========

A beat carries up to eight 6-bit LLRs in coded-bit order, lane 0 in bits 5:0.
Beat b of a packet carries coded bits 8b to 8b+7, and only the last beat is
partial. A descriptor gives the length in coded bits after the fold (1 to
3,888, two 1,944-bit codewords), the MCS, the DCM flag and a 6-bit scale. It
comes at least one cycle before the first beat of its packet and may come in
the same cycle as the previous packet's last beat. Ingress holds one pending
descriptor per channel, and every beat carries its own context (scale, DCM
flag, slot, address, first-copy flag) from E1 onward.

With DCM, every group of eight coded bits comes twice, first from the lower
half of the band and then from the upper half, with no other beat of that
channel between them. 802.11bd reuses the DCM mapping of 802.11ax, in which
tone k + N_SD/2 carries the BPSK symbol of tone k times
e\ :sup:`jπ(k + N_SD/2)`. With N_SD = 52 and no LDPC tone mapping at 10 MHz,
coded bit j of a symbol sits on lower tone j and upper tone j + 26. Because 26
is even and beats are aligned to eight coded bits, the upper LLR is negated in
lanes 1, 3, 5 and 7 and kept in lanes 0, 2, 4 and 6.

Fixed-point rules
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Rule
   * - Input
     - 6-bit two's complement. Without DCM the LLR is sign-extended to 7 bits.
   * - Fold
     - Lane k gives lower\ :sub:`k` + upper\ :sub:`k` for even k and
       lower\ :sub:`k` − upper\ :sub:`k` for odd k, a 7-bit result
       (−64 to 63).
   * - Scale
     - Unsigned, four fraction bits (16 is 1.0, 63 is 3.9375).
       scaled = (folded × scale + 8) >>> 4, where >>> is an arithmetic shift
       (floor), so halves round toward plus infinity. The result is then
       saturated to −127 to 127.
   * - Store and sum
     - Stored LLRs are 8-bit two's complement. Every sum saturates to −127 to
       127, so −128 does not occur.

A first copy stores its scaled LLRs. A later copy stores
sat(stored + scaled), and egress sends the stored value of each lane.

Memory organisation
===================

Five slots each hold one packet of up to 3,888 LLRs. Slot s uses banks 2s and
2s+1, in column s. Beat b of a packet lives at address b of both banks, lanes
0 to 3 in bank 2s and lanes 4 to 7 in bank 2s+1, one LLR per byte (lane k in
byte k of bank 2s, lane k in byte k − 4 of bank 2s+1). A packet of 3,888 LLRs
takes 486 of the 512 addresses. The byte write masks leave out the lanes of the
partial last beat that lie beyond the length.

Port 1 of each macro (read only) reads and port 0 (read-write) writes, so each
bank reads one word and writes one word in each cycle, and a bank pair carries
one beat per cycle. The first copy of a packet writes without reading, so a
slot never needs clearing. Each later copy reads, adds and writes back.

Copies in different slots do not share a bank. Two later copies of one slot
compete for its bank pair, and the loser waits in its channel's conflict FIFO.

Pipeline
========

A beat at the ingress ports in cycle n leaves egress in cycle n + 7 when it
meets no bank conflict. For DCM, n is the cycle of the upper-half beat. Each
edge below is a register stage.

.. list-table::
   :header-rows: 1
   :widths: 10 65 25

   * - Edge
     - Stage
     - Where
   * - E1
     - Ingress register, after the DCM fold
     - west
   * - E2
     - Scale result, into the conflict FIFO or its bypass
     - west
   * - E3
     - Arbitration and launch register, one per column
     - west
   * - E4
     - SRAM port 1 captures the read address, and the column pipeline
       register
     - column
   * - E5
     - Read data register, after the macro's falling-edge output
     - column
   * - E6
     - Sum register, and SRAM port 0 captures the sum
     - column
   * - E7
     - Egress output register
     - east

The conflict FIFO sits between E2 and E3. A beat bypasses it when the FIFO is
empty and the beat is granted. A copy on slot 7 uses no bank and goes through
a per-channel delay line of the same latency. A closing beat writes nothing
and takes the same delay line.

Forwarding
----------

Port 0 captures a beat's sum at E6 and writes it during the following cycle.
A read of the same address captured at E4 at the same edge, or one edge
earlier, therefore returns the old word. The column compares the read address
at E4 with the addresses of the two beats ahead of it. When an earlier beat to
the same bank address is at E5 (its sum being formed) or at E6 (sum register,
write in progress), the later beat takes that sum instead of the macro's data,
byte by byte under the write mask. When both match, the sum of the beat at E5
is taken, because it already includes the one at E6. The design
does not rely on a read and a write of one address in the same cycle. This is
the read-during-write case of a pipelined SRAM with separate read and write
ports, resolved by reading from the write register, as in *Fonctionnement d'un
ordinateur: Les mémoires SRAM synchrones*, section "Les conflits d'accès liés
au pipeline".

Beats of one address meet only when two later copies of one slot are combined
at once. The order of their adds at one address is then free. Because a beat
is granted both banks of its slot in one cycle, all eight lanes of an address
see the same order.

Conflict FIFO and overflow
==========================

Each channel has a conflict FIFO of ``FIFO_DEPTH`` entries (4 to 16, planned
8). It sets how long a burst survives bank conflicts, not the rate. Two
later copies that send every cycle on one bank pair each get every other
grant, so each FIFO grows by half a beat per cycle and the first overflow comes
after about 2 × ``FIFO_DEPTH`` cycles (16 cycles at depth 8). Three such copies
overflow after about 1.5 × ``FIFO_DEPTH`` cycles. Two DCM copies on one slot
send one folded beat every other cycle each, so they fill the bank pair exactly
and do not overflow.

When a beat finds its FIFO full, the block drops that beat, the rest of the
copy and the copy's beats still queued, and increments the channel's overflow
counter once. A FIFO whose head is granted in that cycle has room for the
arriving beat. Dropping the queued beats gives the other copy on the bank pair
all the grants, so one copy completes. What a later copy has already combined
stays in the slot, because it is still valid soft information. A dropped first
copy retires its slot instead, because the rest of the slot still holds an
older packet.

The copy's oldest queued beat becomes its closing beat. A closing beat writes
nothing, so it never requests a column. When it reaches the head of the FIFO
it is granted at once, like a beat of slot 7, and goes through the channel's
pass-through line, whose latency equals that of a column. It therefore leaves
egress after the copy's earlier beats and takes no grant from the surviving
copy. Only beats of older copies can be ahead of it, at most
``FIFO_DEPTH`` − 1 of them, and the round robin grants each head within four
cycles, which gives the closing-beat latency in the interface document.

A copy with no beat queued has sent nothing either, because the full FIFO
holds only older copies. It ends at the drop and sends nothing on egress.

Slot rules
==========

A slot is free, filling, held or retiring. Its record holds the state, the
length, MCS and DCM flag, a 2-bit tag, the copy count (1 to 4), the stored
hash and a flag that says whether a hash is stored, a header-sent flag, a
writer count and an age. The age counts microseconds (one tick every 80
sample cycles from a free-running prescaler), saturates at 16 bits, and is
cleared when a copy is assigned to the slot. It advances only while the slot
is filling or held. After the sample reset each slot is free with tag 0, copy
count 0 and both flags clear.

Writers
-------

A channel is a writer of a slot from the cycle its descriptor is assigned to
the slot until the copy's last beat, or its closing beat, is on the egress
ports (E7). A copy dropped before any of its beats was queued ends at the
drop instead. Ending at E7 rather than at the write-back (E6) keeps a copy of
one beat from freeing its slot before its own header is seen, because that
header would otherwise mark the slot's next allocation as having sent one.

The writer count is the number of such copies. Each egress channel reports
its own writer ends, so several copies of one slot can end in one cycle (two
later copies, or a closing beat and another copy's last beat), and the count
drops by all of them at once. A filling slot becomes held, and a retiring slot
becomes free, only when the writer count reaches 0. A copy on slot 7 is not a
writer.

Freeing a slot makes it free when its writer count is 0, and retiring
otherwise. A retiring slot matches nothing, is not allocated, does not age,
and ignores feedback.

Decisions
---------

The slot manager decides each accepted descriptor in the cycle after ingress
captures it. Within one cycle the events act in this order:

#. Descriptors of channels 0, 1, 2 and 3, in that order. They are decided on
   the slot records as they stand at the start of the cycle, and each sees the
   decisions of the channels before it.
#. Headers seen on egress, then writers ending (a last or closing beat on
   egress, or a copy dropped before any of its beats was queued).
#. Overflow drops. A dropped first copy frees its slot.
#. Aging. A slot that was filling or held at the start of the cycle, and still
   is, is freed and counted in ``TIMEOUTS`` when its age at the start of the
   cycle is at least ``TIMEOUT``.
#. Decoder feedback, registered one cycle earlier at the east edge. It
   checks the header-sent flag as the descriptors left it, without the headers
   of step 2, so a header shown on egress in cycle n is seen by feedback
   sampled in cycle n or later.

Steps 2 to 5 act on the records as the descriptors left them. A slot that is
freed in a cycle can therefore be taken only from the next cycle on, and a
filling slot whose last writer ends can be matched from the next cycle on.

For example, a decode pass for held slot 2 acts in the cycle in which a
descriptor on channel 1 matches slot 2. The descriptor becomes a later copy of
slot 2 with one writer, and the pass then frees the slot, so it becomes
retiring. It becomes free when that copy's last beat has left egress, and
feedback for the copy is stale.

A descriptor matches a held slot with equal length, MCS and DCM flag, an age
below ``WINDOW`` and fewer than four copies. The lowest matching slot wins, and
its copy count increments, its age clears and its writer count increments
(``LATER_COPIES``). Otherwise the lowest free slot becomes filling as a first
copy, with its tag incremented (modulo 4), a copy count of 1, no hash, the
header-sent flag clear, its age cleared and one writer (``FIRST_COPIES``).
Otherwise the copy passes to egress uncombined on slot 7 (``NOSLOT``). The copy
count that egress sends is the slot's count after this copy, and 1 for a first
copy and for slot 7.

A filling slot matches nothing, so a copy never overlaps its slot's first copy.
Two or three later copies of one slot can be combined at once.

Because the age ticks once per microsecond from a free-running prescaler, a
copy that starts less than ``WINDOW`` − 1 microseconds after the slot's last
copy always matches, and one that starts more than ``WINDOW`` microseconds
after it does not. In between, the outcome depends on the prescaler phase.
The same resolution applies to ``TIMEOUT``. A ``WINDOW`` of 0 disables
matching, and ``TIMEOUT`` must be programmed no shorter than ``WINDOW``.

Decoder feedback
----------------

Feedback acts on a slot as given in the interface document, section "Decoder
feedback". The header-sent flag that it checks is set when the first beat of a
copy of the slot's current allocation leaves egress. A copy dropped on
overflow still counts in its slot's copy count. Feedback carries no copy
number, so a fail that arrives after the fourth copy was assigned frees the
slot even when it reports the decode of the third copy.

Registers and clock domain crossings
====================================

``scb_regs`` is an AHB-Lite slave with zero wait states on ``clk_fabric``. It
captures the address phase and decodes the data phase from the captured
address, as described in *AMBA AHB, Module 20: Case Study: CPU to SRAM*,
section 4 "Real Hardware Perspective". The register map, its fields and its
latencies are given in the interface document.

Configuration (``WINDOW`` and ``TIMEOUT``) crosses from fabric to sample
through a toggle handshake. The register that AHB writes is separate from the
held copy that crosses, the held copy is loaded only while the handshake is
idle, and a newer value starts another handshake, so the last write wins. Each
side sees the other side's reset through a synchronized ready flag, and the
fabric side sends the whole configuration again after either reset ends.

Counters and the slot status live in the sample domain. They cross to the
fabric side through a snapshot handshake into shadow registers, which the AHB
port reads with zero wait states. One snapshot copies all counters and the
slot status in the same sample cycle.

All crossings go through ``scb_sync``, and no other signal crosses. Each
crossing and asynchronous input has a set_max_delay of at most 12.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Crossing
     - Direction
     - Method
   * - ``WINDOW``, ``TIMEOUT`` (32 bits)
     - fabric to sample
     - Held copy stable during a toggle request and acknowledge handshake
   * - Counters and slot status (217 bits)
     - sample to fabric
     - Snapshot request and acknowledge handshake into shadow registers
   * - Ready flags
     - both ways
     - Two-flop synchronizer, one bit each way
   * - ``rst_sample_n``
     - into sample
     - ``scb_reset_sync``, asynchronous assertion and synchronous release

Resets
------

``rst_sample_n`` asserts asynchronously and is released through the two-flop
``scb_reset_sync``, whose output resets the whole sample domain. With
``test_mode`` = 1 the port drives the domain's reset directly. ``rst_fabric_n``
is released synchronously to ``clk_fabric`` by the system, as AHB-Lite
requires, so the slave uses it directly and its release is timed as recovery
and removal. What a reset of one domain alone does is stated in the interface
document.

Clocks
======

``clk_sample`` (12.5 ns) and ``clk_fabric`` (20 ns) are asynchronous. In scan
shift both run at 50 ns.

``clk_sample`` enters on the north edge over the channel between columns 1 and
2. The channels on either side of column 2 lie equally near the die centre, and
the western one is nearer the ingress, FIFOs, arbiter and slot manager, which
hold most of the sample flip-flops. The clock runs down that channel to the
centre line of the spine, along it to the die centre, and from there feeds a
trunk balanced about the centre with a tap at each column (0, 743 and 1,486 um
from the centre) and at the west and east ends (1,872 um). The SRAM clock pins
hang on this register tree, not on a separate macro tree. Each macro has its
read clock (``clk1``) on the spine side and its write clock (``clk0``) at the
outer west corner beside the write pins, so the write clock runs up the channel
with the write nets. Registers on port paths must lie within 300 ps of the mean
clock arrival, because the port budgets count minimum delays from that mean.

``clk_fabric`` feeds a small local tree for ``scb_regs`` below the north pins.

Clock gates are ``scb_clock_gate`` (sky130_fd_sc_hd__sdlclkp_1) with the test
enable on ``scan_en``, so that scan shift reaches every gated register. They
gate each conflict FIFO entry and the wide register banks that load rarely
(configuration, shadows, slot records). They also gate the data registers of
the beat pipeline, each with the valid of the beat that it takes in.

.. list-table::
   :header-rows: 1
   :widths: 16 40 30 14

   * - Unit
     - Registers
     - Enable
     - Gates
   * - ``scb_ingress``
     - ``lower_llr``
     - lower half of a DCM pair taken
     - 1 per channel
   * - ``scb_ingress``
     - E1: ``e1_llr`` and the beat's fields
     - folded beat taken
     - 1 per channel
   * - ``scb_ingress``
     - E2: ``e2_data``, ``e2_context``, ``e2_route``
     - ``e1_valid``
     - 1 per channel
   * - ``scb_arbiter``
     - launch registers of a column: channel, data, context
     - a grant for that column
     - 5
   * - ``scb_arbiter``
     - pass-through registers of a channel: data, context
     - ``head_pass`` of that channel
     - 4
   * - ``scb_rmw``
     - E4, E5 (with ``e5_read``) and the sum register E6
     - ``launch_valid``, ``e4_valid``, ``e5_valid``
     - 3 per column
   * - ``scb_egress``
     - pass-through line ``pass_e4``, ``pass_e5``, ``pass_e6``
     - ``pass_valid``, ``pass_e4_valid``, ``pass_e5_valid``
     - 3 per channel

A gated stage keeps its last beat while no beat passes. Every reader of these
registers checks the stage's valid, and a bank ignores its address and data
pins while its port is not selected. The egress port registers stay on the
free-running clock. They are cleared in every cycle without a beat, so a gate
for them would be open in about 80% of the cycles of the sustained workload.
The enables of the E1 and ``lower_llr`` gates come from the ingress ports, like
that of the pending descriptor gate.

Floorplan
=========

The core is twice as wide as tall at 45% starting utilization, counted as
synthesized cells plus macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Derivation
   * - Macro area
     - 10 × 683.1 × 416.54 um = 2.845 mm²
   * - Cell area
     - 0.407 mm² for the 58,332 synthesized standard cells (measured, run 11)
   * - Core area
     - (2.845 + 0.407) / 0.45 = 7.23 mm²
   * - Core outline, W = 2H
     - H = √(7.23 / 2) = 1,901 um, W = 3,802 um, or 3,802.36 × 1,901.28 um
       on the site grid (die 3,824.32 × 1,912.16 um)
   * - Rows
     - 2.72 um high, 699 over the core height, 364 in the spine
   * - Macro rows
     - Two rows of five, 5 × 683.1 = 3,415.5 um wide
   * - Bands to the die edge
     - At least 40 um. In run 11 they are 40.48 um west and east, 41.46 um
       north and 46.56 um south, because the macro rows are snapped to the
       grid.
   * - Channels between macros
     - Four, at least 60 um each. They share the rest of the die width,
       (3,824.32 − 2 × 40 − 3,415.5) / 4 = 82.2 um, or 81.88 um on the site
       grid.
   * - Spine height
     - 1,912.16 − 2 × 416.54 − 41.46 − 46.56 = 991.06 um

The widths of macros, channels and bands fix a minimum width of 3,415.5 + 4 ×
60 + 2 × 40 = 3,735.5 um, and so a minimum core area of 6.98 mm². The 45%
outline reaches it only with at least 0.294 mm² of cells. With fewer cells the
macro rows set the outline, and the starting utilization falls below 45%. The
exact outline follows from the trial synthesis and is snapped to the site grid
(0.46 × 2.72 um). A die margin twice as wide on the west and east as on the
north and south keeps the die at the same 2:1 ratio.

Column s holds slot s. Bank 2s is in the north row, mirrored (MX) so that its
read port faces down to the spine. Bank 2s+1 is in the south row (R0), read
port facing up. The read data, read address and read clock pins therefore face
the spine, and each macro's write pins (``din0``, ``addr0``, ``wmask0``,
``csb0``, ``web0``, ``clk0``) sit at its outer west corner. The channel west of
a column (the west band for column 0) carries the write nets of both its
macros, about 48 nets each, from the spine to the band along the die edge.
The channels also carry the nets of the north pins down to the spine.

The spine between the rows holds all logic. Data flows west to east: ingress,
FIFOs and arbiter at the west end, each ``scb_rmw`` under its column, and
egress at the east end.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Ports
     - Count
     - Placement
   * - west
     - ``ing{c}_*`` (74 per channel) and ``ing_ready``
     - 297
     - Over the spine's height on met3, about 3.2 um pitch
   * - east
     - ``egr{c}_*`` (93 per channel) and ``dec_*`` (24)
     - 396
     - Over the spine's height on met3, about 2.4 um pitch
   * - north
     - AHB-Lite (86), clocks and resets (4), ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 108
     - Over the four channels, clear of the macros, on met2, about 2.2 um
       pitch

Signal pins stay on met2 and met3, because met4 and met5 carry the power grid
and met5 carries the supply pins.

Power grid
==========

The grid uses met1 follow-pins along the cell rows and met4 vertical straps
over the logic. The macros block met1 to met4 over nearly all their area, so
the met4 straps stop at a halo around each macro. The planned halo is 10 um,
which leaves 40 um of each channel for cells and for at least one met4 strap
of each net. met5 horizontal straps run over the whole core, macros included.

Each macro has a ring whose west and east sides are on met4 (about 407 um
long) and whose north and south sides are on met3. A macro grid joins the met4
sides to the met5 straps. A met5 pitch of at most 100 um per net gives each
met4 ring side at least four connections per net.

The block's supply pins, VPWR and VGND, are the met5 strap ends on the west and
east edges, where the chip's grid meets the block. Static IR drop is computed
from those points only.

The specification's limit is a static drop of 3% per rail, 54 mV of the
1.80 V typical supply, with 6 mW per SRAM. The block draws about 115 mA,
that is 206.91 mW at tt measured by the sign-off power check in run 13, of
which 102.42 mW is in logic and 104.49 mW in the SRAMs. The power check adds
the specification's 6 mW to each SRAM's own Liberty power (44.49 mW for the
ten on the workload), so the SRAM share is an upper bound of about 10.4 mW
per macro, and the IR drop computed at that power is conservative by the
same amount. A met5 strap fed from both
edges and loaded evenly drops I × R / 8 at the die centre. With 3.2 um straps
at 60 um pitch per net (32 straps per net across the die, each about 34 Ω at
0.0285 Ω per square over 3,824 um), the met5 share is about 15 mV per rail.
This is an estimate that ignores met4, met1 and the uneven load of the
macros. The sign-off IR check gives the figure.

Scan
====

The block has full scan with mux-D flip-flops (sky130_fd_sc_hd__sdfxtp and
sdfrtp), swapped after the floorplan and stitched by placement after global
placement. There are eight chains. Chains 0 to 6 are on ``clk_sample`` and
chain 7 is on ``clk_fabric``. No chain crosses a clock domain, and no chain
ends on the first stage of a synchronizer. With about 8,000 flip-flops, of
which about 350 are in the fabric domain, each sample chain holds about 1,100
and loads in about 55 us at 20 MHz (estimates).

Timing budgets
==============

All budgets are at the slow corner (ss, 1.60 V, 100 C) with a 12.5 ns period,
0.35 ns setup uncertainty on ``clk_sample`` and 0.6 ns on ``clk_fabric``, and
5% OCV derate. The component figures (clock to Q 0.72 ns, setup 0.4 ns, fold
1.9 ns, Booth product 4.4 ns, 13-bit add 2.2 ns, saturation 1.4 ns) are
planning estimates for sky130_fd_sc_hd at that corner.

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Path
     - Available
     - Need (estimate)
     - Margin
   * - Input port to E1, with the fold
     - 12.5 − 5.0 − 0.35 = 7.15 ns
     - 2.6 × 1.05 + 0.4 = 3.1 ns
     - 4.0 ns
   * - E1 to E2, scale
     - 12.5 − 0.35 = 12.15 ns
     - (0.72 + 4.4 + 2.2 + 1.4 + 0.4) × 1.05 = 9.6 ns
     - 2.6 ns
   * - E2 to E3, FIFO, arbitration, launch
     - 12.15 ns
     - from the trial placement
     -
   * - E3 to E4, launch to a column up to 3.6 mm east
     - 12.15 ns
     - (0.72 + 2.5 + 0.11) × 1.05 = 3.5 ns
     - 8.6 ns
   * - E4 to E5, SRAM read
     - 12.5 − 6.25 − 0.35 = 5.9 ns after the falling edge
     - 0.58 ns access, then wire and 0.4 ns setup
     - about 4.9 ns, less the wire
   * - E5 to E6, forwarding, add, write-back up to 0.7 mm
     - 12.15 ns
     - from the trial placement
     -
   * - E6 to E7, return crossbar up to 3.6 mm
     - 12.15 ns
     - from the trial placement
     -
   * - E7 to output port
     - 12.5 − 5.6 − 0.35 = 6.55 ns
     - clock to Q and output buffer
     -
   * - Feedback port to its east-edge register
     - 6.55 ns
     - a short input path
     -
   * - East-edge feedback register to the slot records, 2.5 to 3.7 mm
     - 12.15 ns
     - 0.72 + 7.2 × 1.05 = 8.3 ns
     - 3.9 ns
   * - AHB input or output
     - 20 − 10 − 0.6 = 9.4 ns
     -
     -

The scale stage sets the period. With the fold in the same stage it would
need 0.72 + 1.9 + 4.4 + 2.2 + 1.4 + 0.4 = 11.0 ns, or 11.9 ns with derate and
uncertainty, which fails with any margin. The fold therefore sits in the input
stage, which has time to spare, and the Booth recoding of the scale is
precomputed from the descriptor.

Decoder feedback would cross most of the die in one cycle after its 5.6 ns
input delay. It is registered at the east edge and acted on one cycle later.

The SRAM figures (access 0.53 ns after the falling edge, setup 0.10 ns, both
raised by 10%) come from the typical-only Liberty view of the macro
(tt, 1.80 V, 25 C), so each figure that rests on them is an estimate. The read
stage fails only if the macro at the slow corner needs about 5 ns after the
falling edge.

Size and power
==============

Each measured figure below names its run. Run 13 is the signed-off base
revision; its synthesis is run 11's.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Item
     - Value
     - Run
   * - Synthesized cells
     - 58,342, of which 10 SRAM macros, 8,928 flip-flops and 44 clock gates
     - run 13
   * - Placed cells, taps aside
     - 63,478
     - run 13
   * - Cells in the final layout, fill and taps aside
     - 74,583, of which 8,625 antenna diodes
     - run 13
   * - Logic power at tt
     - 102.42 mW (``power_mw - macro_power_mw``), from the sign-off power
       check on the workload test, without glitch power
     - run 13
   * - SRAM power
     - 104.49 mW, the macros' own Liberty power on the workload (44.49 mW)
       with the specification's 6 mW added to each macro by the power check,
       an upper bound
     - run 13
   * - Total power at tt
     - 206.91 mW
     - run 13
   * - ``FIFO_DEPTH``
     - 4, the smallest accepted depth (4 to 16, planned 8), set after the
       trial synthesis
     -

``FIFO_DEPTH`` is set after the first synthesis to the value that brings the
placed cell count nearest the planned 35,000. At a depth of 8 the trial
synthesis gave about 66,000 cells, so the depth is 4, and the trial placement
holds 62,944 cells (run 6 of the run records). Each entry holds a scaled beat
and its context, 64 + 37 = 101 bits, so one step of depth moves about 400
flip-flops over the four channels.

The synthesized cells of run 11 fall into the units as follows. Each module is
counted once for every instance, the clock gates with the unit that holds
them, and the SRAM macros with the RMW columns. ``make cell-breakdown`` prints
this table from the synthesis report, followed by the cells that placement
and routing add (port, fanout and repair buffers, the clock tree and the
antenna diodes) on a placed or final database.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Instances
     - Cells
     - Share
     - Flip-flops
   * - Ingress and conflict FIFOs
     - 4
     - 28,356
     - 48.6%
     - 3,244
   * - Arbiter and forward crossbar
     - 1
     - 5,307
     - 9.1%
     - 947
   * - RMW columns, with the SRAM macros
     - 5
     - 11,010
     - 18.9%
     - 2,015
   * - Egress and return crossbar
     - 4
     - 4,575
     - 7.8%
     - 1,496
   * - Slot manager
     - 1
     - 6,802
     - 11.7%
     - 509
   * - Registers (``scb_regs`` and its submodules)
     - 1
     - 2,272
     - 3.9%
     - 714
   * - Top level and reset synchronizer
     -
     - 20
     - 0.0%
     - 3
   * - Total
     -
     - 58,342
     -
     - 8,928

Most of the difference from the planned 35,000 comes from the mapping.
Synthesis maps for delay and builds adders and multiplexers from small gates,
so that sky130_fd_sc_hd__nand2_1 alone makes up 21,450 cells. In the trial
synthesis this mapping gave 1.84 times the cells of the stock mapping for 12%
more cell area (runs 1 and 2 of the run records). Each ingress lane holds 811
flip-flops, 411 of them in the conflict FIFO (three ring entries and the head
register with its route), and most of its other 6,278 cells form the scale
stage, eight Booth products with rounding and saturation. Most of the arbiter
is the forward crossbar, a four-way multiplexer on the 102 bits of each
column's launch register.

A reading of this breakdown against the RTL found 69 flip-flops and about
40 multiplexer cells that served no function, and they were removed after
release 1.0. The arbiter's pass-through registers held context bits that
egress never reads (40 flip-flops), and each RMW unit kept the first-copy flag
in its sum register (5 flip-flops), although nothing reads it after E5. The
abort flag went down the column path (20 flip-flops with the launch
multiplexers), where it is always 0 because a closing beat never requests a
column, and it was stored in each FIFO head register (4 flip-flops), where it
is always 0 because the closing flag marks a closing beat. The abort flag is
now the top bit of the beat context and is set only where the FIFO head is
presented, so the column path and the FIFO entries carry 37 context bits.
With this change and the clock gates of the beat pipeline (see Clocks), the
synthesized netlist holds 57,508 cells (SRAMs aside), 8,859 flip-flops and 92
clock gates, against 58,332, 8,928 and 44 for release 1.0. The power figures
in the table above are still those of release 1.0.

ECO revision
============

The base revision is closed on the base limits and handed over as it is. The
ECO revision is a script on the routed base database that fixes hold with
60 ps of uncertainty on both clocks and every core-net transition to 0.8 ns,
with setup still met at the slow corner. It adds, resizes or moves at most 3%
of instances, keeps hold buffers under 8% of cell area, and leaves the netlist
function, macros, pins, clock tree and power grid as they are. The spine's
spare area is kept for these cells.

The revision's constraints are the base SDC files with one more file,
``eco/revision.sdc``, read last in both modes. It sets the hold uncertainty of
``clk_sample`` and ``clk_fabric`` to 0.06 ns and the transition limit to
0.8 ns. Everything else, setup uncertainty and port budgets included, is the
base revision's.

The budget is counted against the base revision's final database. Its
instances, fill, decap and tap cells aside, are the base count, and 3% of it
rounded down is the budget. An instance counts once if it is new in the
revision, has another master, or stands at another place or orientation.
Fill is taken out and put back, so it is left out of the count. No instance
of the base may be removed.

Hold buffers are the cells that hold repair inserted, in the base revision
and in the ECO revision alike:

* every instance named ``hold`` followed by a number, which is how
  ``repair_timing -hold`` names its buffers,
* every instance named ``eco_hold_`` followed by a number, which the ECO
  script puts ahead of a hold endpoint that repair left,
* every delay cell (``sky130_fd_sc_hd__dlygate*`` and ``dlymetal*``) under
  any name, since the design uses delay cells for nothing else.

Their share is their cell area over the cell area of all standard cells of
the revision, fill, decap and taps aside, without the SRAMs. It must stay
under 8%. ``scripts/eco_compare.tcl`` measures the budget, the hold-buffer
share, the macros' places and the power grid's special wires on the two
databases. The sign-off command's ``[frozen]`` check covers the ports, the
logic, the clock tree, the pins and the outline.

The clock tree may not change in the revision, so the base tree must already
meet the revision's 0.8 ns on every clock net at every corner. The ECO report
checks this on the base database and fails on any clock net over the limit.
