# Ruian-SCB

Ruian-SCB is the 802.11bd dual-carrier-modulation (DCM) and retransmission
combiner of a roadside unit. It takes four 10 MHz NGV channels of 6-bit LLR
beats, folds each BPSK-DCM upper-half LLR onto its lower-half twin, scales
each copy of a packet and adds it into one of five slots held in ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, so that the LDPC decoder receives
every copy combined with all earlier copies. An AHB-Lite port on the fabric
clock holds its configuration and counters. The block is one flat level,
`ruian_scb`, in sky130hd at an 80 MHz sample clock.

![Placement of ruian_scb](doc/images/placement.png)

The picture is the detailed placement of run 10 (RTL at commit 3b89ec9, flow
at commit 1cc0a29), made by `make picture`: SRAMs in grey, each unit in its
own colour (key in runs/README.rst), the port buffers in dark grey at the
west and east edges.

The base revision is signed off: `signoff run signoff/ruian_scb.toml` gave
SIGNOFF PASS on run 10, which rebuilt every stage from an empty build folder
at commit 1cc0a29 (RTL frozen at commit 3b89ec9), and the project's own
checks passed on the same database. The ECO revision has not been started.

## Targets and results

Figures come from run 10 (runs/second_full_pass.rst) unless the row names
another source. Timing is the sign-off command's, on its own extraction with
5% OCV.

| target | specification | result | from |
|---|---|---|---|
| setup at ss_100C_1v60, sample clock 12.5 ns | WNS >= 0 | +0.095 ns in func (shift +7.667 ns) | signoff slack |
| hold at ff_n40C_1v95, 40 ps uncertainty | WHS >= 0 | +0.038 ns, both modes | signoff slack |
| throughput, sustained workload | 4.0 beats per cycle | 4.000 | signoff bench, test=workload |
| latency, ingress to egress | at most 7 cycles | 7 | signoff bench, test=workload |
| placed cells | about 35,000 | 63,528 after placement; 74,290 in the final layout, fill and taps aside, 8,259 of them antenna diodes | runs/second_full_pass.rst, scripts/eco_report.tcl |
| synthesised cells | at most 105,000 (1.5 x 70,000) | 58,373 | signoff size |
| utilisation | 45% at the floorplan | 45.04% at the floorplan, 49% after routing | run 6, run 10 finish stage |
| outline | W = 2H | 3,802.36 x 1,901.28 um core | run 6 |
| core-net transition | 1.2 ns | passed (signoff electrical) | signoff electrical |
| static IR drop | 3% per rail | 0.74% on VPWR and VGND (static, fed at the met5 pins) | signoff ir |
| routing, antenna, LVS | clean | passed | signoff routing, antenna, lvs |
| DRC | clean | passed (the kit's KLayout deck; SRAMs as black boxes, density not checked) | signoff drc |
| clock insertion at ss, SRAM pins against register mean | registers on port paths within 300 ps | 4.483 ns mean, 0.646 ns spread; SRAM pins -0.261 to +0.228 ns | scripts/clock_report.tcl |
| ECO revision budget | 3% of instances | 309 instances flagged (nets over 0.8 ns) of a 2,228 budget; hold +0.011 ns at 60 ps | scripts/eco_report.tcl |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 100% lines and branches, 29 of 30 and 20 of 20 | signoff, RTL 3b89ec9 |
| scan chains | eight, shifting | eight shift correctly on the final netlist | runs/own_checks.rst |
| control outputs after reset | never unknown | none unknown in six reset phases | runs/own_checks.rst |
| power at tt | none given | 207.24 mW, SRAMs at 6 mW each | signoff power |

The flow is one flat level, so the sign-off command's timing is already flat
timing and no separate flat-timing script is needed. SRAM timing rests on the
macro's typical-only Liberty view, so every figure through an SRAM is an
estimate.

## Running it

You need the tools of this machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, the sky130A PDK in
`$PDK_ROOT` with sky130_fd_sc_hd and sky130_sram_macros, `jq`, and the
project's sign-off command `signoff` (version 1.6d), which judges every
result. Murphi models additionally need the Debian package `rumur`.

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run signoff/ruian_scb.toml --only lock,design,bench,coverage,mutants`, the flow through scan stitching, the early sign-off run on the stitched database and the floorplan check |
| `make place` | synthesis and the own stages through detailed placement, each stage rebuilt only when the content of its inputs changes |
| `make timing` | setup at ss_100C_1v60 and hold at ff_n40C_1v95 on the placed database |
| `make check-floorplan` | the floorplan and scan target check |
| `make model` | the Murphi models of the slot protocol and the RMW pipeline |
| `make picture` | the layout picture |
| `make route` | clock tree, timing repair, global route with antenna repair, detailed route |
| `make eco`, `make gds` | two ECO rounds on extracted parasitics, then fill, final checks and the GDS |
| `make congestion-picture` | the global-route congestion map (doc/images/congestion.png) |
| `make handoff` | hand-off views under build/flow/handoff: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | everything above from a clean checkout, the sign-off command and the project's own checks |
| `make scan-shift`, `make x-check` | the scan shift simulation and the reset X check |
| `make clock-report`, `make eco-report` | insertion delay and skew with the SRAM pins, and what the ECO revision's limits would flag |

The test command that CI runs is `bash .ci/run`, which installs `jq` if it is
missing and calls `make test` with an empty `HOME`.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/scb_model.sv` | self-checking testbench and the port-level reference model |
| `model/*.m` | Murphi models |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/cases/`, `tests/faults/` | test inputs and deliberate faults |

## Status

Figures come from the runs named in the table. Run 10 is commit 1cc0a29 and
its RTL is commit 3b89ec9. Later commits change only the records, this file
and the ECO report's printout.

Closed: the specification and interface documents, the design review table,
the Murphi models (both pass), the full-size RTL with all ten SRAMs, the
testbench with both figures, line and branch coverage, the mutant bars, the
floorplan and scan check, and the base revision, which passed the sign-off
command in both modes and at every corner (run 10), with the scan shift
simulation, the reset X check, the clock report and the ECO report on its
final database. CI runs the function checks, coverage and mutants, the flow
through scan stitching, the early sign-off run and the floorplan check, in
about 9 minutes. The RTL is frozen at commit 3b89ec9 (runs/rtl_freeze.rst).
After the freeze, an RTL change needs a reason from a report, a review or a
failing test.

Open:

* The ECO revision (60 ps hold uncertainty, 0.8 ns transition) has not been
  started. The ECO report flags 309 to 436 nets over 0.8 ns on the base
  database, within the 3% instance budget.
* The placed design has 63,528 cells, 1.8 times the planned 35,000
  (runs/placement_trial.rst), and the routed one 8,259 antenna diodes.
* Hold slack at ff_n40C_1v95 is 38 ps, about 18 ps at the ECO revision's
  60 ps of uncertainty.
* 28 nets that synthesis named after the RTL source path
  (`booth_digit$func$...`) cannot be annotated from a SPEF by the own
  reports, which leave them without parasitics and count them.
* SRAM timing and power rest on the macro's typical-only view, so they are
  estimates. In the sign-off command's equivalence check, 173 of 27,686
  compare points rest on 20,000 random cycles rather than a proof.
* One mutant survives that no test at the ports can reach (a slot length
  that every allocation reloads before it is compared).
