Second full pass and the ECO stage
==================================

Runs 8 and 9 take the placement of commit 06ca3bb (RTL 3b89ec9, every data
port buffered) through a revised back end. Run 8 went to GDS and through the
sign-off command with a first ECO stage. Run 9 keeps run 8's stages up to
detailed routing and replaces that ECO stage with the one now in the flow.
Both ran on 8 threads.

Placement
---------

``make timing`` on ``8_detail_place.odb`` (placement parasitics, ideal
clocks)::

  Setup at ss_100C_1v60: WNS 0.009 ns, TNS 0.0 ns, 0 of 29136 endpoints failing
  Hold at ff_n40C_1v95: WHS 0.124 ns, THS 0.0 ns, 0 of 28895 endpoints failing

The repair stage added 367 input and 409 output port buffers. The design has
63,528 cells and a design area of 3,480,691 um2 (48%) after detailed
placement.

Changes to the back end
-----------------------

These came from run 7's sign-off run (``full_pass.rst``):

=============================== ===============================================
run 7 miss                      change
=============================== ===============================================
setup -1.78 ns after routing,   setup repair after the tree with 0.4 ns of
met at placement                margin, and again on the global route's
                                parasitics; an ECO stage on extracted
                                parasitics after detailed routing
antenna on 3 SRAM address nets  a ``sky130_fd_sc_hd__buf_2`` beside every SRAM
                                input whose driver is over 40 um away (559 of
                                570 inputs), so the long wire ends on a cell
                                input that diodes can protect
172 pins over 1.2 ns on diode   transitions repaired again after antenna
nets                            repair in the global-route stage, with a 25%
                                capacitance margin
clock-pin slew 185 ps at tt     clock gates upsized to ``sdlclkp_4`` (44)
                                before the trees are built
trunk net over 0.8 ns           one centre driver for each branch, in place of
                                one for all three
=============================== ===============================================

The stage runner now removes a stage's output before it runs the command and
fails when the command leaves no output.

Run 8
-----

=============== ======= ======================================================
stage           seconds result
=============== ======= ======================================================
cts             59      87 balancing buffers, mean register arrival about
                        4.2 ns at ss on placement estimates
cts_repair      84      setup -3.080 ns before, +0.124 ns after (0.4 ns
                        margin asked); 238 hold buffers, hold +0.100 ns at ff
global_route    509     no overflow; setup -0.972 ns routed, -0.012 ns after
                        repair, -0.261 ns after antenna repair; 7,328 diodes
                        and 1,977 jumpers
detail_route    2,679   0 markers; 5 antenna rounds, 0 violations left
eco             1,302   extracted -0.315 ns, -0.031 ns after repair
finish, gds     142     setup -1.729 ns at ss on the flow's nominal extraction
=============== ======= ======================================================

The sign-off run (``signoff run signoff/ruian_scb.toml``, 34 minutes) passed
25 checks, DRC, LVS, routing, IR drop and crossings among them, and left five
open::

  OPEN  antenna      net6573 on met5 at _03_/A (ratio 12516.46, at most 10386.96)
  OPEN  electrical   slew/func/ss_100C_1v60: 90 pins over; worst ANTENNA_8277/DIODE 8.629 ns
                     capacitance/func/ss_100C_1v60: 3 pins over; worst wire6582/X 472.5 fF (at most 81.49)
  OPEN  slack        setup/func/ss_100C_1v60: -2.8825 ns, dec_valid to u_slot_manager/dec_valid_q$_DFF_PN0_/D; 2 of 18450 endpoints
  OPEN  clocks       slew/func/tt_025C_1v80: 188.83 ps (at most 150), u_ingress_2/active_length[3]$_DFF_P_/CLK; 12 of 8928 pins
  OPEN  record       runs/signoff.csv has no row for ruian_scb

Every setup endpoint but two met, the slot decision among them. The two
misses, most of the transition pins and the antenna net all come from one
mistake of the first ECO stage. Its ``repair_design`` split the net from the
``dec_valid`` input buffer to the slot manager and drove the far part, 1.3 mm,
from a new ``sky130_fd_sc_hd__clkbuf_1`` (``wire6582``). A net that the repair
adds has no extracted parasitics (``EST-0027``), so the repair took the wire as
free. The router then ran it on met5, four antenna rounds put 45 diodes on it,
and its transition reached 8.6 ns.

The clock-pin slew misses are on two leaf nets of ``u_ingress_2`` behind the
``active`` and ``pending`` clock gates. The stronger gate did not help,
because the tree builder drove seven registers spread over 670 um from one
leaf buffer, and the wire's load sets the slew.

Run 9
-----

The ECO stage (``flow/eco.tcl``) was rewritten and runs twice, each round on
a fresh extraction with the kit's OpenRCX rules (maximum for ss_100C_1v60,
minimum for ff_n40C_1v95):

* It adds no net whose wire the timer cannot see. Transitions and
  capacitance are mended by upsizing the driver, and only a net whose driver
  is already the largest is split, by a ``sky130_fd_sc_hd__buf_8`` halfway to
  its loads, which the second round then times on extracted wires.
* Setup is repaired by sizing and pin swaps only (``repair_timing -setup
  -skip_buffering -skip_gate_cloning``), hold with buffers beside the loads.
* A clock leaf net with a register clock pin over 0.23 ns at ss (the 150 ps
  limit at tt, scaled) is split: the sinks over 150 um from the leaf buffer
  move to a ``clkbuf_16`` of their own at their centre, fed from the leaf
  buffer's input, or the leaf buffer moves to its larger group when no sink is
  near it.
* Unchanged cells are locked during legalisation, and the wires of every net
  on a new, resized or moved cell, and of every split clock net, are removed
  before the incremental route.

Run 9 kept run 8's stages up to detailed routing, so the ECO stage alone
differed. Its first round took setup at ss from -0.315 ns to +0.088 ns on
extracted parasitics, and the finish stage read +0.226 ns setup at ss and
+0.031 ns hold at ff with the kit's nominal extraction rules, with no antenna
violation and a design area of 3,549,251 um2. The sign-off command passed it
(setup +0.0946 ns, hold +0.0382 ns). Run 9's build folder and logs were lost
with the machine it ran on, so run 10 repeats it from the committed files.

Run 10
------

Run 10 rebuilt every stage from an empty build folder at commit 1cc0a29, on
a new machine of the same kind and on 8 threads, to show that the result
rests on committed files alone. The figures kept from run 9 (setup before and
after the first ECO round, the finish stage's setup and hold, the design area)
came out exactly the same. Stage times were synthesis 39 s, placement stages
638 s, cts and cts_repair 154 s, global_route 477 s, detail_route 2,399 s, the
two ECO rounds 1,027 s and 282 s with extraction, and finish, GDS and hand-off
views about 5 minutes.

============================ ======================= =========================
ECO round                    before                  after
============================ ======================= =========================
13_eco, setup at ss          -0.315 ns, 13 endpoints +0.088 ns
13_eco, hold at ff           +0.029 ns               +0.055 ns
13_eco, transition and cap   12 nets over            0
13_eco, cells changed                                30, with 2 clock leaves
                                                     split, 1 net split and 5
                                                     hold buffers
14_eco, new extraction       +0.094 ns setup, +0.055 0 cells changed
                             ns hold, 0 nets over
============================ ======================= =========================

The two split clock leaves are the ``u_ingress_2`` ``active`` and ``pending``
leaves that missed the clock-pin slew in run 8. The net split by a ``buf_8``
(``net5104``) is the one whose driver, ``wire5113``, was already a ``buf_16``.
The second round changed nothing, so it now serves only as a check of the
first round on a fresh extraction.

Sign-off of run 10
------------------

``signoff run signoff/ruian_scb.toml --record --out build/signoff_full`` ran
for 27 minutes (DRC 1,571 s of it) and passed every check
(``second_full_pass_signoff.txt``)::

  SIGNOFF PASS ruian_scb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================== ============== ==============
figure                              run 8          run 10
=================================== ============== ==============
setup at ss_100C_1v60, func         -2.8825 ns     +0.0946 ns
hold at ff_n40C_1v95, func          +0.0385 ns     +0.0382 ns
antenna violations                  1 net          0
pins over 1.2 ns transition at ss   90             0
clock-pin slew at tt, worst         188.83 ps      within 150 ps
cell area                                          634,512 um2
power at tt                                        207.24 mW
wire length                                        5.73 m
=================================== ============== ==============

The worst setup path runs from ``u_ingress_1/pending_mcs[2]`` into the slot
manager's copy count, the descriptor compare that missed by 1.78 ns in run 7.
The worst hold path is the ``ing3_desc_scale[1]`` input into the Booth
recoding register of ``u_ingress_3`` at ff_n40C_1v95
(``second_full_pass_paths.txt``). Hold slack at the fast corner is 38 ps with the base revision's 40 ps of
uncertainty, so the ECO revision's 60 ps leaves about 18 ps
(the ECO report, which applies no OCV derate, reads +37 ps on the same
SPEFs, ``own_checks.rst``).

What the command's notes leave open: paths and power through the SRAMs are
estimates from the macro's typical-only view; 173 of 27,686 equivalence
compare points rest on 20,000 random cycles instead of a proof; the IR drop is
static, fed at the block's 126 met5 supply pin shapes; DRC treats the SRAMs as
black boxes and does not check density. The hand-off views
(``make handoff``) were read back by openroad (``read_lef``,
``read_liberty``) without an error, and each corner's model has its own
clock-to-output (``egr0_valid`` rises 5.49, 3.11 and 2.13 ns after the clock
at ss, tt and ff, at the smallest load). No top level has used them yet.
