ECO revision
============

Runs 14 to 17 build the ECO revision on run 13's final database with
``make eco-revision-gds`` (three rounds of ``eco/revision.tcl``, then
``eco/finish.tcl`` and the layout) and sign it off with
``signoff run signoff/ruian_scb_eco.toml --record``. Both ran on 8 threads.
The revision's constraints are the base SDC files and ``eco/revision.sdc``
(60 ps hold uncertainty on both clocks, 0.8 ns transition).

How the script works
--------------------

Each round reads the database with sign-off's parasitics (round 1) or a fresh
extraction of the round before (rounds 2 and 3), and keeps every clock net
and clock driver as it is. It upsizes the driver of each net over 0.8 ns one
step at a time, and buffers the nets whose driver is at its largest, is an
SRAM or is a register or clock gate, with a ``buf_8`` halfway to the loads (at
the pin for an SRAM). Hold is repaired with a 40 ps margin over the 60 ps
uncertainty, and any endpoint that repair leaves gets a delay cell at its pin.
Setup is then sized back where the repairs took margin. Only the new and
resized cells are legalised, with every other cell locked, and only their
nets are routed again, with antenna repair on them. The fill is taken out
before the edits and put back by the finish stage.

Run 14: registers upsized
-------------------------

Run 14 upsized any driver, registers included. Sign-off passed 30 checks,
the frozen check, both faults and the budget goal among them, and failed the
clock-pin slew at tt::

  FAIL  clocks  slew/func/tt_025C_1v80: 167 ps (at most 150),
                u_regs/u_fabric/phase_index_q[8]$_DFFE_PN0P_/CLK; 2 of 8928 pins over

``phase_index_q[8]`` had been upsized for the transition of its output net,
and the larger flop's clock pin loaded its gated ``clk_fabric`` leaf, which had
read 141.6 ps in run 13. 92 registers had been resized in all. Run 15 keeps
every cell with a pin on a clock net at its size, in the transition repair and
in the setup sizing alike, and buffers their nets instead.

Run 15: registers kept at their size
------------------------------------

Run 15 is the ECO script of commit 30cccc9 on run 13's database.

============= ======= =======================================================
stage         seconds result
============= ======= =======================================================
round 1       961     2,852 pins on 439 nets over 0.8 ns on sign-off's
                      parasitics; 247 drivers upsized, 202 nets buffered;
                      hold +0.033 ns at ff with 60 ps, +0.042 ns after
                      repair; 662 cells added, resized or reconnected
round 2       493     200 pins over on the fresh extraction; 22 drivers
                      upsized, 11 nets buffered, 43 cells changed
round 3       251     45 pins over; 5 drivers upsized, ``net5105`` and one
                      more buffered, 10 cells changed
finish, gds   126     setup +0.257 ns at ss, hold +0.017 ns at ff with 60 ps
                      on the flow's nominal extraction
============= ======= =======================================================

``signoff run signoff/ruian_scb_eco.toml --record``
passed 29 checks, the frozen check and the budget goal among them, and
failed two::

  FAIL  electrical  slew/func/ss_100C_1v60: 15 pins over; worst wire5113/A 1.366 ns (at most 0.8)
                    slew/shift/ss_100C_1v60: the same 15 pins
  FAIL  faults      eco_slow_net: no item of electrical went from pass to fail

The fault fails for the same reason: the slew items already fail on run 15,
so the planted slow net cannot turn them from pass to fail. On run 14, whose
slew items passed, both faults failed their checks as they must.

The 15 pins are the loads of one net. ``net5105`` is a trunk of a fanout tree that
placement repair built (its loads are ``fanout_*`` buffers), driven by a
``buf_16`` that has no larger size. Round 3 cut it
with one ``buf_8`` halfway to the centre of its loads, so the new buffer
drove all the same loads, weaker than before. The script now cuts a net with
several loads at their median into a west and an east half, each driven by a
``buf_16`` at its own centre, and keeps one ``buf_8`` only for a single load.
Run 16 cut every such net with several loads into halves, each with a
``buf_16`` at its own centre. That was worse: rounds 2 and 3 started from 497
and 303 pins over the limit, and the final database had 89 nets (267 pins)
over 0.8 ns, worst 1.520 ns, on the flow's own extraction with the slow
corner's rules (``make eco-report`` with that extraction). Behind a register
or gate the halves left two long wires on a weak driver. Run 16 was not
signed off. The script now cuts a net into halves only where its driver is a
``buf_16`` (run 17), and buffers every other net halfway as run 15 did.

Run 17: halves only behind a buf_16
-----------------------------------

Run 17 is the ECO script of commit a3edba2 on run 13's database.

============= ======= =======================================================
stage         seconds result
============= ======= =======================================================
round 1       936     2,852 pins on 439 nets over 0.8 ns on sign-off's
                      parasitics; 247 drivers upsized, 206 nets buffered;
                      hold +0.033 ns at ff with 60 ps, +0.042 ns after
                      repair; 753 cells added, resized or reconnected
round 2       253     140 pins over on the fresh extraction, 16 after its
                      edits; 36 cells changed
round 3       243     25 pins over, 2 after its edits; 7 cells changed
finish, gds   127     setup +0.260 ns at ss, hold +0.017 ns at ff with 60 ps
                      on the flow's nominal extraction
============= ======= =======================================================

The first full ``signoff run signoff/ruian_scb_eco.toml --record`` on run 17
passed 29 checks and failed two on bookkeeping alone: ``signoff/pending``
still held run 15's three rows, and nothing failed under them::

  FAIL  electrical  pending/slew/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
  FAIL  faults      pending/eco_slow_net: nothing fails under the pending row ...: remove the row

With the rows removed, a second full run on the same database,
``signoff run signoff/ruian_scb_eco.toml --record --out
build/signoff_eco_full`` (``eco_revision_signoff.txt``), gave SIGNOFF PASS
with 31 checks passed::

  PASS  electrical   19 of 19 items passed, 391 s
  PASS  slack        48 of 48 items passed, 422 s
  PASS  frozen       6 of 6 items passed, 319 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       2 of 2 items passed, 804 s
  SIGNOFF PASS ruian_scb_eco: 31 passed; not applicable: rebuilt, levels, record

Setup is +0.036 ns at ss and hold +0.040 ns at ff with 60 ps of uncertainty.
Clock-pin slew is 141.9 ps at tt and port skew 0.256 ns. Electrical holds
every core net to the revision's 0.8 ns, and both faults fail their checks (a
core net between 0.8 and 1.2 ns fails electrical, 40 ps of hold uncertainty
fails sdc). The budget goal counts 217 added, 279 resized and 102 moved, 598
against 2,237. The run took 34 minutes.

Before and after, on sign-off's parasitics of each revision:

================================== ================== ==================
figure                             run 13, base       run 17, ECO
================================== ================== ==================
nets over 0.8 ns at ss             439 (2,852 pins)   0
worst transition, ss               1.130 ns           within 0.8 ns
clock nets over 0.8 ns             0                  0
worst hold at ff, 60 ps            +0.033 ns          +0.043 ns
setup WNS at ss (sign-off)         +0.012 ns          +0.036 ns
hold WHS at ff (sign-off)          +0.060 ns (40 ps)  +0.040 ns (60 ps)
instances added, resized, moved    --                 268, 279, 125;
                                                      571 once each of
                                                      2,237
hold-buffer share of cell area     0.37%              0.36%
power at tt                        206.91 mW          207.21 mW
================================== ================== ==================

The transition and hold rows come from ``make eco-report`` on each
revision's sign-off parasitics, the instance and hold-buffer rows from
``make eco-compare``. Its own checks on run 17 passed: ``make eco-compare``
(macros and the 196,824 special-wire shapes unchanged), ``make scan-shift``
on the ECO netlist (all eight chains), ``make clock-report`` (mean register
arrival 4.605 ns at ss, spread 0.724 ns, the tree is run 13's) and ``make
check-views REVISION=eco`` at all three corners. The reset X check runs on
the RTL, which the revision does not change.

.. image:: ../doc/images/eco_changes.png

The picture (``make eco-picture``) marks each added cell in red, each
resized cell in blue and each cell that only moved in green. Macros are grey.
Of the 125 moved cells, 101 were also resized. The other 24 are 23 antenna
diodes and one fanout buffer.

The comparison counts antenna diodes, and the sign-off command's budget
figures leave them out. Run 17 added 51 diodes and moved 23 of the base's,
which is the whole difference between 268 and 217 cells added and between
125 and 102 moved. This was found by comparing the instance names of the two
netlists that the frozen check wrote (``build/signoff_eco/frozen/start.v``
and ``final.v``).

Before and after, on sign-off's parasitics of each revision:

================================== ================== ==================
figure                             run 13, base       run 15, ECO
================================== ================== ==================
nets over 0.8 ns at ss             439 (2,852 pins)   1 (15 pins)
worst transition, ss               1.130 ns           1.370 ns
clock nets over 0.8 ns             0                  0
worst hold at ff, 60 ps            +0.033 ns          +0.044 ns
setup WNS at ss (sign-off)         +0.012 ns          +0.032 ns
hold WHS at ff (sign-off)          +0.060 ns (40 ps)  +0.038 ns (60 ps)
instances added, resized, moved    --                 268, 281, 99;
                                                      549 once each of
                                                      2,237
hold-buffer share of cell area     0.37%              0.36%
power at tt                        206.91 mW          207.20 mW
================================== ================== ==================

The transition and hold rows come from ``make eco-report`` on each
revision's sign-off parasitics, the instance and hold-buffer rows from
``make eco-compare``. The sign-off command's own figures for the budget are
216 cells added, 281 resized and 99 moved, 596 in the goal against 2,237.
The goal adds the three counts, so a cell both resized and moved counts
twice there.

Own checks on run 15
--------------------

* ``make eco-compare``: macros and the 196,824 special-wire shapes of the
  power grid unchanged, 549 of 2,237 instances touched, hold buffers 0.36%
  of cell area. ``make eco-compare-fault`` moved a macro, cut a strap and
  turned the data buffers into delay cells, and the comparison failed on all
  three.
* ``make scan-shift`` on the ECO netlist: all eight chains shift.
* ``make clock-report``: mean register arrival 4.605 ns at ss with a spread
  of 0.722 ns, SRAM pins 0.305 ns before to 0.215 ns after the mean,
  ``clk_fabric`` at 2.808 ns. The tree is run 13's.
* ``make eco-report`` on sign-off's parasitics: the one net above, and no
  failing hold endpoint.
* ``make check-views REVISION=eco``: passed at all three corners.
* The reset X check runs on the RTL, which the revision does not change.
