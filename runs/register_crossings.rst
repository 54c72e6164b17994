Register crossings, runs 30 to 32
=================================

The RTL of commit 17e2dc6 mends two faults of the register crossings. A
snapshot now takes the seven counters that the slot manager feeds with the
events of its own cycle added, so that they and ``SLOTS`` come from one
sample cycle; and the sample side's acknowledge follows the configuration
request while its ready flag is low, so that a sample reset no longer loads
the held copy of the last handshake before it. The testbench's
``snapshot_alignment`` and ``reset_configuration`` tests fail on the RTL
before the mend (0d8839c) and pass on it:

.. code-block:: text

   old RTL: ERROR 2897.9 ns, cycle 232: bench: later copy: LATER_COPIES read 0x0 after SLOTS read 0x802, so the snapshot copied them in different cycles
   old RTL: ERROR 7366.8 ns, cycle 589: bench: round 1: TIMEOUTS read 4 at 20 clk_fabric cycles after ing_ready rose, expected 0 (1 before the reset)
   new RTL: PASS  bench        16 of 16 items passed

On the old RTL, rounds 1, 3 and 5 of ``reset_configuration`` fail and rounds
0, 2 and 4 pass, for each of eight seeds, which is the handshake parity that
decides the fault. The sign-off command runs at most 12 bench runs, so both
tests run inside the ``registers`` run, with both resets asserted between
tests. Synthesis gives 58,035 cells (run 28: 57,508).

Run 30: the new RTL on the unchanged back end
---------------------------------------------

Run 30 is the flow of commit 17e2dc6 from an empty build folder at 8
threads. Global route had no overflow and read -0.645 ns at ss after its
antenna repair; detailed routing ended with no violations after five
antenna rounds. The first ECO round split 10 clock nets over 0.7 ns into
halves (20 clkbuf_16) and met setup (+0.068 ns) and hold (+0.050 ns at ff)
in the flow's timing. The second round's extraction then read three clock
nets over 0.7 ns, which only the first round may buffer:

.. code-block:: text

   eco: clock net clknet_1_0_0_u_column_1\/e4_clock at 0.793 ns, sky130_fd_sc_hd__clkbuf_16 at its largest, left: only the first round adds clock buffers
   eco: clock net clock_slew_net_38450 at 0.856 ns, sky130_fd_sc_hd__clkbuf_16 at its largest, left: only the first round adds clock buffers
   eco: clock net clock_slew_net_168463 at 1.195 ns, sky130_fd_sc_hd__clkbuf_16 at its largest, left: only the first round adds clock buffers

The worst is a half of SRAM tap 2's first net: three clkbuf_4 loads from
y = 473 to 1,827 um and 58 antenna diodes that guarded the replaced wire,
spread over 0.67 x 1.80 mm. Net 38450 has four loads near x = 650 um and one
at x = 2,375 um, with its clkbuf_16 at the centre of all five. The ECO
revision stops on a clock net over its 0.8 ns limit, and 1.195 ns leaves
5 ps to the base's 1.2 ns. Run 30 was stopped there: its last ECO round
failed after saving its database, because the script file changed while
the round read it, and no sign-off run was made on it.

Run 31: clock nets cut into clusters
------------------------------------

In the first ECO round ``flow/eco.tcl`` now cuts the loads of a clock net
over 0.7 ns, whose driver is at its largest, by their median along the
longer side until no cluster is wider than 300 um. Each cluster gets a
clkbuf_16 at its centre, and a cluster further than 400 um from the driver
is reached through clkbuf_16 repeaters on the straight line. The antenna
diodes of those nets are removed before the incremental route starts (178
on 9 nets), and the round's antenna repair guards the new wires. Two tries
failed before this one:

1. The buffer's name was taken as given, but ``insert_buffer`` adds a
   suffix (``STA-0363 pin 'clock_slew_buf_1/A' not found``, then a
   TypeError). The name is now read from the new net's driver.
2. With the diodes removed during the incremental route, and again with
   them removed before it, ``repair_antennas`` crashed (signal 11 in
   ``RepairAntennas::setDiodeLoc``). It numbers a new diode by the count of
   diodes in the design, and after the removal that name belonged to an
   existing diode. The diodes with the highest numbers now take the freed
   names (175 renamed).

The first round added 126 clkbuf_16 for the 10 nets and 142 balancing pads,
and touched 1,306 cells. The second round's extraction read no clock net
over 0.7 ns:

.. code-block:: text

   eco: clock slew pass 1, 0 clock nets over 0.70 ns, 0 drivers upsized, 0 buffered
   eco: after hold repair, ss_100C_1v60 setup WNS 0.080 ns TNS 0.0 ns, hold WHS 0.092 ns TNS 0.000 ns
   eco: after hold repair, ff_n40C_1v95 setup WNS 4.296 ns TNS 0.0 ns, hold WHS 0.050 ns TNS 0.000 ns

Run 31 went on to the final layout. Its final database holds 78,040
instances (fill, taps and decap aside), 2,979 of them clock buffers and
9,275 antenna diodes, and 660,475 um2 of standard cells (run 28: 76,873,
2,900, 8,563 and 652,965). ``signoff run signoff/ruian_scb.toml --record
--out build/signoff_full`` on it (excerpt in
``register_crossings_signoff.txt``) gave SIGNOFF FAIL, with the 1.2 ns transition missed on one net (4 pins, 1.362 ns) and 28 checks passed. Every check but one
passed, LVS, DRC, routing, antenna, IR drop, clocks, slack, power and the
goals among them. The transition check failed on one net:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst u_ingress_2/eco_split_29422/A 1.362 ns (at most 1.2), u_ingress_2/hold9299/X 1.362 ns (at most 1.2)

``u_ingress_2/hold9299`` is a dlygate4sd3_1 that the base ECO's hold repair
put behind the port buffer ``input246``, and it drives the buf_8
``u_ingress_2/eco_split_29422`` 290 um to the east. Each ECO round sizes data
nets before its hold repair, so nothing sizes a delay cell's output after
it. Run 32 mends it.

=================== ================ ================
figure              run 28           run 31
=================== ================ ================
setup at ss         -0.009 ns        +0.059 ns
hold at ff          +0.010 ns        +0.040 ns
worst core slew     1.201 ns         1.362 ns
power at tt         180.77 mW        182.78 mW
logic power         76.27 mW         78.29 mW
cell area           652,960 um2      660,475 um2
wire length         6.14 m           6.24 m
synthesised cells   57,508           58,035
=================== ================ ================

The power breakdown of run 31 (``make power-breakdown``) gives 24.16 mW in
2,731 clock buffers (run 28: 22.26 mW in 2,675) and 78.29 mW of logic with
the SRAMs aside. The scan shift simulation (eight chains on the final
netlist), the reset X check and the hand-off views' check (``make handoff``
and ``make check-views REVISION=base``) pass on run 31. The clock report, the
ECO report and the ECO revision were not run on it.

Run 32: a last ECO round for the delay cells' nets
--------------------------------------------------

The base ECO's third round splits each data net over its bound whose driver
has no larger size with a buf_8 halfway to its loads, and only then repairs
hold. The delay cells that the first two rounds' hold repair placed have no
larger size, so in run 31 two of them, split halfway in the third round,
still drove about 290 um each: the extraction of the third round's database
read ``u_ingress_2/hold9299`` at 1.36 ns and ``hold9302`` at 1.35 ns, where
sign-off read 1.362 ns.

``flow/eco_slew.tcl`` is a fourth base ECO stage, ``16_eco_slew``, on the
extraction of the third round's database (``make eco``). It takes the data
nets over 1.15 ns, upsizes a driver whose family has a larger size, and puts
a buf_8 beside a driver that has none, so that the delay cell drives only the
buffer's input (a buffer of size 8 or more gets its buf_8 halfway to the
loads instead). It runs one pass: a first try with three passes read the two
nets over the bound again after each buffer, because the timer keeps the
extracted wire on the driver's side until the next extraction, and chained
three buf_8 behind each delay cell. That try was stopped during its detailed
route and not used.

Run 32 is the flow of commit e13d414 on the RTL of commit 17e2dc6, built at 8
threads from run 31's database of the third ECO round (the stages before it
kept, since their inputs did not change). The stage buffered the two delay
cells' nets and nothing else, in 328 s:

.. code-block:: text

   eco_slew: 2 drivers of data nets over 1.15 ns
   eco_slew: u_ingress_2/hold9299 (sky130_fd_sc_hd__dlygate4sd3_1) drives u_ingress_2/eco_split_net_29413, buffered beside it at (580.7, 983.4)
   eco_slew: hold9302 (sky130_fd_sc_hd__dlygate4sd3_1) drives eco_split_net_39414, buffered beside it at (783.6, 852.9)
   eco_slew: 0 drivers upsized, 2 nets buffered, 0 left
   eco_slew: 0 routing violations, places in build/flow/reports/eco_slew_drc.rpt

The stage's database was written by a version of the script whose only
differences are comments and a log line that read the buffered nets back
(1.362 ns, the timer's stale reading). The script of e13d414, run again on
the same input in another folder, wrote a database with the same SHA-256,
and so did the later scripts of 36f683f and b2de03e (made for the ECO
revision, run 33), each run as the flow's stage; the finish stage and
everything after it were therefore kept.

``signoff run signoff/ruian_scb.toml --record --out build/signoff_full`` on
run 32 (excerpt in ``register_crossings_run32_signoff.txt``) gave SIGNOFF
PASS: 29 checks passed, none failed. The transition check now passes at
every corner and in both modes. The figures are run 31's but for the two
buffers:

=================== ================ ================
figure              run 31           run 32
=================== ================ ================
setup at ss         +0.059 ns        +0.059 ns
hold at ff          +0.040 ns        +0.040 ns
core-net transition 1.362 ns, failed passed
power at tt         182.78 mW        182.79 mW
logic power         78.29 mW         78.29 mW
cell area           660,475 um2      660,505 um2
instances           78,040           78,042
IR drop             0.66%            0.66%
clock-pin slew, tt  148.1 ps         148.1 ps
port skew, ss       0.336 ns         0.336 ns
=================== ================ ================

Instances are counted by the own count of the final database, fill, taps and
decap aside: 2,979 clock buffers, 9,275 antenna diodes and 1,607
dlygate4sd3_1, as in run 31. The clock nets are run 31's, since the last
stage leaves clock nets alone. On run 32 the scan shift simulation (eight
chains on the final netlist), the reset X check, the hand-off views and
their check (``make handoff``, ``make check-views REVISION=base``: pins, and
32 figures at each corner within 0.005 ns), the clock report and the ECO
report pass. The clock report's summary:

.. code-block:: text

   clock      sinks     corner         count      min     mean      max   spread
   clk_sample registers ss_100C_1v60    8565    7.389    7.825    8.477    1.088
   clk_sample registers ff_n40C_1v95    8565    2.616    2.724    3.056    0.440
   clk_sample sram      ss_100C_1v60      20    7.495    7.859    8.114    0.618
   clk_sample sram      ff_n40C_1v95      20    2.542    2.732    2.824    0.282
   clk_fabric registers ss_100C_1v60     294    2.880    2.999    3.077    0.197
   clk_fabric registers ff_n40C_1v95     294    0.963    1.054    1.125    0.162

The ECO report on the sign-off run's parasitics flags what the ECO revision
must mend against its own limits: 3,717 pins on 621 nets over 0.8 ns (worst
1.140 ns), no clock net over 0.8 ns (worst clock pin 0.682 ns), and no hold
endpoint failing at 60 ps of uncertainty (worst +0.009 ns). Its 621 flagged
instances are 0.80% of 78,042, within the budget of 2,341.

Run 33: the ECO revision on run 32
----------------------------------

Run 33 is the ECO revision built on run 32's final database with ``make
eco-revision-gds`` at 8 threads, its first round on the parasitics of run
32's sign-off run. It took five tries.

First try, the ECO script as it stood at commit 0b297fc. The three rounds
took 1,462, 654 and 593 s. ``signoff run signoff/ruian_scb_eco.toml --only
electrical,slack`` on its final database passed slack (setup +0.120 ns,
hold +0.039 ns at 60 ps of uncertainty) and failed the revision's 0.8 ns
transition on four pins of two nets:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst eco_split_510038/A 1.334 ns (at most 0.8), eco_split_410037/A 1.333 ns (at most 0.8)

Both were buf_16 nets that the third round cut into halves, each half with a
buf_16 at its own centre. ``net5151`` ran 1.9 mm from ``wire5160`` at (3312,
691) to two loads 60 um apart near (1860, 1150), so each half's buffer sat at
its one load and the buf_16 still drove the whole trunk, twice. Commit
531bd44 gives such a net, whose loads lie further from the driver than they
spread, one buf_16 halfway to the loads' centre.

Second try, the script of 531bd44: rounds of 1,300, 654 and 596 s. The
finish stage's extraction read ``hold10011`` at 2.19 ns: a dlygate4sd3_1
that the third round's hold repair (an endpoint at +0.039 ns against its
0.040 ns margin) put halfway along a net of about 1.1 mm, so that it drove
about 570 um and the ten antenna diodes that the round's antenna repair then
added. No round after the third extracts its nets. This try was not signed
off.

Third try, commit 36f683f: the revision runs ``flow/eco_slew.tcl`` as a
fourth round on the extraction of its third round, with its own SDC and a
bound of 0.77 ns, and a cell with a pin on a clock net keeps its size. The
three rounds' inputs had not changed, so they were kept. The fourth round
found 203 drivers of data nets over 0.77 ns, most of them between 0.77 and
0.8 ns, since the rounds size against 0.8 ns itself, and in its one pass
upsized 112 and buffered 91 (``hold10011`` among them), in 653 s. The finish
stage's extraction then read 18 pins over 0.8 ns, on nets ahead of cells
that the pass had upsized: ``u_slot_manager/_09465_`` at 0.94 ns ahead of
an xor2 made xor2_4, ``u_egress_3/_0827_`` at 0.88 ns ahead of a nand4_4,
and a register's net at 0.83 ns. Upsizing changes no wire, so the timer's
reading after it holds; commit b2de03e lets the round read its violators
again, up to four passes, and leaves a driver that got a buffer out of the
later passes, since its reading is stale until the next extraction. This
try was not signed off.

Fourth try, commit b2de03e: the same round with up to four passes. Pass 2
found 4 drivers (three upsized, one buffered), pass 3 none: 115 drivers
upsized and 92 nets buffered, 299 cells changed. ``signoff run
signoff/ruian_scb_eco.toml --record --out build/signoff_eco`` passed every
check that ended before it was stopped (slack, frozen, antenna, placement,
bench and 12 more) and failed the transition on one net:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 16 pins over; worst fanout_55862/A 0.8918 ns (at most 0.8), fanout_56863/A 0.8906 ns (at most 0.8)

The round had given the clkbuf_16 ``fanout_80887``, whose 14 fanout buffers
spread over 0.7 x 0.4 mm, one buf_8 halfway to their centre, which then drove
nearly all of the wire with half the strength. Commit 3d75a3b gives a driver
that is a buffer of size 8 or more buf_16s, as the revision's rounds do: one
halfway to a trunk's cluster, or one at the centre of each half of spread
loads. The run was stopped after the failure, before it wrote its record.

Fifth try, commit 3d75a3b: the fourth round upsized 115 drivers and
buffered 92 nets, the clkbuf_16's fanout net now with a buf_16 at the centre
of each half of its loads; it changed 313 cells. The finish stage's nominal
extraction read no net over 0.83 ns, and the ECO report on sign-off's
parasitics flags nothing against the revision's limits (worst clock pin
0.681 ns, worst hold +0.018 ns at 60 ps). The first full ``signoff run
signoff/ruian_scb_eco.toml --record`` on it passed 30 checks, electrical,
slack, frozen, LVS and DRC among them, and stopped on the project's own
fault build:

.. code-block:: text

   ERROR faults       1 of 2 items passed, 856 s
           error eco_slow_net: the fault's build failed, which is no catch (...): Error: eco_slow_net.tcl, 74 fault: no net found whose transition lands between 0.85 and 1.1 ns

``tests/faults/eco_slow_net.tcl`` shrank the driver of one of the 200
slowest buffer-driven nets to buf_1 or buf_2, and on this revision none
landed between 0.85 and 1.1 ns. It now tries every smaller size on every
such net, slowest first, and on run 33 picks ``net4294`` (``wire4303``,
buf_12 made buf_8) at 1.052 ns, in about a minute. The second full
run, with the script of commit 4457438 (``register_crossings_run32_signoff.txt``),
gave SIGNOFF PASS with 31 checks passed, both faults among them, and wrote
the revision's figures to ``runs/signoff.csv``.

=========================== ================== ==================
figure                      run 32, base       run 33, ECO
=========================== ================== ==================
setup at ss                 +0.059 ns          +0.097 ns
hold at ff                  +0.040 ns (40 ps)  +0.018 ns (60 ps)
core-net transition limit   1.2 ns, passed     0.8 ns, passed
nets over 0.8 ns            621 (3,717 pins)   0
power at tt                 182.79 mW          183.23 mW
logic power                 78.29 mW           78.73 mW
cell area                   660,505 um2        671,276 um2
instances                   78,042             78,726
clock-pin slew, tt          148.1 ps           148.3 ps
port skew, ss               0.336 ns           0.327 ns
IR drop                     0.66%              0.66%
=========================== ================== ==================

``make eco-compare`` passes: macros and power grid unchanged, 684 instances
added, 448 resized and 200 moved, 1,142 touched (each once) against the
budget of 2,341, and hold buffers 2.66% of the cell area. The sign-off
command's budget goal counts 1,247 (cells added, resized and moved summed).
The scan shift simulation on the revision's netlist, the clock report and
the hand-off views' check (``make handoff REVISION=eco``, ``make
check-views REVISION=eco``: pins, and 32 figures at each corner within
0.005 ns) pass. ``doc/images/eco_changes_run33.png`` marks the changed
cells (``scripts/eco_picture.py``): added red, resized blue, moved alone
green.
