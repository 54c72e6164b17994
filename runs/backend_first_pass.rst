First pass of the back end
==========================

The clock tree, timing repair, global and detailed routing, fill and the GDS
were run once on ``build/flow/stages/8_detail_place.odb``, the placement of
the first full-size netlist. That netlist misses setup by about 11 ns in the
ingress FIFO and arbiter loop, so setup repair was left out and the pass was
run to find the back end's own problems. The stages ran on 8 threads.

Run times
---------

============= ======= ===========================================
stage         seconds notes
============= ======= ===========================================
cts           67      balanced tree, 86 delay buffers
cts_repair    59      508 hold buffers, setup repair skipped
global_route  355     pin access, routing, five antenna rounds
detail_route  2,688   1,073 s routing, then four antenna rounds
finish        161     fill, checks, DEF, netlist, extraction
gds           15      KLayout stream with the cell and SRAM layouts
============= ======= ===========================================

Setup repair
------------

The first ``cts_repair`` ran ``repair_timing -setup`` before hold repair.
After ten minutes it had not finished its first report line::

  [INFO RSZ-0099] Repairing 4027 out of 4027 (100.00%) violating endpoints...
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -10.842 |    -1648.5 |   -27357.9 |   4027 |

It was stopped. ``flow/cts_repair.tcl`` now runs setup repair only while the
slow corner's WNS is above -1.0 ns, and prints that it skipped it otherwise.

Global route
------------

Global routing ended without overflow on every layer, with the layer
adjustments of 0.6, 0.45, 0.2, 0.15 and 0.1 on met1 to met5::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1            508294        220911           43.46%             0 /  0 /  0
  met2            685408        248033           36.19%             0 /  0 /  0
  met3            729829        325011           44.53%             0 /  0 /  0
  met4            489812        104336           21.30%             0 /  0 /  0
  met5             96014         32035           33.36%             0 /  0 /  0
  Total          2509357        930326           37.07%             0 /  0 /  0

The congestion picture (``make congestion-picture``, written to
``build/flow/reports/global_route_congestion.png`` with its tiles in a CSV)
shows the logic in one block at the middle of the spine, from about x = 300
to 3,000 um, rather than spread west to east. Its tiles reach full use (5,491
of the spine's 78,819 tiles of 6.9 um at 100%, median 79%), while the
channels between the macros stay below 96%. The channels carry no overflow,
so no blockage was added over them.

Antennas
--------

Antenna repair is where this pass spent most effort. At global route
``repair_antennas -iterations 5 -ratio_margin 30`` found 2,733 violations,
inserted 10,417 diodes and left 28 nets, most of them SRAM ``din0`` pins of
the north row, whose write pins sit at the outer corner, up to 400 um from
the spine. After detailed routing, ``check_antennas`` found 270 nets, and four
rounds of repair and incremental routing brought that to three (1,613 more
diodes)::

  egr2_mcs[0] on met3 at load_slew3604/A (ratio 6496.85, at most 4869.08)
  u_column_1/u_bank_low/net4717 on met4 at u_column_1/u_bank_low/u_macro/addr1[8] (ratio 26490.00, at most 21239.72)
  u_column_1/u_bank_low/net4719 on met4 at u_column_1/u_bank_low/u_macro/addr1[7] (ratio 24375.33, at most 20544.20)

The diodes load the nets that they protect, and nothing repaired transitions
after them. The final database had 3,391 pins over the 1.2 ns limit, the
worst an SRAM data pin at 2.59 ns whose net carries a row of diodes::

  u_column_3/u_bank_low/u_macro/din0[24]    1.20    2.59   -1.39 (VIOLATED)
  ANTENNA_278/DIODE                       1.20    2.38   -1.18 (VIOLATED)

Detailed route and GDS
----------------------

The router ended every round with no marker (``detail_route: 0
violations``), 6.51 m of wire and 619,197 vias. ``flow/stream_gds.py``
streamed the final DEF with the tool's LEFs given by path, merged the cell and
SRAM layouts, found a layout for every cell, and copied the 929 pin shapes
from datatype 16 to 20.

Timing
------

Timing in the flow (5% OCV, SRAMs 10%, two corners in one session):

============================ =============== ============== ==================
database, parasitics         ss setup WNS    ss setup TNS   hold WHS ss / ff
============================ =============== ============== ==================
10_cts_repair, placement     -11.231 ns      -28,732.5 ns   0.188 / 0.100 ns
11_global_route, routes      -14.336 ns      -34,685.2 ns   -0.045 / -0.297 ns
final, nominal extraction    -14.230 ns      -34,544.1 ns   0.042 / -0.067 ns
============================ =============== ============== ==================

The fast corner lost 0.4 ns of hold between placement and the routed wires,
and nothing repaired it there.

Other faults found
------------------

* The SRAM clock buffers and their nets had the same names
  (``clock_sram_0_high_clk0``). Yosys refused the written netlist in
  sign-off's crossing check. ``flow/cts.tcl`` now names the nets
  ``clk_sample_sram_*``. This pass's database was renamed by a one-off script
  after detailed routing, before ``finish``.
* The variable that holds the stages' folder was reused in the balancing loop
  of ``flow/cts.tcl``, so one run wrote its database to ``1/9_cts.odb`` and
  ``flow/stage.sh`` still stamped the stage as built, since it checks only the
  command's exit status. The loop now counts in its own variable.

Sign-off
--------

``signoff run`` read the final database, the GDS and the synthesised netlist
from a scratch copy of the configuration, and took 35 minutes (DRC alone
14)::

  SIGNOFF FAIL ruian_scb (not signed off): 22 passed; failed: equiv, rtl, structure, antenna, slack, clocks, electrical, record

========== ====== =====================================================================
check      result figures and cause
========== ====== =====================================================================
drc        pass   0 markers in sky130A_mr.drc, density not checked
lvs        pass   10 of 10 items, SRAMs as black boxes
routing    pass   0 router markers, 6.51 m of wire, 619,197 vias
placement  pass   84,782 placed cells, 49.1% utilisation
grid, ir   pass   0.75% static drop (13.4 mV)
power      pass   209.5 mW, of which 104.5 mW SRAMs and 23.7 mW clock
crossings  pass   with four [[crossing]] entries (handshake flags, reset, held configuration, snapshot)
antenna    fail   the three nets above
electrical fail   4,588 pins over 1.2 ns at ss (worst 2.679 ns on ``din0[24]``), 99 over capacitance, 417 ports with no buffer
slack      fail   setup -14.975 ns at ss (the ingress loop), hold -0.006 ns at ff on one endpoint
clocks     fail   clock-pin slew 197 ps at tt on 28 pins (at most 150), skew 0.491 ns, port skew 0.286 ns passed
equiv      fail   the synthesised netlist was rebuilt from newer RTL after this placement
rtl        fail   the same, and ``rst_fabric_n`` is marked synchronous in the design file but resets asynchronously
structure  fail   6 constant outputs and 17 unread inputs on the AHB port, not listed under [[allow]]
record     error  no row in runs/signoff.csv
========== ====== =====================================================================

The 28 slow clock pins sat on leaf nets that the tree builder spread over up
to 770 um, such as the leaf of ``u_ingress_2/active_clock``, a
``clkbuf_16`` driving seven registers from x = 523 to 1,296 um.

Changes for the next pass
-------------------------

* ``flow/global_route.tcl`` repairs transitions and hold on the routed wires,
  then antennas, and then the transitions that the diodes break. A repair on
  routed parasitics after ``repair_antennas`` stops with ``EST-0104
  inconsistent parasitics state``, so that last repair times on placement
  estimates, inside ``global_route -start_incremental`` and
  ``-end_incremental``. In a scratch trial of this order with two antenna
  rounds, 121 pins were still over 1.2 ns after it, against 3,391 here.
* ``flow/cts_repair.tcl`` and ``flow/global_route.tcl`` repair transitions to
  35% under the 1.2 ns limit, for the ECO revision's 0.8 ns.
* ``flow/detail_route.tcl`` allows six antenna rounds instead of four.
* Splitting the clock tree's wide leaf nets was tried in a second pass on
  this placement, and is kept out for now (see the record of that pass).

The missing port buffers are added by the placement repair stage.

Not run in this pass: setup repair. DRC, LVS and IR drop were run only
inside the sign-off run.
