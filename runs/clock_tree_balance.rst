Clock tree balance on the first placed netlist
==============================================

The clock tree was built on ``build/flow/stages/8_detail_place.odb``, the
placement of the first full-size netlist, whose ingress loop still misses
setup by about 11 ns. ``clk_sample`` comes down the channel between columns 1
and 2 (x = 1,544.8 um) to the middle of the spine, crosses to the die centre
and feeds three branch buffers (columns 0 and 1, column 2, columns 3 and 4)
with one tap buffer for each column. The tree builder then built every tap
net, each gated net and ``clk_fabric`` with ``clock_tree_synthesis -clk_nets``.
The 20 SRAM clock pins were taken off before the tree and hung after it on
their column's tree, each through its own buffer fed from the net above the
nearest leaf buffer.

First tree
----------

In the first tree the clock gates were sinks of their column's tap, like the
registers. ``scripts/clock_report.tcl`` gave, at ss_100C_1v60 (late arrival of
the rising edge)::

  clk_sample registers ss_100C_1v60   10202    4.212    4.925    5.521    1.309
  clk_sample registers   525    4.212    4.331    4.417  clock_tap_0
  clk_sample registers  2992    4.938    5.058    5.145  clock_tap_3
  clk_sample registers   201    5.449    5.485    5.521  u_regs/u_sample/u_snapshot_gate/u_cell

Two causes add up. The taps carry from 242 to 2,992 sinks, so the tree
builder gives them different depths (tap 0 at 4.33 ns, tap 3 at 5.06 ns). A
gated register waits for the gate and a second tree below it, and the tree
builder does not balance the nets that it is given by list against each other.

Balancing
---------

Each column with clock gates now has a second tap for its gates, fed from the
same branch. After the trees are built, ``flow/cts.tcl`` times the design at
the slow corner and delays every group (a register tap, or the registers
behind one gate) that is early against the latest register tap, with a chain
of ``sky130_fd_sc_hd__clkbuf_4`` ahead of the tap or of the gate (two rounds,
a stage taken as 0.22 ns). Later gated groups are left as they are. The
spread at ss fell from 1.309 to 0.413 ns.

Clock-pin slew
--------------

Sign-off then found 28 clock pins over the 150 ps limit at the typical
corner (worst 197 ps). They sat on leaf nets that the tree builder had spread
over up to 770 um. A second pass copied the leaf buffer beside each group of
sinks more than 150 um from the rest, moved leaf buffers that stood far from
their sinks, placed each SRAM clock buffer no further than 300 um from its pin,
and delayed every group to the latest group of its clock. That cleared the
slew but doubled the spread on routed parasitics, and it is not in the flow
(see the record of the second pass). The last column of the table below is
that trial.

Results
-------

Figures from ``scripts/clock_report.tcl`` in ns on ``10_cts_repair.odb``,
placement parasitics. The first tree is read on ``9_cts.odb``, before timing
repair. Clock-pin slew is the worst at ss on the same parasitics.

=========================== ================ ================ ================
sinks, corner               first tree       balanced tree    split, trial
=========================== ================ ================ ================
clk_sample registers, ss    4.212 to 5.521   4.843 to 5.256   5.337 to 5.863
clk_sample registers, ff    1.531 to 1.987   1.723 to 1.894   1.898 to 2.067
SRAM pins against mean, ss  -0.612 to +0.198 -0.140 to +0.162 -0.121 to +0.252
clk_fabric registers, ss    2.301 to 2.944   2.733 to 2.939   3.039 to 3.223
clock-pin slew, ss          not read         0.380            0.210
hold buffers at cts_repair  794              508              601
=========================== ================ ================ ================

The insertion delay of about 5 ns at ss comes mostly from the trunk (2.6 ns
from the port to a tap). It is common to every register, so it costs setup
only through the 5% derate on the part that is not shared.

The figures here rest on placement estimates. The records of the two passes
give skew and slew on extracted parasitics, as sign-off measures them.
