=============================
Ruian-SCB integration notes
=============================

Ruian-SCB is a hard block of the roadside unit's chip, placed between the four
NGV demappers and the LDPC decoder, with an AHB-Lite register port on the
fabric. You receive it as a GDS with its abstract and timing views. These
notes give what the chip level must provide around it. The ports and their
behaviour are specified in the Ruian-SCB interface document.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Frequency
     - Source
   * - ``clk_sample``
     - 80 MHz
     - The sample clock of the demappers and the decoder, eight times the
       10 MS/s channel rate. The demapper and decoder interfaces are
       synchronous to it.
   * - ``clk_fabric``
     - 50 MHz
     - The AHB-Lite system clock, asynchronous to ``clk_sample``.
   * - both, scan shift
     - 20 MHz
     - The tester.

The port budgets below count minimum delays (0 ns) from the mean clock
arrival at the block's registers, and the block keeps its port registers
within 300 ps of that mean. You balance the chip's tree so that the block's
``clk_sample`` arrives with the demappers' and decoder's, using the insertion
delay in the block's timing model.

Interface timing
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Budget at the port
     - What you must meet outside the block
   * - ``ing*`` inputs
     - input 5.0 ns
     - Demapper launch and wire within 5.0 ns of the clock
   * - ``ing_ready``
     - output 5.0 ns
     - Demapper capture within the rest of the period
   * - ``egr*`` outputs
     - output 5.6 ns
     - Decoder capture within the rest of the period
   * - ``dec_*`` inputs
     - input 5.6 ns
     - Decoder launch and wire within 5.6 ns of the clock
   * - ``h*`` and ``rst_fabric_n``
     - 10 ns each way
     - AHB-Lite interconnect within 10 ns each way
   * - ``scan_*``
     - 20% of the period
     - Tester timing

Every input is driven as by sky130_fd_sc_hd__buf_4, and every output is
loaded with 30 fF.

Resets
======

``rst_fabric_n`` is the AHB-Lite system reset. It must be asserted for the
master and the interconnect as well, so that no transfer is issued while it is
low, and released synchronously to ``clk_fabric``, because the block uses it
without a synchronizer and times its release as recovery and removal within
the 10 ns budget.

``rst_sample_n`` can be asserted at any time, asynchronously, and should be
held low for at least two cycles of ``clk_sample``. The block releases it
internally through a two-flop synchronizer and raises ``ing_ready`` when
ingress can take input.

Connect the same ``rst_sample_n`` to the decoder's feedback logic, so that
the decoder drops every pending feedback when the block's slots are reset.
The decoder must also discard a copy that the reset cut short, because the
block sends no closing beat for it. The demappers must hold off every
descriptor and beat until ``ing_ready`` is high.

The decoder must return or discard the feedback for a copy before the copy's
slot has been allocated four more times. The tag has two bits, so a later
allocation would then carry the same tag, and the block cannot tell the stale
feedback from a current one.

Either reset can be applied alone. The interface document states what each
does to the other domain and to the configuration.

Pins and outline
================

The outline is a rectangle twice as wide as tall. Its size is derived in the
Ruian-SCB specification, section "Floorplan", and the LEF abstract gives the
final figure. The pins sit on three edges:

* west: demapper ingress, descriptors and ``ing_ready``, over the span of the
  logic spine between the two macro rows
* east: decoder egress and feedback, over the same span
* north: AHB-Lite, clocks, resets and scan

The south edge has no pins. Signal pins are on met2 (north) and met3 (west and
east). The block routes signals on met1 to met5.

Power
=====

The supply pins, VDD and VSS, are the ends of the block's met5 straps on the
west and east edges. Connect your grid to every strap end on both edges. The
block draws about 50 mA at the typical corner (60 mW in its ten SRAMs, at 6 mW
each, and an estimated 30 mW in logic).

The specification's limit is a static IR drop of 3% per rail, and the block
is signed off against it from its own supply pins. The chip's drop up to those
pins adds to the block's own, so the 3% is shared between the two levels. The
block's measured drop is recorded with its runs, and the share left for the
chip's grid is yours to set.

Scan
====

The block has full scan with eight chains: ``scan_in[k]`` to ``scan_out[k]``
for k = 0 to 7. Chains 0 to 6 are on ``clk_sample`` and chain 7 is on
``clk_fabric``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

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
     - Both clocks at 50 ns. Clock gates are forced open.
   * - scan capture
     - 1
     - 0
     - ``rst_sample_n`` drives the sample domain's reset directly, bypassing
       its synchronizer, so hold both resets high unless you test them.

Hand-off views
==============

``make handoff`` builds every hand-off view in build/flow/handoff:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``ruian_scb.gds``
     - layout, with the cells and SRAMs streamed in
   * - ``ruian_scb.lef``
     - abstract
   * - ``ruian_scb__ss_100C_1v60.lib``, ``ruian_scb__tt_025C_1v80.lib``,
       ``ruian_scb__ff_n40C_1v95.lib``
     - timing models, each written in a session with only its corner loaded
   * - ``ruian_scb.v``
     - gate-level netlist
   * - ``ruian_scb.spef``
     - parasitics of the routed design
   * - ``ruian_scb.sdc``
     - the functional constraints without the port drivers

The timing models and the constraints in the hand-off are written without
the block's own port drivers (``set_driving_cell``), so the input arcs start at
the port and your top-level drivers are timed once.
Timing in the models that passes through the SRAM macros rests on the macro's
typical-only Liberty view, so treat it as an estimate. The constraints of the
shift mode are ``constraints/mode_shift.sdc`` with the common clock and port
files.

Two revisions are delivered: the base revision, signed off on the base limits,
and its ECO revision, which fixes hold with 60 ps of uncertainty and every
core-net transition to 0.8 ns without changing the netlist function, macros,
pins, clock tree or power grid.

Every figure in the hand-off (timing, area, IR drop, cell counts) comes from
the runs recorded in runs/, where each run lists the stage it reached and what
it did not check.
