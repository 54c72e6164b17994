=============================
Ruian-SCB integration notes
=============================

Ruian-SCB is a hard block of the roadside unit's chip. It sits between the
four NGV demappers on its west edge and the LDPC decoder on its east edge, and
has an AHB-Lite register port on the fabric. You receive it as a GDS with its
abstract, netlist, parasitics, constraints and timing models. These notes give
what the chip level must provide around it. The ports and their behaviour are
specified in the Ruian-SCB interface document.

Revisions
=========

The block comes in two revisions. Both have the same ports, pins, outline,
macros, clock tree and power grid, and the same function. They differ in the
limits that they are signed off on.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Revision
     - Hold uncertainty
     - Core-net transition
     - When to use it
   * - base
     - 40 ps
     - 1.2 ns
     - Now. This is the revision that goes to the top level.
   * - ECO
     - 60 ps
     - 0.8 ns
     - In place of the base, once the customer has approved the reliability
       review of the outdoor-grade part, from which these limits come.

The ECO revision is a script on the routed base database. It adds, resizes or
moves cells to fix hold and transitions, at most 3% of the base's instances,
and removes none. Setup stays met at the slow corner. When you change over,
your floorplan and your routing to the block stay as they are. You replace the
GDS, netlist, SPEF, timing models and SDC, and repeat the chip's timing, DRC,
LVS and IR-drop runs with them.

The base revision passed sign-off on its limits in run 13, and the ECO
revision on its own limits in run 17. Run 17 added, resized or moved 571
instances. Release 1.0 (commit 08127f8) rebuilt both revisions to the same
databases, so take its views, built with ``make handoff`` from that commit.

Hand-off views
==============

``make handoff`` writes the views of one revision from its final database, and
``make check-views`` reads them back as you would.

.. list-table::
   :header-rows: 1
   :widths: 12 36 28 24

   * - Revision
     - Commands
     - Reads
     - Writes
   * - base
     - ``make handoff``, ``make check-views``
     - build/flow/final
     - build/flow/handoff/
   * - ECO
     - ``make handoff REVISION=eco``, ``make check-views REVISION=eco``
     - build/revision_eco/final, built by ``make eco-revision-gds``
     - build/revision_eco/handoff/

Each folder holds the same files:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - View
   * - ``ruian_scb.gds``
     - layout, with the cells and SRAMs streamed in
   * - ``ruian_scb.lef``
     - abstract, with the outline, the pins, and every routing layer that the
       block uses as an obstruction
   * - ``ruian_scb__ss_100C_1v60.lib``, ``ruian_scb__tt_025C_1v80.lib``,
       ``ruian_scb__ff_n40C_1v95.lib``
     - timing model of each corner, library ``ruian_scb_<corner>``, cell
       ``ruian_scb``
   * - ``ruian_scb.v``
     - gate-level netlist
   * - ``ruian_scb__ss_100C_1v60.spef``, ``ruian_scb__tt_025C_1v80.spef``,
       ``ruian_scb__ff_n40C_1v95.spef``
     - parasitics of each corner, extracted with that corner's rules
   * - ``ruian_scb__func.sdc``, ``ruian_scb__shift.sdc``
     - constraints of the functional and scan shift modes

Each SDC stands alone. It sources no file and names no path. The ECO
revision's SDC files are the base ones with ``eco/revision.sdc`` read last,
which sets the hold uncertainty of both clocks to 0.06 ns and the transition
limit to 0.8 ns in both modes.

``make check-views`` compares the pins of the LEF and the GDS, times the
netlist with each mode's SDC and each corner's SPEF, and compares ten ports of
each timing model with the block. The base revision's views passed every
check in run 13, and the ECO revision's views in runs 15 and 17.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 18 32

   * - Clock
     - Functional period
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_sample``
     - 12.5 ns (80 MHz)
     - 50 ns
     - 0.35 ns
     - 0.04 ns base, 0.06 ns ECO
   * - ``clk_fabric``
     - 20 ns (50 MHz)
     - 50 ns
     - 0.6 ns
     - 0.04 ns base, 0.06 ns ECO

``clk_sample`` is the clock of the demappers and the decoder, eight times the
10 MS/s channel rate, and every port on the west and east edges is synchronous
to it. ``clk_fabric`` is the AHB-Lite clock and is asynchronous to
``clk_sample``. In scan shift the tester drives both at 20 MHz. The hand-off
SDC carries these periods and uncertainties. Balance your ``clk_sample`` tree
so that the block's registers are clocked together with those of the
demappers and the decoder, using the insertion delay in the block's timing
model.

Every path between the two clocks lies inside the block. The configuration and
the counter snapshot cross through handshakes with two-flop synchronizers. The
hand-off SDC bounds each crossing, and the raw ``rst_sample_n``, to 12.5 ns
with ``set_max_delay`` and removes their hold checks. Keep these bounds when
you merge the SDC into yours. A ``set_clock_groups -asynchronous`` between the
two clocks would stop the timer from checking them.

Resets
======

``rst_sample_n`` resets the sample domain. You can assert it at any time,
asynchronously. The block releases it through a two-flop synchronizer on
``clk_sample`` and raises ``ing_ready`` at the third ``clk_sample`` edge after
the release, or the fourth when the synchronizer misses its setup. The
demappers must send no descriptor and no beat while ``ing_ready`` is low. The
same reset must also reach the decoder's feedback logic (see "Decoder
feedback").

``rst_fabric_n`` is the AHB-Lite reset. The system must release it
synchronously to ``clk_fabric``, because the block uses it without a
synchronizer and times its release as recovery and removal within the 10 ns
bus budget. No transfer is taken while it is low, and the first transfer after
the release is taken.

Either reset can be applied alone. The interface document, section "Resets",
states what each does to the other domain and to the configuration. After a
fabric reset, software must write ``WINDOW`` and ``TIMEOUT`` again.

Port budgets
============

Every budget counts from the mean clock arrival at the block's registers, not
from its clock port, and every minimum delay is 0 ns. An input delay is the
time that your launch and wiring may take after that clock. An output delay is
the time that your side needs from the port up to its capturing register. In
the hand-off SDC, each delay names as its reference the clock pin of the
register nearest the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 38 16 23 23

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``ing{c}_*`` (demapper beats and descriptors)
     - ``clk_sample``
     - 5.0 ns
     -
   * - ``ing_ready``
     - ``clk_sample``
     -
     - 5.0 ns
   * - ``egr{c}_*`` (decoder egress)
     - ``clk_sample``
     -
     - 5.6 ns
   * - ``dec_*`` (decoder feedback)
     - ``clk_sample``
     - 5.6 ns
     -
   * - ``h*`` inputs and ``rst_fabric_n``
     - ``clk_fabric``
     - 10 ns
     -
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``clk_fabric``
     -
     - 10 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_sample``
     - 2.5 ns
     - 2.5 ns
   * - ``scan_en``, ``test_mode``
     - none
     - constant in both timed modes, changes not timed
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_fabric``
     - 4.0 ns
     - 4.0 ns
   * - ``rst_sample_n``
     - none
     - at most 12.5 ns to the block's registers, no hold check
     -

The scan data ports have a fifth of their clock's period. In scan shift every
timed port has 10 ns, a fifth of 50 ns. Sign-off drove each input from
sky130_fd_sc_hd__buf_4 and loaded each output with 30 fF. The hand-off SDC
and timing models leave the drivers out, and your drivers take their place.

Timing models
-------------

Each model was written by OpenSTA's ``write_timing_model`` in a session with
only its corner loaded, from the functional SDC and that corner's SPEF,
because a session with several corners gives the fast model the slow
clock-to-output. Note the following when you use them:

* They describe the functional mode. ``scan_en`` and ``test_mode`` are held at
  0 and have no arcs. Time the shift mode on the netlist with
  ``ruian_scb__shift.sdc`` and the SPEF.
* They carry no port drivers and no OCV derate. Your cell-delay derate scales
  their clock-to-output arcs as the block's derate does, but it leaves the
  setup and hold arcs alone. Keep a margin at the inputs for the block's
  OCV. In runs 13, 15 and 17 alike it reached 0.47 ns at ss_100C_1v60
  (``ing0_valid`` setup), 0.26 ns at tt_025C_1v80 and 0.16 ns at
  ff_n40C_1v95.
* Only the late clock-to-output is kept, and a hold check on an output at the
  top level therefore sees the late arrival. Check hold at the outputs on the
  netlist with the SPEF.
* The clock pins carry the insertion delay as ``min_clock_tree_path`` and
  ``max_clock_tree_path``. In run 13, for the rising edge, these are 3.94 to
  4.66 ns at ss_100C_1v60 and 1.46 to 1.73 ns at ff_n40C_1v95 on
  ``clk_sample``, and 2.56 to 2.86 ns at ss_100C_1v60 on ``clk_fabric``.
  Propagate your clocks. With ideal clocks OpenSTA takes the ideal arrival as
  the arrival at the block's registers and subtracts ``min_clock_tree_path``
  at the clock pin.
* ``VPWR`` and ``VGND`` appear as input pins without arcs. Recovery and
  removal at ``rst_fabric_n`` appear as setup and hold.

The views have not been read by any timer other than OpenROAD's OpenSTA.

Decoder feedback
================

The decoder returns the header hash and the decode result of each copy on
``dec_*``. Feedback is sampled at a ``clk_sample`` edge at which ``dec_valid``
and ``ing_ready`` are high, registered at the east edge, and acted on one
cycle later, because the slot records lie up to 3.7 mm further west. Your
decoder must keep these rules:

* Reset its feedback logic with ``rst_sample_n``, so that it sends no feedback
  for a packet from before the reset, and discard a copy that the reset cut
  short. The block sends no closing beat for such a copy, and a slot that has
  sent no header (a first beat) since the reset ignores feedback.
* Return the transmitter-address hash of a copy's header as kind 0. The
  block keeps the first hash of an allocation. A later hash that differs frees
  the slot and counts as a false match, so that copies of another packet are
  not combined into it.
* Discard a copy that ends with a closing beat (``egr{c}_last`` and
  ``egr{c}_abort`` set), and send no feedback for it.
* Send the feedback for a copy before its slot has been allocated four more
  times. The tag has two bits, so a later allocation carries the same tag and
  the block cannot tell the stale feedback from a current one.

Feedback that finds no filling or held slot with its tag is ignored and
counted in ``STALE``, and feedback for slot 7 (a copy passed uncombined) is
ignored. The interface document, section "Decoder feedback", gives the effect
of each kind.

Pins and power
==============

The die is 3,824.32 × 1,912.16 um (run 13). The south edge has no pins.

.. list-table:: Pins in the views of run 13
   :header-rows: 1
   :widths: 18 12 55 15

   * - Edge
     - Layer
     - Ports
     - Count
   * - west
     - met3
     - ``ing{c}_*`` and ``ing_ready``
     - 297
   * - east
     - met3
     - ``egr{c}_*`` and ``dec_*``
     - 396
   * - north
     - met2
     - AHB-Lite, clocks, resets, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 108
   * - west and east
     - met5
     - ``VPWR`` and ``VGND``
     - 126 strap ends

The supply pins ``VPWR`` and ``VGND`` are the ends of the block's met5 straps
on the west and east edges, as the LEF and GDS name them. Connect your grid
to each strap end on both edges, because the block's IR drop is computed with
the supply fed at those points only.

The base revision draws about 115 mA at tt, that is 206.91 mW at 1.80 V
(run 13). The 102.42 mW in logic was measured by the sign-off power check on
the workload test, without glitch power. The 104.49 mW of the ten SRAMs is
their typical view's power on the workload (44.49 mW) plus the
specification's 6 mW per macro, which the power check adds to each, so it is
an upper bound of about 10.4 mW per macro. The ECO revision's power at tt is
207.21 mW (run 17).

The specification limits static IR drop to 3% per rail, and the drop of the
chip's grid up to the block's pins adds to the block's own. Sign-off measured
the block's own static drop from its pins at 0.74% on ``VPWR`` and ``VGND``
(run 13). That leaves at most 2.26%, about 41 mV of the 1.80 V supply, for
the chip's grid up to the block's pins. The ECO revision's static drop is
0.74% (run 17).

Scan
====

The block has full scan with mux-D flip-flops in eight chains, each from
``scan_in[k]`` to ``scan_out[k]``. Every clock gate is open while ``scan_en``
is high.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Clock
     - Flip-flops (run 13)
   * - 0 to 2
     - ``clk_sample``
     - 1,234 each
   * - 3 to 6
     - ``clk_sample``
     - 1,233 each
   * - 7
     - ``clk_fabric``
     - 294

Each build writes this listing to build/flow/stages/6_stitch.chains. At the
50 ns shift period the longest chain loads in 1,234 cycles, about 62 us. No
lockup latch is needed, because each chain stays within one clock domain.
Hold along the chains is timed in the shift mode and was met in run 13
(+0.060 ns at ff_n40C_1v95, the same as in the functional mode). The scan
shift simulation loaded and unloaded all eight chains of the final netlists
of runs 13, 15 and 17.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - functional
     - 0
     - 0
     - Tie both low in the mission configuration.
   * - scan shift
     - 1
     - 1
     - Both clocks at 50 ns from the tester.
   * - scan capture
     - 1
     - 0
     - ``rst_sample_n`` drives the sample domain's reset directly, past its
       synchronizer, so hold both resets high unless you test them.

The constraints time the functional and shift modes. Capture with
``test_mode`` at 1 is not timed as a mode of its own.

Estimates
=========

The SRAM macro has a typical-only Liberty view (tt, 1.80 V, 25 C). The flow
uses it at every corner and derates the macro's timing by 10%, twice the
derate of the other cells. These figures rest on that view, or on the
specification's 6 mW per SRAM, and are estimates:

* the block's setup and hold slack on the paths into and out of the SRAMs, at
  every corner
* the 104.49 mW of the SRAMs, and with it the 206.91 mW and 115 mA totals,
  an upper bound because the 6 mW per macro is added to the view's own power
* the static IR drop, since its current includes the SRAMs' share, which
  makes it conservative by the same amount
