Own checks
==========

Two of the project's own checks were run at commit 44f3f64 (``FIFO_DEPTH``
4). The scan shift simulation loads and unloads every scan chain of a stitched
netlist. The reset X check simulates the RTL in four states and looks for an
unknown value on the control outputs after each reset. Both are make targets
in ``scripts/checks.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it runs
   * - ``make scan-shift``
     - Writes the netlist of ``SCAN_DB`` (default
       ``build/flow/stages/6_stitch.odb``) and runs ``scripts/scan_shift.sh``
       on it with the chain listing beside the database. ``SCAN_NETLIST`` gives
       a netlist instead, and ``SCAN_CHAINS`` another listing.
   * - ``make x-check``
     - Runs ``scripts/x_check.sh`` on the RTL of ``design.json``, or on the
       files in ``X_CHECK_RTL``.

Both use Icarus Verilog 13 with the PDK's sky130_fd_sc_hd models
(``-DFUNCTIONAL``, ``primitives.v``), which include the sdlclkp clock gate,
and a run-time copy of the PDK's SRAM model under ``build/checks``. Icarus
rejects the SRAM model as shipped because it reads the memory array above
its declaration, so the copy moves the declaration up and sets ``VERBOSE`` to
0. Either script fails on a missing tool, file or model, a listing line that it
cannot read, a compile error, a simulation that stops or runs past its
time-out (900 s and 300 s), or a log line that it does not know.

Scan shift
----------

The testbench holds ``test_mode`` and ``scan_en`` at 1, both resets inactive
and every functional input idle. It shifts the seven ``clk_sample`` chains
together, then the ``clk_fabric`` chain, with only that clock running at
50 ns, so that a chain that strays into the other domain fails. Each chain gets
its own 32-bit LFSR pattern for its listed length plus 256 cycles. From shift
*L* onward (*L* the listed length), ``scan_out[k]`` must equal the bit that
entered *L* shifts earlier, and it must never be X or Z. On a failure the
testbench searches for the shift count at which the output does follow the
input, and reports it. The flops get a 1 ns clock-to-Q (``UNIT_DELAY=#1``)
to avoid a race between a flop behind a clock gate and its neighbour on the
ungated clock. A zero-delay run of the same database also passed on all eight
chains.

The database was the stitched stage (``6_stitch.odb``) of a separate
checkout at commit 44f3f64, read only, with its listing ``6_stitch.chains``::

  make scan-shift SCAN_DB=<checkout>/build/flow/stages/6_stitch.odb

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 16 14 30

   * - Chain
     - Clock
     - Flops
     - Shifts
     - Bits compared
     - Result
   * - 0 to 6
     - ``clk_sample``
     - 1,206 each
     - 1,462
     - 256 each
     - pass, all bits match, none unknown
   * - 7
     - ``clk_fabric``
     - 294
     - 550
     - 256
     - pass, all bits match, none unknown

The run took 67 s through make (netlist written in 2 s, compiled in 4 s,
simulated in 61 s)::

  scan: chain 6 on clk_sample, 1206 flops: 256 bits out after 1206 shifts, all match, PASS
  scan: chain 7 on clk_fabric, 294 flops: 256 bits out after 294 shifts, all match, PASS
  scan: 0 of 8 chains failed
  SCAN SHIFT PASS

Reset X check
-------------

The testbench runs both clocks at their functional periods (12.5 ns and 20 ns)
with ``test_mode`` and ``scan_en`` at 0, no beat, descriptor or feedback, and
an idle AHB bus (``hready`` 1, ``htrans`` 0). It asserts both resets, releases
them, then asserts and releases each reset alone. ``rst_fabric_n`` is
released 1 ns after a ``clk_fabric`` edge and ``rst_sample_n`` between edges.
At each falling edge of either clock it checks ``ing_ready``, ``hreadyout``,
``hresp``, ``hrdata`` and ``egr{c}_valid``, ``_first``, ``_last`` and
``_abort``, and, while ``egr{c}_valid`` is 0, the other ``egr{c}`` outputs.
Each reset is held for 10 sample cycles and followed by 200 idle sample
cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - Samples
     - Unknown
     - ``ing_ready``
   * - both resets asserted
     - 672
     - 0
     - 0
   * - after both resets release
     - 15,696
     - 0
     - 1
   * - sample reset asserted alone
     - 768
     - 0
     - 0
   * - after the sample reset releases
     - 15,600
     - 0
     - 1
   * - fabric reset asserted alone
     - 720
     - 0
     - 1
   * - after the fabric reset releases
     - 15,600
     - 0
     - 1

The run took under 1 s (``X CHECK PASS``).

Runs on bad inputs
------------------

Each check was run once on an input with a known fault, and failed with exit
status 2 from make.

``tests/faults/swap_scan.tcl`` reads the stitched database and writes a
netlist in which the scan inputs of flops 400 and 800 of chain 3 are swapped
(``u_ingress_2/e2_context[18]`` and ``u_arbiter/pass_context[89]``). Chain 3
then reaches ``scan_out[3]`` through 806 flops and leaves a loop of 400::

  scan: chain 3 on clk_sample, 1206 flops: 139 of 256 bits wrong and 0 unknown, first at shift 1207, FAIL
  scan: chain 3 follows scan_in after 806 shifts, the listing gives 1206
  SCAN SHIFT FAIL: 7 of 8 chains shifted correctly, see build/checks/scan_shift/scan_shift.log

A listing with chain 5 given as 1,205 flops, run on the good netlist, failed
in the same way (``chain 5 follows scan_in after 1206 shifts, the listing
gives 1205``).

``tests/faults/drop_reset.sh`` copies the RTL into ``build/checks/faults/rtl``
and removes the reset of ``head_entry_valid`` in ``scb_ingress``. The flag
holds its own value, so it stays unknown, and through the arbiter it makes
every egress control output unknown once the sample reset has released::

  xcheck: egr0_valid unknown at 220.0 ns, after both resets release
  xcheck: after both resets release: 6904 output samples, 5024 unknown, ing_ready 1
  xcheck: fabric reset asserted alone: 300 output samples, 240 unknown, ing_ready 1
  X CHECK FAIL: 15504 unknown output samples, 2 of 6 phases clean, see build/checks/x_check/x_check.log

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Input
     - Good
     - Bad
   * - Scan shift, chain 3
     - follows after 1,206 shifts, pass
     - follows after 806 shifts, fail
   * - Scan shift, chain 5 listing
     - 1,206 flops, pass
     - 1,205 flops, fail
   * - Reset X check
     - 0 of 49,152 samples unknown, pass
     - 15,504 of 22,020 samples unknown, fail

To repeat the bad-input runs::

  FAULT_DB=<checkout>/build/flow/stages/6_stitch.odb openroad -exit -no_init tests/faults/swap_scan.tcl
  make scan-shift SCAN_DB=<checkout>/build/flow/stages/6_stitch.odb SCAN_NETLIST=build/checks/faults/scan_swapped.v
  tests/faults/drop_reset.sh
  make x-check X_CHECK_RTL="$(ls build/checks/faults/rtl/*.v)"

Flops outside the chains
------------------------

The stitched netlist holds 8,928 flip-flops, of which 8,736 are scan flops and
all of them are on the eight chains. The other 192 are
``sky130_fd_sc_hd__edfxtp_1``, the 48 bits of ``lower_llr`` in each
``scb_ingress``, which synthesis mapped to the flop with a load enable. The
scan swap replaces only ``dfxtp`` and ``dfrtp``, and both it and the floorplan
and scan check look for plain flops by the name prefix ``__df``, so these
flops are neither scanned nor reported. The scan shift check lists them in a
note and does not fail on them. The block is therefore not yet full scan. Either
``edfxtp`` must be kept out of synthesis, so that the enable becomes a mux in
front of a plain flop, or the swap must map it to a scan flop with a mux.

Not checked
-----------

* The scan check shifts only. Capture, the reset bypass in test mode and the
  clock gates' enables in capture are not simulated.
* The netlist is the stitched stage before placement repair and the clock
  tree. Buffers that later stages insert on the chains were not simulated.
* No timing is simulated. Shift timing is left to the static timing of the
  ``shift`` mode.
* The reset X check runs the RTL only, with idle inputs, and judges outputs
  only. An unknown inside the block that no output shows is not reported. In
  the RTL, Icarus takes the ``else`` branch of an ``if`` on an unknown
  condition, which can hide an unknown that a netlist would show.

Clock and ECO reports
---------------------

The clock report (``scripts/clock_report.tcl``, ``make clock-report``) gives
the rising-edge insertion delay of every register and SRAM clock pin, by clock,
corner and branch. The ECO report (``scripts/eco_report.tcl``,
``make eco-report``) applies the ECO revision's limits, 60 ps of hold
uncertainty at ff_n40C_1v95 and a 0.8 ns transition, and sets what they flag
against a budget of 3% of the instances, fill and taps aside. It counts the
driver of every net over the transition limit (the port for a net driven from
a port) and the instance of every failing hold endpoint, each once. A fix can
need more than one instance, so the count is a lower bound.

Both reports print a line per step and stop with ``clock report: FAILED:`` or
``eco report: FAILED:``, the reason and exit status 1 on any of these:

* a database or a named SPEF that is not there, or a SPEF folder without one
  of the two corners,
* a constraint warning or an unclocked pin in the constraint check that every
  flow script runs when it opens a database,
* a message from the SPEF reader, or a SPEF net that the database lacks,
* a register that neither clock reaches, or a clock pin with no arrival,
* a line of the transition report that does not parse, a pin count that
  differs from the tool's own count, or a worst hold slack that differs from
  the tool's ``worst_slack`` by more than 1 ps,
* no SRAM or no register pins on a clock, and no instances.

The ECO report also exits with status 1 when the flagged instances exceed the
budget, after its verdict line. The body of each script runs under ``catch``
and ends in ``exit 1`` on an error, because some openroad versions return 0
from ``-exit`` after a Tcl error. The 26Q2 build used here returns 1 either
way.

The SPEF reader cannot find nets whose names hold an escaped slash. Sign-off's
SPEFs of run 7 name 28 such nets, the ``booth_digit$func$...`` nets of the
four ingress units, which synthesis named after the RTL source path. Both
reports count them, print the count and leave them without parasitics. The
flow's own SPEF and the ECO report's own extraction name none.

Both reports were run on the run 7 database (the final database of
``full_pass.rst``) with 4 threads. The clock report read the flow's SPEF of
that run::

  make clock-report CLOCK_SPEF=<run 7>/flow/final/ruian_scb.spef THREADS=4

  clock report: clk_sample, 8634 register clock pins
  clock report: clk_fabric, 294 register clock pins
  clk_sample registers ss_100C_1v60    8634    4.695    4.975    5.612    0.917
  clk_sample sram      ss_100C_1v60      20    4.683    4.933    5.077    0.394
  clk_fabric registers ss_100C_1v60     294    3.061    3.279    3.342    0.281
  clk_sample SRAM pins against the registers' mean at ss_100C_1v60: -0.292 to +0.102 ns
  CLOCK REPORT DONE: 8928 register and 20 SRAM clock pins, a clock arrives at every one

The ECO report was run once on sign-off's per-corner SPEFs and once with its
own extraction::

  make eco-report ECO_SPEF_DIR=<run 7>/signoff_full/parasitics THREADS=4
  make eco-report THREADS=4

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 12 12 10 16

   * - Parasitics
     - Pins over 0.8 ns
     - Nets
     - Hold endpoints failing
     - Worst hold ns
     - Flagged
     - Verdict
   * - sign-off SPEFs
     - 3,318
     - 551
     - 10
     - -0.036
     - 561
     - within 2,252
   * - ``rcx_patterns.rules``
     - 2,446
     - 392
     - 12
     - -0.029
     - 404
     - within 2,252

The extraction run gives the 392 nets and 12 hold endpoints of
``full_pass.rst``, but flags 404 instances where that record has 399. Five of
the nets are driven from input ports (``clk_fabric``, ``haddr[6]``,
``haddr[10]``, ``hwrite`` and ``ing3_llr[32]``), and the earlier script counted
no driver for them. Sign-off extracts the slow corner with the kit's maximum
OpenRCX rules, and its SPEFs put 159 more nets over the limit.

Two make targets build a faulted input from ``CLOCK_DB`` or ``ECO_DB`` under
``build/checks/faults``, run the report on it through
``tests/faults/expect_failure.sh``, and pass only if the report exits non-zero
with a failure message that names the fault:

* ``make clock-report-fault`` takes ``u_column_2/u_bank_low/u_macro/clk1`` off
  its net, then ``u_arbiter/launch_context[171]$_DFF_P_/CLK``, with
  ``tests/faults/open_clock_pin.tcl``, and names a SPEF that is not there.
* ``make eco-report-fault`` names a SPEF folder that holds only the slow
  corner, then sets the 7,124 buffers and inverters outside the clock tree to
  size 1 with ``tests/faults/shrink_buffers.tcl`` and reads the unchanged
  sign-off SPEFs.

Both targets passed, in 55 s and 83 s, each run of the report failing with
exit status 1::

  make clock-report-fault CLOCK_SPEF=<run 7>/flow/final/ruian_scb.spef THREADS=4
  make eco-report-fault ECO_SPEF_DIR=<run 7>/signoff_full/parasitics THREADS=4

  clock report: FAILED: constraints: check_setup is not clean
  Warning: There is 1 unclocked register/latch pin.
    u_column_2/u_bank_low/u_macro/clk1
  clock report: FAILED: no file build/checks/faults/absent.spef
  eco report: FAILED: no file build/checks/faults/spef_slow_only/ff_n40C_1v95.spef
  eco report: 51254 pins over the limit on 6375 nets
  ECO REPORT OVER BUDGET: 6382 instances flagged against a budget of 2252 (8.50% of the design)
  eco report: FAILED: 6382 instances flagged, over the budget of 2252

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Input
     - Good
     - Bad
   * - SRAM clock pin
     - 20 SRAM pins with arrivals, pass
     - ``clk1`` of column 2's north bank unclocked, fail in 23 s
   * - Register clock pin
     - 8,928 register pins with arrivals, pass
     - one pin unclocked, fail in 23 s
   * - Clock report SPEF
     - read, pass in 54 s
     - absent, fail in 0 s
   * - ECO report SPEF folder
     - both corners, pass in 66 s
     - fast corner absent, fail in 0 s
   * - ECO budget
     - 561 of 2,252 flagged
     - 6,382 of 2,252 flagged, fail in 73 s

Not checked:

* Both clock pin faults were stopped by the constraint check on opening the
  database, before the report's own checks for a register that neither clock
  reaches and for a clock pin without an arrival. Those two checks were not
  seen failing.
* The ECO report's checks on an unparsed transition line, on the pin count and
  on the worst hold slack, and both reports' check on the SPEF reader's
  messages, were not run on a bad input.
* The budget fault went over on transitions alone, with 7 hold endpoints
  failing. No hold fault was built.

Run 10
------

Every own check was run on the final database of run 10
(``second_full_pass.rst``, commit 1cc0a29) by the steps that ``make signoff``
takes after the sign-off command, on 4 threads:

* ``make scan-shift`` on ``build/flow/final/ruian_scb.v`` with the stitch
  stage's listing: all eight chains shift correctly (``SCAN SHIFT PASS``).
* ``make x-check``: no control output is unknown after any reset
  (``X CHECK PASS``).
* ``make clock-report`` with the flow's final SPEF::

    clk_sample registers ss_100C_1v60    8634    4.171    4.483    4.817    0.646
    clk_sample registers ff_n40C_1v95    8634    1.513    1.623    1.733    0.221
    clk_sample sram      ss_100C_1v60      20    4.222    4.495    4.711    0.489
    clk_sample sram      ff_n40C_1v95      20    1.539    1.647    1.741    0.201
    clk_fabric registers ss_100C_1v60     294    3.193    3.250    3.350    0.157
    clk_fabric registers ff_n40C_1v95     294    1.069    1.123    1.186    0.117
    clk_sample SRAM pins against the registers' mean at ss_100C_1v60: -0.261 to +0.228 ns
    clk_sample SRAM pins against the registers' mean at ff_n40C_1v95: -0.084 to +0.117 ns

* ``make eco-report`` with its own extraction::

    pins over the transition limit                     1854
    nets over the transition limit                      309
    worst transition, ns                              1.080
    hold endpoints failing                                0
    worst hold slack, ns                              0.011
    instances in the design, fill and taps aside      74290
    ECO REPORT WITHIN BUDGET: 309 instances flagged against a budget of 2228 (0.42% of the design)

The same report on sign-off's SPEFs
(``make eco-report ECO_SPEF_DIR=build/signoff_full/parasitics``) flagged 436
nets over 0.8 ns (2,773 pins, worst 1.140 ns), no failing hold endpoint and a
worst hold slack of +0.037 ns, with 28 ``booth_digit`` nets left without
parasitics. The report applies no OCV derate, and sign-off does (5%).

``make eco-report-fault`` was run again on run 10 with the changed report
and passed: the report failed on the missing fast-corner SPEF, and on the
shrunk buffers with ``ECO REPORT OVER BUDGET: 6404 instances flagged against
a budget of 2228``. Run first without a SPEF folder, the shrunk-buffer case
stopped on ``STA-1670`` from the SPEF reader instead, because the report's
own extraction found wires that no longer reach the smaller pins. It failed,
but not for the fault under test, so the target now reads sign-off's SPEFs
(``build/signoff_full/parasitics``) by default.

The ECO report now prints the worst hold slack even when no endpoint fails,
next to the worst negative slack that it printed before. Sign-off's own hold
slack at ff_n40C_1v95 was +0.038 ns with 40 ps of uncertainty, which leaves
about +0.018 ns at the ECO revision's 60 ps. The ECO revision's main work is
therefore the 309 to 436 nets over 0.8 ns, with hold buffers only where its
own changes cost hold.
