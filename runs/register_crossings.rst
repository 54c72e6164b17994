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
(1.362 ns, the timer's stale reading); the committed script, run again on the
same input in another folder, wrote a database with the same SHA-256.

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
