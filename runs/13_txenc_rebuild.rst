txenc rebuilt on the routed partition's views
=============================================

The top was built again from synthesis (commits c843450 to 54958b2) on the
views of the partition's third route (record 12), written from its routed
database one corner a session. A trial on views written from the
partition's clock-tree stage came first, to try the new scripts while the
partition routed. Its LEF differed from the routed one in the extent of
every obstruction (the routed partition reaches 0.14 um from its edges,
the clock-tree one 1.06 um), so the top could not keep it.

Port registers
--------------

The first trial moved every port register beside its pin, 740 of them, the
two pass-through stages included (mean distance 105.9 um before, worst
324.8 um). Global routing then overflowed at both ends of the horizontal
channel, where the 512 pass-through registers filled the 12 um channel
beside their pins, and it had not converged after 30 minutes of extra
iterations:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 23/30

Of the 12,708 entries of its congestion report after 15 iterations, 6,036
lay in the 20 um squares at x = 0 to 40 and 300 to 340 um, y = 100 to
140 um, the two ends of the channel. The
pass-through stages now stay where the placer puts them
(``PORT_REGISTER_SKIP``), and their output budget, which up_out[75] missed
by 22 ps in record 11, is helped by the clk_up roots below instead. The
other 228 port registers moved (mean 59.6 um before, worst 218.2 um), and
global routing had no overflow.

Clock trees
-----------

clk_up has a root buffer at the centre of each of two groups of its
registers. Split at the die's middle, the first trial's west group reached
from the column's west edge to its centre, and a repeater that
``repair_clock_nets`` put on one of its leaves drove registers 70 um apart
past the 60 ps clock-slew limit. The groups are now split where they come
out tightest along x (99 and 413 registers), and ``repair_clock_nets`` is
no longer used. One BUFx4f ahead of the west root brought the two within
2 ps (386.2 and 387.8 ps at SS).

clk_core: each partition's feed has BUFx16f repeaters every 80 um along the
port strip and down the channel beside its pin (one or two of them), and
then ``balance_clocks.tcl`` balanced the feeds and the top's tree:

.. code-block:: text

   u_pair1 before balancing: registers 109.7 ps after the top's at SS, 88.5 ps at FF
   u_pair0 before balancing: registers 41.8 ps after the top's at SS, 39.8 ps at FF
   top registers: 3623, mean clock arrival 523.6 ps at SS and 275.1 ps at FF
   view insertion delay: 272.3 ps at SS, 175.0 ps at FF
   u_pair0 after balancing: registers -21.2 ps after the top's at SS, 19.0 ps at FF
   u_pair1 after balancing: registers -20.5 ps after the top's at SS, 33.5 ps at FF
   u_pair2 after balancing: registers -18.3 ps after the top's at SS, 34.7 ps at FF
   u_pair3 after balancing: registers -24.3 ps after the top's at SS, 30.1 ps at FF

``repair_clock_nets`` had taken 270 ps to a south partition with its small
repeaters every 50 um, and a single 150 um wire 224 ps of slew at its pin.
The top's registers now run at about 524 ps at SS, where record 11 had
397 ps, since the south partitions' registers cannot run earlier.

Each queue macro is now clocked from the net two levels above its nearest
register's leaf, a tree level ahead of its registers. In the top of the
first trial, routed and timed by sign-off with the partition's earlier
views, three write-data inputs of queue macro 0 still missed hold at FF by
3.0 ps beside their registers. Hold repair after the tree inserted 1,149
buffers, where the previous clocking of the macros needed 1,908.

``flow/txenc/port_skew.tcl`` moves port registers of the free tree that lie
more than 30 ps from the mean. In that same trial sign-off found
u_merger.pre_valid 68.8 ps after the mean of the port registers, against
50 ps. Its leaf drives a long wire to the south pins, no other free leaf
lies within 25 um, and a BUFx12f of its own beside the leaf's driver
brought it from 544.4 to 528.2 ps at the tree step, against a mean of
490.8 ps.

Routing
-------

Hold repair at global route added 328 buffers. Global routing had no
overflow and setup stood at +24.6 ps. Detailed routing took 2,538 s at 8
threads, with the partition's ECO routing beside it, and ended with no
violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Took 2538 seconds: detailed_route ...

The flow's final report read +14.9 ps of setup at SS, with the worst slew
0.6% under its limit.

Sign-off of the top
-------------------

``signoff run signoff/txenc.toml --record``, with the partition after its
ECO (record 12):

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 277 s
           fail slew/func/TT: 94.059 ps (at most 60), u_passthrough.up_out[201]$_DFF_P_/CLK; 6 of 4135 pins over
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN txenc (not signed off): 27 passed; open: clocks, levels

Every other check passed, among them slack, electrical, structure, macros
(the LEF is the partition's), ir, drc (175 of 875 windows), lvs, gatesim,
equiv, crossings, coverage and mutants. levels ran at the start, while the
partition's own run of the same GDS was still going, and an ``--only
levels`` run afterwards read that run's verdict, SIGNOFF OPEN.

========================== ============================= =========================
Figure                     record 11                     this run
========================== ============================= =========================
setup slack, SS            -21.8 ps (up_out[75])         +16.6 ps
hold slack, FF             -3.1 ps (queue macro 0)       +2.4 ps
clk_up port skew           98.8 ps against 62.5 ps       within the limit
clock slew at TT           198 ps, 83 pins               94.1 ps, 6 pins
slew on long nets, SS      392 ps, 29 pins               within the limit
flat setup, SS             -21.8 ps                      +16.6 ps
flat hold, FF              -13.9 ps                      -0.1 ps
static IR drop             1.30% (VSS), limit 2.5%       1.48%, limit 2.0%
power, TT workload         46.5 mW                       46.9 mW
clock latency, SS          397 ps                        454 ps
placed cells (top)         18,643                        19,109
cell area (top)            2,950.3 um2                   3,080.2 um2
coverage                   99.4% and 99.2%               99.4% and 99.2%
mutants                    30 of 30, 17 of 20            30 of 30, 17 of 20
========================== ============================= =========================

Power and IR drop take the partitions and the queue macros at what their
Liberty and the specification's 6 mW per queue macro state, so they are
estimates.

The clock slew miss sits on one clk_up leaf, clknet_3_3__leaf_clk_up_west,
whose cluster joins fourteen stage-1 registers at x = 5 to 37 um with
up_out[201] at x = 117 um. The top's tree builder has no limit on a
cluster's diameter; CTS_CLUSTER_DIAMETER would split it, and needs a new
tree and route.

Flat timing and the views
-------------------------

``make check-flat-timing`` timed both levels' final netlists with both
SPEFs:

.. code-block:: text

   flat_timing: func   SS     hold        15.5         0.0
   flat_timing: func   SS     setup       16.6         0.0
   flat_timing: func   FF     hold        -0.1        -0.1
   flat_timing: shift  SS     hold        30.9         0.0
   flat_timing: shift  SS     setup      457.2         0.0
   flat_timing: shift  FF     hold         4.6         0.0
   flat_timing: FAIL: negative slack: hold func FF -0.1 ps

The one endpoint lies inside u_pair2, from u_fifo_a.g_word[14].word[4] to
the scan input of u_fifo_a.write_pointer[0], where the partition alone
reads +7.0 ps. Hold inside a block thus reads 7.1 ps worse flat here, more
than the 4 to 6 ps that the ECO stage's 5 ps hold margin allowed for.

``make handoff-compare`` timed the top with the partition's hand-off
Liberty against the same flat timing:

.. code-block:: text

   compare_views: corner check    views ps   flat ps  views - flat ps
   compare_views: SS     setup        16.6      16.6              0.0
   compare_views: SS     hold         16.6      15.5              1.1
   compare_views: FF     setup       244.0     230.0             14.0
   compare_views: FF     hold          2.4      -0.1              2.5

The views read setup at SS as flat timing does. At FF they read 2.5 ps
better on hold and 14 ps better on setup, where the FF setup paths have
over 200 ps to spare. The hold difference is of the size that the tool
notes give for a block timed flat against alone (4 to 6 ps); the paths
were not compared one by one in this run.

Own checks on these databases
-----------------------------

All passed: the scan shift of all twelve chains of the top and both of the
partition, with each failing on a cut chain; four-state at both levels;
SLVT (partition 3.1%, top 0.0%); channels (12.000 um); the floorplan checks
of both levels; the withdrawn-shape check (259 files, and every hand-off
view); both latencies on the RTL and on the routed netlists (table read
3 cycles in 16 of 16 reads, swap 3 cycles in 8 of 8 selects); and the
hand-off views of both levels (12 views each, LEF on the planned layers).
The top's floorplan check expected only the synchronizer's plain flops and
failed on the scan pipeline's 16; it now counts both.
