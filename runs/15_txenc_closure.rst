Top closure: grid over the partitions, output stage, margins, clock leaves
==========================================================================

Record 14 left the top with three misses: output setup on up_out[201],
hold at FF on three dtu_data inputs, and a static drop of 3.20% against the
top's 2.0% share. This record gives the cause of each, the fix, and the
three tops that were built on the way. The partition is unchanged. Its
flow files have not changed since record 14, and the runs below rebuilt it
to the same figures.

Causes
------

**IR drop.** The ir check hands each partition's power to the grid solver
as the power of one instance. The solver draws that current at the middle
of each of the partition's M6 supply pins, 20 pins a rail, at the centre
line of the partition. The segments of the current report of record 14
show it arriving along the M6 pins from the nearest top M7 strap, 3.7 um
away for VDD:

.. code-block:: text

   M6,51.1400,9.6570,M6,54.8420,9.6570,2.228e-03
   M6,51.1400,9.6570,M7,51.1400,9.6570,1.839e-03

The partitions draw four fifths of the top's current (4 x 51.5 mW of
253 mW). Solver runs on record 14's routed top, with its power, separated
the parts:

============================================== ========== ==========
Grid on record 14's routed top                  VDD        VSS
============================================== ========== ==========
as routed (sign-off, record 14)                 3.20%      2.52%
M7 strap over each partition's centre line      2.14%      1.80%
and M8, M9 at 0.6 of their resistance           1.63%      not run
M7 strap, and M7 at half its resistance         2.03%      not run
============================================== ========== ==========

So a third of the drop lay in the M6 between the nearest strap and the
middle of each pin, and most of the rest in M8 and M9 (1.6 um every 8 um,
0.4 ohm a square). The top now has a VSS and VDD pair of M7 straps over the
centre line of each column of partitions, on a pitch of 10.812 um that fits
between the two centre lines, and M8 and M9 straps of 1.9 um every 6 um,
as wide as the rules allow with 1.1 um between them
(``flow/txenc/pdn.tcl``). The bump points were written again from the new
M9 straps (``make txenc-bumps``), under the same bumps. On the placed top
with record 14's power the solver read 1.38% (VDD) and 1.19% (VSS).

**Output setup.** up_out[201]'s register lay 230 um from its east pin, and
its QN also drove its scan chain's next link through a BUFx6f 54 um away,
so QN carried 21.8 fF and slewed at 215 ps. Its path lost 130 ps against
up_out[75], which lay as far away. The output slack of record 14 falls with
the register's distance from its pin:

=================== ========== ===================
Distance to pin     registers  worst slack at SS
=================== ========== ===================
under 50 um         136        +387.7 ps
50 to 100 um        77         +290.2 ps
100 to 150 um       30         +216.4 ps
150 um and more     13         -22.2 ps
=================== ========== ===================

The placement script now pulls every stage-2 register that lies more than
100 um from its pin toward the pin, to 100 um (``PORT_REGISTER_REACH``),
before the scan chains are stitched by location. It moved 42 registers.
Stage 1 stays where the placer puts it: its worst input path kept 195 ps.

**Hold at FF.** The flow repairs hold for the last time at global route.
The repair reached +12 ps, global route read +9.4 ps after legalization,
the routed top +0.5 ps and sign-off -0.96 ps, a gap of 13 ps. The top's
hold margin is now 20 ps.

First top
---------

The first top with these three changes (commits 053c8ed and c1aea7d) was
built from the floorplan in the clone of record 14, on that record's
partition. Global route had no overflow and read +14.5 ps of setup and
+20.0 ps of hold. Detailed routing took 42 minutes and ended with no
violation, and the flow's final report read +26.1 ps of setup and +5.2 ps
of hold. Sign-off (run without ``--record``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 60 s
           fail slew/func/SS: 2 pins over; worst u_passthrough.up_out[85]$_DFF_P_/D 0.3302 ns (at most 0.32), _19511_/Y 0.3269 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 291 s
           fail slew/func/TT: 78.647 ps (at most 60), u_merger.read_pointer_q[15]$_SDFFE_PP0P_/CLK; 2 of 4135 pins over
   PASS  drc          3 of 3 items passed, 1329 s

Slack passed (+24.3 ps setup at SS, +7.3 ps hold at FF), and ir passed at
1.37% (VDD) and 1.29% (VSS), its worst node now a clock buffer of the
queue column and no longer a partition. The slack and ir checks failed
only on their pending rows, which nothing failed under any more. drc
passed with the wider M8 and M9 straps. Flat timing read -2.7 ps of setup
at SS on a path inside u_pair2.

Three new misses followed, each from a class of net:

**Slew on the channel's long nets.** The stage-1 to stage-2 net of
up_out[85] runs 73 um from an INVx1 to the moved register. Global route
read 235 ps on it and the routed top 330 ps. Over all pins, the routed slew
was about that of global route (median ratio 0.99 over the pins above
200 ps), but on the long nets of the horizontal channel it was up to 1.49
times as high. Global route must therefore hold them 33% under the 320 ps
limit, and the slew margin is now 40% (it was 20%).

**A clk_core leaf 105 um long.** clkbuf_leaf_90_clk_core_regs drove ten
queue registers beside it and u_merger.read_pointer_q[15], 105 um away. The
tree builder fills its leaves by count. ``flow/txenc/split_leaves.tcl``,
which hangs registers more than 25 um from their leaf's driver on a BUFx4f
of their own, now covers clk_core as well as clk_up. Eight clk_core
registers lay that far out.

**The partition clock feed.** The flat path inside u_pair2 has its launch
clock on the partition's register tree and its capture clock on a gated
branch, which part at the partition's clock pin. u_pair2's feed had no
repeater in its 118 um, so the wire from the feed's root into the pin
counts on each branch, derated late on one and early on the other. Its
first buffers read 104.0 ps (launch) and 94.1 ps (capture), and the path
read 6.6 ps worse flat than in the partition alone (+3.9 ps). Each feed now
ends with a BUFx16f beside the partition's pin.

Trial top with the three fixes
------------------------------

A top with the first two fixes (commit 0e27138) was stopped in detailed
routing once the third was found, and no figure is taken from it. The
three fixes (commits 0e27138 and 7df794a) went into a top built from
synthesis in a separate clone, in flow variant fd, on record 14's
partition views. Global route had no overflow and read +16.3 ps of setup
and +19.6 ps of hold, and no slew over the 40% margin. The tree split 14
leaves' far registers (six on clk_up, eight on clk_core), and each feed
gained its last repeater beside the partition's pin. Detailed routing
ended with no violation, and the flow's final report read +28.7 ps of
setup, +11.0 ps of hold and no slew violation. Its sign-off run
(``-D top_results=`` the variant, without ``--record``) passed 28 checks,
drc, clocks, electrical, slack and ir among them. It failed only record,
whose figures moved from record 14's row by more than the allowed step
(cell area 3,391.8 against 3,065.4 um2), as a run without ``--record``
must. Flat timing in func mode read +9.0 ps of setup at SS and +3.8 ps of
hold at FF.

Closing run
-----------

``make signoff`` ran in a fresh clone of commit ee47bc1, with build/ empty,
at 4 threads for placement and the tree and 8 for routing and the ECO
stage, beside the trials above. The three fixes (up to commit 7df794a)
reached the clone by ``git pull`` while the partition was routed, before
any top stage started. None of those commits changes a file that the
partition's stages read. The partition took 2 hours 10 minutes to its
views (detailed routing 61 minutes), and the top 1 hour 16 minutes more
to its sign-off verdict (detailed routing 38 minutes). The project's own
checks then ran in five groups side by side and took 9 minutes. The whole
recipe ended without a failed target.

The partition's results equal record 14's figure for figure (setup
+3.9 ps, hold +3.8 ps, 17,631 cells). The top's global route database
equals trial fd's (sha1 db5700867a), and its sign-off figures equal fd's.

``signoff run signoff/line_pair.toml --record``:

.. code-block:: text

   SIGNOFF PASS line_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/txenc.toml --record``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS txenc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

lock is not applicable in the clone, which has no locked copy to compare
with. It passes in the working checkout.

========================== ============================= =========================
Figure (top)               record 14                     this run
========================== ============================= =========================
verdict                    SIGNOFF FAIL (slack, ir)      SIGNOFF PASS
setup slack, SS            -22.2 ps (up_out[201])        +30.9 ps (up_out[75]);
                                                         +40.8 ps on clk_core
hold slack, FF             -0.96 ps                      +9.1 ps
hold slack, SS             +11.5 ps                      +32.7 ps
worst slew, SS             286.4 ps                      248.1 ps
clock slew, TT             59.5 ps against 60 ps         29.3 ps
port-register skew         33.1 ps (clk_core),           27.2 ps (clk_core),
                           40.1 ps (clk_up)              30.1 ps (clk_up)
clock skew, SS             77 ps                         52 ps
clock arrival, clk_core    453, 338, 274 ps              472, 351, 282 ps
(SS, TT, FF)
static IR drop             3.20% (VDD), 2.52% (VSS)      1.36% (VDD), 1.49% (VSS)
power, TT workload         252.9 mW                      253.4 mW
placed cells               18,867                        22,610
cell area                  3,065.4 um2                   3,391.8 um2
wire length                288,780 um                    296,412 um
========================== ============================= =========================

Most of the 3,743 cells more are hold buffers for the 20 ps margin (3,826
inserted after the tree) and the slew repair of the 40% margin (304
buffers on 168 nets at global route). Timing,
power and IR drop rest on the fakeram models, which have a typical view
only, so they are estimates.

The project's own checks on the same databases, all passed:

======================================= ==========================================
Check                                   Result
======================================= ==========================================
flat timing, both levels' SPEF          func SS setup +9.0 ps, hold +20.3 ps;
                                        func FF hold +3.8 ps; shift SS hold
                                        +23.1 ps; shift FF hold +8.4 ps
scan shift                              partition 2 chains, top 12 chains (17,889
                                        stages) pass; each cut copy fails
four-state reset, SLVT share            pass; 3.02% and 0.00%
channels, floorplans, port registers    12.000 um; both pass; partition mean
                                        4.37 um, worst 7.03 um
withdrawn shape                         none in 142 files
latency                                 3 and 3 cycles on the RTL and both
                                        netlists; the fault copy fails
hand-off views and their comparison     pass; views read the top 21.9 ps (SS
                                        setup) to 5.2 ps (FF hold) better than
                                        flat timing
======================================= ==========================================

``make model`` and ``make model-faults`` ran in the working checkout in the
same session and passed. ``signoff/pending`` holds no row.

The top's routed database met every check, so ``make signoff`` runs no ECO
stage at the top, and ``make txenc-eco`` was not run.

A later ``signoff run signoff/txenc.toml --release`` on the same database,
in the clone, ended ``SIGNOFF PASS txenc: 29 passed``, record among them.
The partition's release run of record 14 was made on a database that this
run rebuilt to the same figures.

What this run does not show
---------------------------

- The ir check draws each partition's current at the middle of its M6
  pins. The M7 pairs over the partitions' centre lines meet those points,
  while a partition draws its current along the whole pin, so the top's
  real drop over the partitions is likely lower than 1.36%. No check here
  models the partition's current spread over its pins.
