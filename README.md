# Ruian-SCB

Ruian-SCB is the 802.11bd dual-carrier-modulation (DCM) and retransmission
combiner of a roadside unit. It takes four 10 MHz NGV channels of 6-bit LLR
beats, folds each BPSK-DCM upper-half LLR onto its lower-half twin, scales
each copy of a packet and adds it into one of five slots held in ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, so that the LDPC decoder receives
every copy combined with all earlier copies. An AHB-Lite port on the fabric
clock holds its configuration and counters. The block is one flat level,
`ruian_scb`, in sky130hd at an 80 MHz sample clock.

![Layout of ruian_scb, run 32](doc/images/layout_run32.png)

The picture is the final layout of run 32 (the base revision, commit
e13d414), made by `scripts/layout_picture.py` from its DEF: SRAMs in grey,
each unit in its own colour (key in runs/README.rst). Its clock tree is run
31's, doc/images/clock_tree_run31.png (`make clock-picture`), since run 32's
last ECO stage leaves the clock nets alone.

The block comes in two revisions with the same ports, pins, outline, macros,
clock tree, power grid and function. The base revision (40 ps hold
uncertainty, 1.2 ns core-net transition) is built by the flow. The ECO
revision (60 ps hold uncertainty, 0.8 ns transition) is a script on the
base's final database (`eco/`) with its own sign-off configuration. The
Status section below says which runs are signed off.

## Targets and results

Timing is the sign-off command's, on its own extraction with 5% OCV. The
base revision's figures come from run 32, built by the flow of commit
e13d414 (runs/register_crossings.rst); the ECO revision's from run 33, the
ECO script of commit 3d75a3b on run 32's database. Release 1.0's figures
come from run 13 (runs/base_closure.rst) and from its ECO revision, run 17
(runs/eco_revision.rst), unless the row names another source.

| target | specification | base revision, run 32 | ECO revision, run 33 | release 1.0: base run 13, ECO run 17 | from |
|---|---|---|---|---|---|
| setup at ss_100C_1v60, sample clock 12.5 ns | WNS >= 0 | +0.059 ns in func (shift +7.618 ns) | +0.097 ns in func (shift +7.627 ns) | +0.012 ns in func (shift +8.092 ns); ECO +0.036 ns | signoff slack |
| hold at ff_n40C_1v95 | WHS >= 0 with 40 ps (base), 60 ps (ECO) of uncertainty | +0.040 ns at 40 ps, both modes | +0.018 ns at 60 ps | +0.060 ns at 40 ps; ECO +0.040 ns at 60 ps | signoff slack |
| core-net transition | 1.2 ns (base), 0.8 ns (ECO) | passed at 1.2 ns | passed at 0.8 ns | passed; ECO passed at 0.8 ns | signoff electrical |
| clock nets for the ECO revision | none over 0.8 ns, since its tree is frozen | none over 0.8 ns (worst clock pin 0.682 ns at ss) | tree unchanged, worst clock pin 0.681 ns | none over 0.8 ns on run 13 | make eco-report |
| ECO instances added, resized or moved | at most 3% of the base's instances, fill and taps aside | budget 2,341 of 78,042 | 1,247 of 2,341 (sign-off goal; the own comparison counts 1,142 instances, each once) | 571 of 2,237 | scripts/eco_compare.tcl |
| hold buffers | under 8% of cell area (ECO revision) | not measured: the target is the ECO revision's | 2.66% | 0.37%; ECO 0.36% | scripts/eco_compare.tcl |
| throughput, sustained workload | 4.0 beats per cycle | 4.000 | 4.000 (bench passed, same RTL) | 4.000 | signoff bench, test=workload |
| latency, ingress to egress | at most 7 cycles | 7 | 7 (bench passed, same RTL) | 7 | signoff bench, test=workload |
| placed cells | planned 35,000, corrected to the measured size | 78,042 in the final layout, fill, taps and decap aside, 9,275 of them antenna diodes | 78,726 (684 added) | 74,583; ECO 74,841 | doc/spec.rst (Size and power), own count |
| synthesised cells | at most 105,000 (1.5 x 70,000) | 58,035 | same netlist | 58,332 | signoff size |
| outline | W = 2H at 45% starting utilisation; die 7.20e6 to 7.42e6 um2 | 3,824.32 x 1,912.16 um die (7,312,712 um2), unchanged | same | same | signoff goals, floorplan stage |
| static IR drop | 3% per rail | 0.66% (static, fed at the met5 pins; conservative, since the SRAM current is an upper bound) | 0.66% | 0.74% | signoff ir |
| routing, antenna, LVS, DRC | clean | passed (DRC: the kit's KLayout deck, SRAMs as black boxes, density not checked) | passed, same deck | passed, same deck | signoff |
| clock-pin slew at tt, port skew | 150 ps, 500 ps | 148.1 ps, 0.336 ns | 148.3 ps, 0.327 ns | 141.6 ps, 0.247 ns | signoff clocks |
| bench, coverage, mutants | every run, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 100% lines and branches, 29 of 30 and 20 of 20 | passed, same RTL | 12 of 12 runs, 100%, 29 of 30 and 20 of 20 (RTL 3b89ec9) | signoff |
| logic power at tt, `power_mw - macro_power_mw` | at most 87.0 mW (a goal of release 1.1) | 78.29 mW | 78.73 mW | 102.42 mW | signoff goals |
| power at tt | planned 30 mW of logic, corrected to the measured figure | 182.79 mW: 78.29 mW logic, 104.49 mW SRAMs (their view's 44.49 mW plus the 6 mW per macro that the power check adds, an upper bound) | 183.23 mW: 78.73 mW logic, 104.49 mW SRAMs | 206.91 mW: 102.42 mW logic, 104.49 mW SRAMs | signoff power |
| cell area | none given; release 1.1 bar: not above release 1.0 | 660,505 um2, not met | 671,276 um2 | 631,194 um2 | signoff placement |

The SRAM figure in the power rows is an upper bound: it is each macro's own
Liberty power plus the 6 mW per macro that the power check adds, so the IR
drop result is conservative by the same amount. The flow is one flat level,
so the sign-off command's timing is already flat timing and no separate
flat-timing script is needed. SRAM timing rests on the macro's typical-only
Liberty view, so every figure through an SRAM is an estimate.

## Running it

You need the tools of this machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, the sky130A PDK in
`$PDK_ROOT` with sky130_fd_sc_hd and sky130_sram_macros, `jq`, and the
project's sign-off command `signoff` (version 1.6d), which judges every
result. Murphi models additionally need the Debian package `rumur`, and
the mutant proof needs SymbiYosys (`sby`) with the Yices solver.

| command | what it does |
|---|---|
| `make test` | the CI test: `signoff run signoff/ruian_scb.toml --only lock,design,bench,coverage,mutants`, the flow through scan stitching, the early sign-off run on the stitched database and the floorplan check |
| `make place` | synthesis and the own stages through detailed placement, each stage rebuilt only when the content of its inputs changes |
| `make timing` | setup at ss_100C_1v60 and hold at ff_n40C_1v95 on the placed database |
| `make check-floorplan` | the floorplan and scan target check |
| `make model` | the Murphi models of the slot protocol and the RMW pipeline |
| `make picture` | the layout picture |
| `make route` | clock tree, timing repair, global route with antenna repair, detailed route |
| `make eco`, `make gds` | the base flow's three ECO rounds on extracted parasitics (clock nets over 0.7 ns buffered in the first), a last round for data nets over 1.15 ns (`flow/eco_slew.tcl`), then fill, final checks and the GDS |
| `make eco-revision-gds` | the ECO revision: three rounds of `eco/revision.tcl` on the base's final database (the first on the base sign-off run's parasitics), a last round for data nets over 0.77 ns (`flow/eco_slew.tcl`), fill and the GDS under build/revision_eco |
| `make congestion-picture` | the global-route congestion map (doc/images/congestion.png) |
| `make clock-picture` | the clock tree picture of the final database: clock wires, tree buffers, balancing pads and gates (doc/images/clock_tree.png by default) |
| `make handoff`, `make handoff REVISION=eco` | hand-off views of either revision (build/flow/handoff, build/revision_eco/handoff): GDS, abstract LEF, Liberty and SPEF for each corner, netlist, SDC for each mode |
| `make check-views REVISION=base` or `eco` | the views checked as an integrator would: LEF against GDS pins, the netlist with each mode and corner, the models against the block |
| `make signoff` | both revisions from a clean checkout: the base, its sign-off run and own checks, then the ECO revision, its sign-off run (`signoff/ruian_scb_eco.toml`) and own checks |
| `make eco-compare`, `make eco-picture` | the ECO revision against its base (macros, power grid, 3% budget, hold-buffer share), and a picture of its changes |
| `make cell-breakdown` | synthesised cells by unit, and the cells that layout adds |
| `make power-breakdown` | power by cell group and by unit from a sign-off run's per-instance table (`POWER_RUN`, default build/signoff_full), with the logic power that the power goal counts |
| `make scan-shift`, `make x-check` | the scan shift simulation and the reset X check |
| `make clock-report`, `make eco-report` | insertion delay and skew with the SRAM pins, and what the ECO revision's limits flag (clock nets included) |
| `make survivor-proof` | the proof that the surviving mutant is equivalent (SymbiYosys, k-induction) |
| `make *-fault` | each own check run on a deliberate fault, which it must fail |

The test command that CI runs is `bash .ci/run`, which installs `jq` if it is
missing and calls `make test` with an empty `HOME`.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/`, `model/scb_model.sv` | self-checking testbench and the port-level reference model |
| `model/*.m` | Murphi models |
| `constraints/` | SDC by clock and interface, modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the own OpenROAD stages and the hand-off views |
| `eco/` | the ECO revision: its SDC, script, stages and make targets |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configurations of both revisions, the specification's limits, the ECO revision's own limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/cases/`, `tests/faults/` | test inputs and deliberate faults |
| `tests/formal/` | the mutant equivalence proof |

## Status

Both revisions of this commit's design are signed off. Run 32, the base
revision, is the flow of commit e13d414 on the RTL of commit 17e2dc6, built
at 8 threads from run 31's database of the third base ECO round (the stages
before it had unchanged inputs); this commit's flow rebuilds its last ECO
stage to the same database (SHA-256 compared). `signoff run signoff/ruian_scb.toml
--record` on it gave SIGNOFF PASS with 29 checks passed
(runs/register_crossings_run32_signoff.txt). Run 33, the ECO revision, is
`make eco-revision-gds` of commit 3d75a3b on run 32's final database, and
`signoff run signoff/ruian_scb_eco.toml --record` on it, with the fault
script of commit 4457438, gave SIGNOFF PASS with 31 checks passed, both
faults among them (runs/register_crossings_run32_signoff.txt).
runs/signoff.csv holds the figures of both runs. On both, the scan shift
simulation (eight chains), the hand-off views' check (`make check-views`),
the clock report and the ECO report pass, and on run 33 the ECO comparison
with its base passes; the reset X check passes on the RTL. Release 1.0
(commit 08127f8) stays the released design.

Closed: the specification and interface documents, the design review table,
the Murphi models, the full-size RTL with all ten SRAMs, the register
crossings (snapshot counters and SLOTS from one sample cycle, the
configuration after a sample reset), the testbench with both figures,
coverage and the mutant bars, the floorplan and scan check, the netlist that
no longer depends on the checkout's path, the corrected planned size and
power (doc/spec.rst), both revisions of runs 32 and 33 signed off with their
hand-off views checked, release 1.0 with both revisions signed off (runs 13
and 17), and the integration notes (doc/integration.rst). CI runs the
function checks, coverage and mutants, the flow through scan stitching, the
early sign-off run and the floorplan check, in about 12 minutes.

Open:

* Release 1.1 is not built: no clean-checkout `make signoff` or `--release`
  has been run since release 1.0, and the integration notes' insertion
  delays, model figures and power are release 1.0's (runs 13 and 17).
* Run 32 holds 78,042 instances (fill, taps and decap aside) against release
  1.0's 74,583, and 660,505 um2 of standard cells against 631,194, with
  2,979 clock buffers and 9,275 antenna diodes. These are bars of release
  1.1, not of the sign-off limits, and are not met.
* Clock-pin slew at tt is 148.1 ps in run 32, 1.9 ps under the 150 ps limit.
* The last ECO stage of the base flow and of the ECO revision
  (`flow/eco_slew.tcl`) is not followed by an extraction of its own that
  reads the nets it buffers; only the sign-off run reads them. Run 33's
  first try missed the revision's 0.8 ns on two nets that its third round
  had buffered, its second try left a hold buffer on a long wire, and its
  fourth a clkbuf_16's fanout net behind one buf_8
  (runs/register_crossings.rst).
* The ECO revision's first round reads the base sign-off run's SPEF, whose
  header holds the date, so every new base sign-off run makes that round run
  again although nothing else changed.
* The placed design has 1.8 times the planned 35,000 cells; the specification
  states the measured size, which the delay mapping of synthesis and the
  ingress scale stage explain.
* The balancing pads form long chains, and the balancing target rises about
  0.2 ns in each ECO round, which moves the port budgets' reference register.
  The flow's own timing and sign-off disagree by up to 0.25 ns on port paths
  to clock gates, because each picks its own register at the mean arrival.
* SRAM timing and power rest on the macro's typical-only view, so they are
  estimates.
* One mutant survives that no test at the ports can reach (slot 4's length
  without its reset, which every allocation reloads before it is compared).
  `make survivor-proof` proves it equivalent by k-induction on the slot
  manager alone, with a zero-delay model of the clock-gate cell
  (runs/survivor_proof.rst); the proof does not cover the top level or the
  netlist.
* The testbench has no case for column 2's high-bank write enable held at 1
  (design review item P1: a later copy alone on a column whose E5 still
  holds the address of its second beat). That mutant survived the mutant
  check on the RTL of the power change; the sample that the check draws on
  this RTL does not contain it, so the miss stands.
* A testbench case outside the testbench's runs, one-beat packets sent right
  after start-up, showed the RTL freeing slot 0 after two timeouts where the
  reference model held it. Release 1.0's RTL does the same. It was not looked
  into further.
* The sign-off command runs at most 12 bench runs, so the register-crossing
  tests run inside the `registers` run.
