Runs
====

Each row is one run of the flow on the RTL at the commit named. Setup is at
ss_100C_1v60 and hold at ff_n40C_1v95, both with ideal clocks up to
placement, and from the sign-off command's extraction for runs 7 to 11, 13 to 17, 22, 27 to 29 and 31 to 33. Runs 19 and 21
are timed at global route on the router's wires. Runs 14 to 17
and 33 are the ECO revision, whose hold is timed with 60 ps of uncertainty. Synthesis runs
are timed without wires, placement runs with placement parasitics. Area is the
design area of cells, taps and SRAMs unless the row says otherwise.

=== ============================== ======= ========================= =========== =========== =========== ========== ========== ===============
run what                           RTL     stage reached             WNS ns      TNS ns      hold ns     overflow   DRC        area um2
=== ============================== ======= ========================= =========== =========== =========== ========== ========== ===============
1   trial synthesis, stock mapping caf4a5b synthesis                 -4.27       not run     not run     n/a        n/a        420,877 (cells)
2   trial synthesis, delay mapping caf4a5b synthesis                 +0.34       not run     not run     n/a        n/a        472,991 (cells)
3   placement, no fanout trees     fce0feb repair, stopped at 65 min not reached not reached not reached n/a        n/a        not reached
4   placement, fanout trees        caf4a5b detailed placement        -10.976     -27,719.0   +0.071      not routed not run    3,554,019
5   placement, cells excluded      caf4a5b detailed placement        -10.968     -27,689.5   +0.071      not routed not run    3,554,343
6   placement, FIFO head, depth 4  3b89ec9 detailed placement        +0.036      0.0         +0.095      not routed not run    3,473,635
7   back end of run 6, sign-off    3b89ec9 GDS, sign-off             -1.782      -51.88      -0.006      0          0 (router) 3,550,781
8   port buffers, revised back end 3b89ec9 GDS, sign-off             -2.883      -2.944      +0.039      0          0 (deck)   3,549,430
9   run 8 with the sizing ECO      3b89ec9 GDS, sign-off PASS        +0.095      0.0         +0.038      0          0 (deck)   3,549,251
10  run 9 rebuilt from 1cc0a29     3b89ec9 GDS, sign-off PASS        +0.095      0.0         +0.038      0          0 (deck)   3,549,251
11  path-independent synthesis     3b89ec9 GDS, sign-off FAIL        -0.011      -0.011      +0.054      0          0 (deck)   3,546,313
12  units moved to the plan's      3b89ec9 global route, stopped     not reached not reached not reached 24,065     not run    3,525,612
    places after placement                                                                                                     (repair)
13  final base: clk_fabric root,   3b89ec9 GDS, sign-off PASS        +0.012      0.0         +0.060      0          0 (deck)   3,545,933
    port pads, setup margin
14  ECO revision, registers        3b89ec9 GDS, sign-off FAIL        +0.036      0.0         +0.032      0          0 (deck)   3,549,183
    upsized                                (clocks)                                          (60 ps)
15  ECO revision, registers        3b89ec9 GDS, sign-off FAIL        +0.032      0.0         +0.038      0          0 (deck)   3,550,391
    kept at their size                     (electrical, faults)                              (60 ps)
16  ECO revision, every multi-load 3b89ec9 GDS; 89 nets over 0.8 ns  +0.064      0.0         +0.019      0          0 (router) not measured
    net split in halves                    (own extraction), not     (nominal)               (nominal)
                                           signed off
17  ECO revision, halves only      3b89ec9 GDS, sign-off PASS        +0.036      0.0         +0.040      0          0 (deck)   not measured
    behind a buf_16                        (second full run)                                 (60 ps)
18  clock trees of small buffers,  3b89ec9 clock tree, estimate      not taken   not taken   not taken   not routed not run    not measured
    five settings                          (slew at tt)
19  stock tree sized down          3b89ec9 global route              +0.033      0.0         +0.016      0          not run    not measured
20  run 19, placement density 0.5  3b89ec9 global route, stopped     not reached not reached not reached over cap.  not run    not measured
21  run 19 with power recovery     3b89ec9 global route, stopped     -1.789      -355.1      +0.028      0          not run    not measured
                                                                     (routed)
22  gated pipeline, SRAM taps,     58ebf74 GDS, sign-off FAIL        -0.471      -1.652      +0.039      0          0 (deck)   654,310 (cells)
    groups balanced to the latest          (slack, record)
23  run 22, clkbuf_1 balancing     58ebf74 global route, stopped     not reached not reached not reached GRT-0116   not run    not measured
24  chains by clock group, groups  58ebf74 detailed route, stopped   -0.745      not taken   not taken   0          not run    not measured
    balanced at global route and                                     (global
    in the ECO                                                       route)
25  run 24, balancing target at    58ebf74 second ECO round; build   -0.310      -0.9        +0.050      0          0 (router) not measured
    the latest 5% of registers             lost before sign-off      (ECO STA)   (ECO STA)   (ECO STA)
26  run 25 rebuilt from an empty   58ebf74 first ECO round, stopped  -0.648      -9.1        -0.044      0          0 (router) not measured
    build folder                                                     (ECO STA)   (ECO STA)   (ECO STA)
27  wandering port paths laid      58ebf74 GDS, sign-off FAIL        +0.019      0.0         +0.026      0          not known  652,038 (cells)
    straight, gates timed early            (electrical, record)
    at placement
28  run 27 with clock nets split   58ebf74 GDS, sign-off FAIL        -0.009      -0.009      +0.010      0          0 (deck)   652,965 (cells)
    under 0.7 ns, three ECO                (slack, electrical,
    rounds                                 record)
29  run 28, last ECO round sizes   58ebf74 GDS; sign-off slack and   +0.089      0.0         +0.010      0          not run    not measured
    to 1.15 ns, pads a port-fed            electrical only: pass
    gate
30  register-crossing mend, back   17e2dc6 second ECO round read 3   +0.093      0.0         +0.050      0          0 (router) not measured
    end unchanged                          clock nets over 0.7 ns,   (flow)      (flow)      (flow)
                                           stopped
31  run 30, clock nets cut into    17e2dc6 GDS, sign-off FAIL        +0.059      0.0         +0.040      0          0 (deck)   660,475
    clusters with repeaters                (electrical)                                                                        (cells)
32  run 31, delay cells' nets      17e2dc6 GDS, sign-off PASS        +0.059      0.0         +0.040      0          0 (deck)   660,505
    buffered in a last ECO round                                                                                               (cells)
33  ECO revision on run 32, a      17e2dc6 GDS, sign-off PASS        +0.097      0.0         +0.018      0          0 (deck)   671,276
    last round after its hold              (fifth try)                                       (60 ps)                           (cells)
    repair
=== ============================== ======= ========================= =========== =========== =========== ========== ========== ===============

Records
-------

* ``synthesis_settings.rst``: runs 1 and 2, and why the delay mapping is kept.
* ``placement_repair.rst``: runs 3 to 5, the repair stage's run time and the
  cells that repair must not use.
* ``placement.rst``: run 5, its floorplan, timing and checks.
* ``placement_timing.txt``: the worst paths of run 5, written by
  ``make timing``.
* ``placement_trial.rst``: run 6, the trial placement that meets the
  placement target after the FIFO head fix, FIFO_DEPTH 4 and setup repair.
* ``floorplan_check_fault.rst``: the floorplan and scan check failing on a
  turned SRAM.
* ``own_checks.rst``: the scan shift simulation, the reset X check, and the
  clock and ECO reports, each seen failing on a deliberate fault.
* ``full_pass.rst``: run 7, the first full pass of this RTL to GDS and its
  sign-off results.
* ``second_full_pass.rst``: runs 8 to 10, the second full pass with the port
  buffers, the revised tree and repair, and the ECO stage on extracted
  parasitics.
* ``rtl_freeze.rst``: the RTL freeze at commit 3b89ec9.
* ``base_closure.rst``: runs 11 to 13, the path-independent netlist, the
  placement that follows the data flow (run 12, not adopted) and the final
  base (run 13).
* ``run12_unit_placement.tcl``: the placement step of run 12, kept as its
  record; the flow does not use it.
* ``handoff_views.rst``: the hand-off views of both revisions and their
  check.
* ``eco_revision.rst``: runs 14 to 17, the ECO revision on run 13's
  database, with its before-and-after table and the picture of its changes.
* ``release_1_0.rst``: release 1.0, both revisions rebuilt from a clean
  clone and signed off with ``--release``; ``release_1_0_signoff.txt`` holds
  the two release runs' summaries.
* ``survivor_proof.rst``: the proof that the mutant which survives the
  sign-off command's mutant check is equivalent, and its fault run.
* ``power_rtl.rst``: after release 1.0, the unused registers removed and the
  beat pipeline's data registers gated, with the estimate per group, the
  bench, coverage and mutant results and the synthesis counts.
* ``power_recovery.rst``: runs 18 to 29, the logic power recovery after
  release 1.0, with ``power_recovery_signoff.txt``, the sign-off run on
  run 22 and its power breakdown, ``power_recovery_run27_signoff.txt``,
  the sign-off run on run 27, and ``power_recovery_run28_signoff.txt``, the
  sign-off run on run 28, and ``power_recovery_run29_signoff.txt``, the
  slack and electrical checks on run 29; run 28's layout and clock tree pictures are
  ``doc/images/layout_run28.png`` and ``doc/images/clock_tree_run28.png``.
* ``register_crossings.rst``: runs 30 to 33, the register-crossing mend
  on the layout, the clock nets cut into clusters, the last ECO round for
  the delay cells' nets and the ECO revision on run 32, with
  ``register_crossings_signoff.txt``, the sign-off run on run 31, and
  ``register_crossings_run32_signoff.txt``, the sign-off runs on runs 32 and
  33; run 33's changes are pictured in ``doc/images/eco_changes_run33.png``; run 31's layout and clock tree pictures are
  ``doc/images/layout_run31.png`` and ``doc/images/clock_tree_run31.png``,
  and run 32's layout picture is ``doc/images/layout_run32.png`` (its clock
  tree is run 31's).
* ``backend_first_pass.rst``: the back end brought up on run 5.
* ``backend_second_pass.rst``: a second pass on run 5 with split clock leaves
  and port buffers, which fixed clock-pin slew but broke port skew and hold;
  its script changes were not kept in the committed flow.
* ``clock_tree_balance.rst``: the clock tree built on run 5.

The layout picture ``doc/images/placement.png`` was made by ``make picture``
from run 6. It shows the SRAMs in grey and the cells of each unit in one
colour: ingress red, arbiter orange, RMW columns green, egress blue, slot
manager purple, registers brown, and the rest (buffers and ties at the top
level) dark grey.
