Logic power recovery, runs 18 to 29
=====================================

Release 1.0 (run 13) draws 206.91 mW at tt on the workload test. The power
check adds the specification's 6 mW to each SRAM's own Liberty power, so the
SRAMs take 104.49 mW and the logic 102.42 mW, against the goal of 87.0 mW.
``make power-breakdown`` on run 13's sign-off run gives:

=========================== ======= ======== ============
group                       cells   mW       switching mW
=========================== ======= ======== ============
flip-flops                  8,928   31.93    7.28
clock buffers               1,029   23.74    11.95
data buffers, long-wire     3,531   23.50    16.98
data buffers, port          749     2.90     2.27
data buffers, repair        2,870   2.71     1.99
other combinational         48,193  17.54    13.07
=========================== ======= ======== ============

The clock tree held 1,112 clkbuf_16. The tree builder put one at every level
and at every leaf, where it drove about ten registers and drew 10 to 15 uW
whatever its load. The flip-flops' power is mostly that of their clock pins:
an ungated sdfxtp draws 3.2 uW with its data still. The long-wire buffers
carry the beats across the 3.8 mm die, from the ingress pins on the west edge
to the egress pins on the east edge, and their switching is that of the
wires, which a buffer count alone does not change.

Estimates
---------

``scripts/power_estimate.tcl`` reports the power of a stage database at tt
with the workload activity of run 13's sign-off run. On run 13 it gave
100.6 mW of logic on the final database with the sign-off parasitics,
99.6 mW at the clock tree stage and 100.6 mW at global route, against the
sign-off's 102.42 mW. The activity is looked up by pin name, so the estimate
holds for a layout of the same netlist only. For the new RTL of run 22 its
figures are not valid: its gated clocks and new nets take the activity that
the timer assumes, or that of an unrelated old net of the same name.

Attempts on run 13's netlist
----------------------------

Each attempt was judged by the estimate and by the clock-pin slew at tt,
which the specification holds to 150 ps, on the placement parasitics. Run 13
itself shows 19 pins over 150 ps there, all at SRAM clock pins, which
sign-off measured at no more than 141.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 42 14 16 20

   * - Run
     - Change
     - Logic, mW
     - Clock pins over 150 ps
     - Outcome
   * - 13
     - release 1.0, at the clock tree stage
     - 99.6
     - 19
     - reference
   * - 18a
     - tree of clkbuf_8 only, sinks in clusters of 20 within 80 um
     - 92.8
     - 528
     - slew, set aside
   * - 18b
     - clkbuf_4 and clkbuf_8, clusters of 12 within 60 um
     - 91.3
     - 987
     - slew, set aside
   * - 18c
     - clkbuf_16, clusters of 30 within 120 um
     - 93.5
     - 348
     - slew, set aside
   * - 18d, 18e
     - clkbuf_4 leaves under clkbuf_8, clusters of 16 and 12
     - not taken
     - 4,987 and 730
     - slew, set aside
   * - 19
     - stock tree, then each buffer sized down, root first, to the smallest
       that keeps the slew at its loads within 0.20 ns at ss
     - 92.8 (93.8 at global route)
     - 19
     - kept
   * - 20
     - run 19 with a placement density of 0.5 in place of 0.35
     - 98.0 with run 13's tree
     - 17
     - global route still over capacity after 25 extra iterations, stopped
   * - 21
     - run 19 with ``repair_timing -recover_power`` after the tree
     - 89.0
     - 19
     - routed setup -1.789 ns, TNS -355 ns (run 19: -0.804 ns, -21 ns),
       stopped

Small leaf buffers could not drive the spread registers within 150 ps, so
runs 18a to 18e were set aside. Sizing the stock tree down (run 19) took the
clock buffers from 24.4 to 16.6 mW in the estimate, kept the slew of run 13,
and improved setup after global-route repair from -0.125 to +0.033 ns. Of its
1,077 tree buffers, 426 became clkbuf_4 and 430 clkbuf_8. A denser placement
(run 20) saved about 1.6 mW but did not route. Power recovery in timing repair
(run 21) sized down cells whose slack the routed wires then took back.

Run 22: gated pipeline and a tree for it
----------------------------------------

Run 22 is the flow on the RTL of the power change (the run record "Logic
power: unused registers removed, pipeline registers gated"), with run 19's
sizing of the tree. With 92 clock gates, only 1,156 registers of clk_sample stay on its
free-running taps, and no free-running register is left in column 0. The clock tree step was changed in four ways:

* A tap without registers is removed. Each column's SRAM clock pins get a tap
  of their own on the branch, balanced as one group, since a free-running
  leaf is seldom near an SRAM now (the first attempt hung them on leaves 600
  to 1,440 um away).
* Every group of clk_sample is delayed to the latest group, which is now a
  gated one. Balanced to the latest free-running tap as before, the gated
  groups were up to 1.69 ns late.
* The tree builder clusters a gated clock's registers by the buffer's load
  limit alone, and leaves of 12 to 22 registers spread over a millimetre
  showed up to 494 ps at tt. A leaf buffer whose sinks miss 0.20 ns at ss is
  split in halves along the longer side of its sinks' spread, four times at
  most, which took the worst clock pin at tt to 134 ps on placement
  parasitics.
* The tree buffers are then sized down as in run 19.

The step added 684 balancing buffers (run 13: 104) and 282 split buffers, and
sized 407 tree buffers down to clkbuf_4 and 470 to clkbuf_8. The full
sign-off run on run 22 gave:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   FAIL  slack        47 of 48 items passed
   PASS  power        4 of 4 items passed

``make power-breakdown`` on that run:

=========================== ======= ========= =========
group                       cells   run 13 mW run 22 mW
=========================== ======= ========= =========
flip-flops                  8,859   31.93     17.04
clock gates                 92      0.10      0.33
clock buffers               2,170   23.74     19.37
data buffers, long-wire     3,629   23.50     17.94
data buffers, port          732     2.90      2.65
data buffers, repair        2,771   2.71      2.14
other combinational         49,848  17.54     13.18
logic                               102.42    72.64
=========================== ======= ========= =========

The logic power is 72.64 mW, under the goal of 87.0 mW. The gates took the
flip-flops from 31.93 to 17.04 mW. The long-wire buffers and the other logic
fell by 9.9 mW, mostly because the held registers no longer pass idle data on.
The clock buffers gained the balancing chains (3.14 mW) and the gated trees.

Run 22 is not signed off, for two reasons:

* Setup at ss misses by 0.471 ns on five endpoints, all in channel 2's
  ingress and all from the port ``ing2_valid``: ``active_index[5]`` to
  ``[8]`` and the E1 clock gate. Their input delay counts from the mean clock
  arrival, 6.83 ns, which the gated registers now set, and their own clock
  arrives about 0.45 ns earlier, through tap 2. The 6 ns of data path are
  mostly the wire from the west edge, so timing repair could not shorten
  them (-0.509 ns after both ECO rounds).
* The final layout holds 76,757 instances, fill and taps aside, against
  release 1.0's 74,583, and 3,499,699 um2 of cells and SRAMs against
  3,476,579 um2. Most of the difference is hold buffers: 2,927 against 221.
  Consecutive pipeline stages, such as egress E4 to E6 and the RMW E4 and
  E5, now sit on trees of their own, and their direct register-to-register
  paths see the skew between two trees at ff, while the groups were balanced
  at ss.

Run 23 was run 22 with balancing chains of clkbuf_1, at half the power of a
clkbuf_4 for the same delay in a chain (1.43 mW against 3.16 mW in the
estimate), and three rounds. Its global route stopped on congestion after the
setup repair (GRT-0116), so it was not taken further.

Runs 24 and 25: scan chains by clock group, groups balanced again later
-----------------------------------------------------------------------

Of run 22's 2,927 hold buffers, 1,856 drove scan inputs: the chains were
stitched by location alone and changed clock group 6,650 times, and every
shift step between two gated trees needed hold delay. The rest sat on
functional paths between consecutive gated stages. Run 22's clock groups,
which the tree step had set within 0.23 ns of each other on placement
parasitics, spread from 6.52 to 7.25 ns at sign-off, because the placement
estimate takes the long trunk and branch wires as 0.18 to 0.63 ns faster
than the extraction does; the global-route estimate was closer, 0.1 to
0.3 ns faster.

Three changes followed (commit 9c9b7f9):

* ``flow/stitch.tcl`` orders the registers by band and by the net on their
  clock pin, nearest neighbour within each group, and cuts the chains to
  equal lengths. The chains change group 193 times in place of 6,650, and
  their wire fell from 347 to 313 mm, though 167 shift hops are now longer
  than 200 um (23 before).
* ``flow/clock_balance.tcl`` holds the group balancing of the tree step and
  runs it again after the first global route (on the router's estimate) and
  once in each ECO round (on extracted parasitics).
* Hold repair is left to global route, where the wires are better known.

Run 24 took that flow. Its balancing target rose from 7.011 to 7.410 ns at
global route, because one group that the first round overshot became the
latest, and every other group was delayed after it. Setup after repair at
global route was -0.745 ns. It had 1,693 hold buffers at global route
against run 22's 2,882, but 7,855 antenna diodes against 7,145, 613 more of
them on scan nets, whose hops are longer and no longer split by hold
buffers. It was stopped in detailed routing.

Run 25 (commit 3d950a3) sets the target at the group where the latest 5% of
clk_sample's registers begin, and keeps later rounds from raising it. The
tree step added 646 balancing buffers (targets 5.949 and 6.045 ns), global
route 209 more (6.862 and 7.058 ns). At global route it had 1,296 hold
buffers against run 22's 2,882, 7,393 diodes against 7,145, and 1,044
instances fewer; setup was -0.115 ns after setup repair and -0.456 ns after
antenna repair. Detailed routing ended with no violations. The first ECO
round timed -0.648 ns on the extracted wires with the groups between 6.6 and
7.47 ns (median 7.16 ns), added 88 balancing buffers and repaired to
-0.295 ns; the second repaired to -0.310 ns, with hold at +0.050 ns at ff.
Every remaining setup miss was channel 2's ingress from ``ing2_valid``,
the E1 clock gate and ``active_index[8:6]``, as in run 22. The build of run
25 was lost with its machine before the finishing step, so it has no
sign-off run.

Runs 26 and 27: port paths laid straight
----------------------------------------

Run 26 is run 25's flow rebuilt from an empty build folder at 8 threads on
commit 98701fb. It came out as run 25 did: balancing targets 5.949 and
6.045 ns at the tree step, -0.648 ns on the extracted wires in the first ECO
round. It was stopped there, since the rest was known from run 25.

On run 26 at the tree step (placement parasitics), channel 2's E1 gate read
-0.137 ns and ``active_index[8]`` -0.165 ns, while the E1 gates of the other
channels had 1.3 to 2.4 ns to spare. The path from ``ing2_valid`` crossed
the ingress unit three times: from the port at x = 11 um east to a nand2 at
x = 1,458 um, west again to an o21ai at x = 378 um, and east to the gate at
x = 1,599 um, 3.8 mm of wire for 1.6 mm of distance, with six long-wire
buffers. The placer minimises wire length only, and these few control cells
sit between the port-facing fold logic in the west and the E1 registers in
the east. The gate's own clock pin is also reached before its registers':
the tree step clocked the 92 gates 0.87 to 2.11 ns ahead of their registers'
mean (1.67 ns for channel 2's E1 gate), which ideal clocks at placement do
not show.

Two attempts at the placement stage were set aside:

* Timing-driven global placement (``global_placement -timing_driven``, with
  and without the gates' early clock): the placer's own repair_design pass
  had not finished its first reweighting after 23 CPU minutes, and was
  stopped.
* Net weights in the database (``dbNet setWeight``) left the placement
  unchanged: the global placer does not read them.

Run 27a laid the cells of every failing port path on the line from its port
to its register after global placement, with the gates' clocks taken 2.0 ns
early (and, by a fault in the model, the registers behind them too). It
moved 489 cells that other paths also use, and left the slot manager 0.6 ns
worse at placement, so it was not taken further.

Run 27 (commit 0da0bed) times global placement and placement repair with
each gate's clock pin 1.5 ns early and its registers at the ideal clock, and
lays straight only the failing port paths that wander: those whose wire from
cell to cell is over 1.5 times the direct distance plus 300 um. That took 6
input paths (``ing1_valid``, ``ing2_valid``, ``ing3_valid`` to their
``active_index[8]``, and ``htrans[1]`` to three phase registers) and 12
paths to ``hrdata``, 92 cells in all. At the tree step, on placement
parasitics:

================================== ========== ==========
endpoint                           run 26     run 27
================================== ========== ==========
channel 2 E1 gate                  -0.137     +1.326
channel 2 ``active_index[8]``      -0.165     +0.458
worst setup at ss                  -0.165     +0.138
setup TNS at ss                    -0.47      0.00
cell and SRAM area after repair    3,475,453  3,477,528
================================== ========== ==========

The worst endpoint of run 27 at that stage is channel 2's pending-descriptor
gate, whose enable passes a 12-stage ripple from ``ing2_desc_length``.

Run 27 went on to the final layout at 8 threads. At global route it read
-0.295 ns after antenna repair (run 26: -0.456 ns); the worst paths were now
inside the slot manager, from the pending-descriptor registers of channel 2,
which its gate clocks late, to slot manager registers on an early tap. The
first ECO round read -0.447 ns on the extracted wires and balanced the
groups to 7.740 ns (SRAM taps up to 1.0 ns early got pads); the second read
-0.193 ns, balanced to 7.895 ns and repaired to -0.012 ns in the flow's
timing. The full sign-off run (``signoff run signoff/ruian_scb.toml --out
build/signoff_full``, excerpt in ``power_recovery_run27_signoff.txt``) had
passed every check through routing, but for the two below, when this record
was written; its LVS, DRC, levels, goals, faults and record checks had not
reported yet, so their results are not known here:

* meets setup at ss in both modes: the pending setup row of run 22 is
  removed, since nothing failed under it;
* fails the electrical check: five pins exceed the 1.2 ns core-net
  transition by at most 0.011 ns, at the inputs of ``clkbuf_split_48``,
  ``clkbuf_split_49`` and ``clkbuf_split_102`` in the gated trees of
  columns 1 and 2 and at two antenna diodes on the same nets. The second
  ECO round still counted 13 transition and capacitance violators after its
  sizing and splitting, and nothing repairs them after that.

``make power-breakdown`` on that run:

=========================== ======= ========= =========
group                       cells   run 22 mW run 27 mW
=========================== ======= ========= =========
flip-flops                  8,859   17.04     16.99
clock gates                 92      0.33      0.33
clock buffers               2,637   19.37     21.47
data buffers, long-wire     3,755   17.94     18.40
data buffers, port          736     2.65      2.75
data buffers, repair        2,810   2.14      2.27
other combinational         48,786  13.18     13.23
logic                               72.64     75.44
=========================== ======= ========= =========

The logic power, 75.44 mW, is under the goal of 87.0 mW. The clock buffers
gained 2.1 mW over run 22: the balancing at global route and in both ECO
rounds took the groups' target from 6.04 ns at the tree step to 7.90 ns.
By a count of the final database (fill, taps and
decap cells aside) run 27 holds 76,776 instances, 1,814 of them hold
buffers and 8,497 antenna diodes, and 652,038 um2 of standard cells; both
are above release 1.0's, as run 22's were.

``doc/images/placement_run27.png`` is run 27's detailed placement, written by
``make picture`` on its build (colours as in ``doc/images/placement.png``).

Run 28: clock nets under 0.7 ns in the base ECO
-----------------------------------------------

Run 27's five slew misses sat on clock nets, which the base ECO's sizing
skipped. Its tree holds more than those: the first ECO round of run 28,
which repeats run 27 exactly up to the routed database (the same figures at
every stage through global route), found 13 clock nets over 0.7 ns on the
extracted wires, up to 1.207 ns: the leaf nets of the column 0 and 1 result
and E4/E5 gates, the arbiter's column 1 launch tree, and the first nets
below the five SRAM taps and two gate taps, all driven by a clkbuf_16. The
ECO revision keeps the clock tree as it is and holds every net to 0.8 ns,
so its script stops on such a net; the base must bring them under that
bound itself.

``flow/eco.tcl`` now runs ``repair_clock_slew`` before the clock groups
are balanced, and once more after the port pads: a clock net over 0.7 ns
at ss on the extracted wires gets its driver one size up (clkbuf, sdlclkp),
and where the driver is at its largest, in the first ECO round only, its
loads are cut in two halves along the longer side of their spread, each
half driven by a clkbuf_16 at its own centre. The base ECO now has three
rounds, so that two extractions time the new clock buffers. Five tries
were made on run 28's routed database (the commit history of
``flow/eco.tcl`` and ``flow/backend.mk``):

1. one clkbuf_16 halfway to the loads, repeated while the net stayed over:
   the timer keeps the net's extracted wire on the driver's side until the
   next extraction, so each pass read it over again and chained four
   clkbuf_16 on ten nets, and the balancing target rose from 7.740 to
   8.156 ns. Stopped in the second round.
2. one clkbuf_16 halfway, once a round: the next extraction read the new
   nets at 0.78 to 1.10 ns, since the loads themselves spread over a
   millimetre. Stopped in the second round.
3. the loads cut in halves, once a round, two rounds: the first round split
   the 13 nets with 26 clkbuf_16, the second split two halves again (0.749
   and 0.781 ns) and left no transition violator. The sign-off run failed
   hold by 0.543 ns at ss and 0.195 ns at ff, on ten address pins of
   column 2's high SRAM: the second round's split of an SRAM tap net, which
   it timed with the old wire on the driver's side, made that SRAM's clock
   0.8 ns later. Routing failed on one met5 spacing marker between one of
   the new clock nets and a signal net. Stopped after those checks.
4. the same with a third round that adds no clock buffers: it repaired the
   hold misses, but left setup at -0.251 ns at ss after its repair, from
   the late SRAM clock. Stopped before sign-off.
5. clock buffers in the first of three rounds only, the groups balanced in
   every round (kept, commit cba9d72): the second and third rounds upsize
   clock drivers and leave the two nets at 0.749 and 0.781 ns, which they
   cannot size. Built to the GDS and signed off, below.
6. as 5, with the groups balanced in the first round only, since each
   round's balancing raised the target and moved the register at the mean
   arrival, from which the port budgets count, from 7.59 to 8.16 ns
   between the first and second rounds' extractions. The second round
   stopped in setup repair with RSZ-0074 (no global route to both pins of
   ``u_ingress_1/head_entry_valid``), so the change was reverted.

=================================== ========== ==========
ECO round, flow timing in ns        run 27     run 28
=================================== ========== ==========
first round, setup extracted        -0.447     -0.447
first round, balancing target       7.740      7.659
first round, setup after repair     +0.026     +0.015
second round, setup extracted       -0.193     -0.070
second round, balancing target      7.895      7.801
second round, setup after repair    -0.012     +0.113
third round, setup extracted        no round   -0.253
third round, balancing target       no round   7.909
third round, setup after repair     no round   -0.253
third round, hold after repair, ff  no round   +0.050
=================================== ========== ==========

The third round's -0.253 ns is the input path from ``ing2_desc_length[2]``
to channel 2's pending-descriptor gate, whose clock pin stands about 1.5 ns
ahead of its registers. In the flow's session the register at the mean
arrival, from which the input delay counts, stood at 8.16 ns; sizing did not
move the path.

The full sign-off run on run 28 (``make -k signoff THREADS=8`` in a clone
that started at commit 37c1260 and was brought to cba9d72 before its ECO
rounds ran again, the earlier stages, whose inputs those commits did not
change, being kept; excerpt in ``power_recovery_run28_signoff.txt``) gave SIGNOFF FAIL, with 27
checks passed, among them LVS, DRC (the kit's deck, density not checked),
routing, antenna, IR drop, clocks, power and goals:

* setup at ss in the functional mode: -0.009 ns, one endpoint, the same
  pending-gate path (sign-off's own register at the mean arrival is earlier
  than the flow's); the shift mode and every other corner pass;
* transition: three pins at 1.201 ns against 1.2 ns, on the net into
  ``u_arbiter/g_column[3].column_context[16]`` and its antenna diode; the
  third round still counted 13 transition and capacitance violators after
  its sizing, and adds buffers that no later round extracts;
* record: open, as listed.

Hold passes at every corner (+0.010 ns worst). The two clock nets that the
later rounds left read 0.749 and 0.781 ns in the flow's third round, under
the ECO revision's 0.8 ns; the base's 1.2 ns check does not show how close
sign-off's extraction puts them. ``make power-breakdown`` on that run:

=========================== ======= ========= =========
group                       cells   run 27 mW run 28 mW
=========================== ======= ========= =========
flip-flops                  8,859   16.99     16.99
clock gates                 92      0.33      0.33
clock buffers               2,675   21.47     22.26
data buffers, long-wire     3,755   18.40     18.39
data buffers, port          736     2.75      2.75
data buffers, repair        2,813   2.27      2.28
other combinational         48,776  13.23     13.26
logic                               75.44     76.27
=========================== ======= ========= =========

Logic power is 76.27 mW, under the 87.0 mW goal; the total is 180.77 mW, of
which the SRAMs' 104.50 mW (their view's 44.50 mW and the 60 mW that the
power check adds). The 26 clkbuf_16 of the clock-slew repair and the third
round's balancing pads cost 0.8 mW of clock power. By a count of the final
database (fill, taps and decap aside) run 28 holds 76,873 instances, 1,848
of them hold buffers and 8,563 antenna diodes, and 652,965 um2 of standard
cells, above release 1.0's 74,583 and 631,190 um2, as run 27 was.

``doc/images/layout_run28.png`` is run 28's final placement by unit
(``scripts/layout_picture.py`` on the final DEF, colours as in
``doc/images/placement.png``). ``doc/images/clock_tree_run28.png`` is its
clock tree (``make clock-picture``): the clock nets' wires in their layers'
colours, tree buffers yellow, balancing, port and slew pads magenta, clock
gates red, SRAMs outlined.

.. image:: ../doc/images/clock_tree_run28.png

The same ``make -k signoff`` went on to the ECO revision on run 28's
database, and its first round ran through when this record was written: it
read no clock net over the revision's 0.8 ns on the base sign-off run's
parasitics (its script stops on one), found 2,971 data pins over 0.8 ns,
upsized 251 drivers, split the nets whose drivers were at their largest,
repaired hold to +0.040 ns at ff with the revision's 60 ps, and left setup
at -0.139 ns at ss on the same pending-gate path as the base. It touched
1,192 cells in that round, against the budget of 2,306 for the whole
revision. Its later rounds and its sign-off run had not finished when the
session's work stopped, so the revision is not signed off on run 28.

Run 29: the last ECO round's margins
------------------------------------

Run 29 is run 28 with two changes to the last of the three ECO rounds
(``flow/eco.tcl``): it sizes data nets against 1.15 ns in place of 1.2 ns,
since no later round catches a net that sign-off's extraction reads a
little slower (run 28 missed by 1 ps on a nand2_1 that the flow read under
the limit); and a clock gate whose enable comes from an input port and
still misses setup after sizing gets one clkbuf_4 ahead of its clock pin,
since sizing cannot shorten the ripple from ``ing2_desc_length`` and the
gate's pin stands about 1.5 ns ahead of its registers. The first two rounds
repeat run 28's.

The last round padded that one gate (channel 2's pending-descriptor gate);
the flow then read -0.071 ns at ss, from -0.253 ns, and hold +0.050 ns at
ff. Sign-off's slack and electrical checks alone on run 29 (``signoff run
signoff/ruian_scb.toml --only slack,electrical``, excerpt in
``power_recovery_run29_signoff.txt``) found no miss: setup +0.089 ns at ss,
hold +0.010 ns, no pin over 1.2 ns; what failed there was only run 28's
pending rows, which had nothing under them and are removed. The full
sign-off run, the ECO revision, the record and the power breakdown were not
run on run 29 in this session.
