Closing run from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit 4b06ae3, with build/
empty, at 4 threads for placement and the tree and 8 for routing and the
ECO stage. The top's slew margin (commit 7ad863b) and the removal of the
pending rows that this run closed (commits 6e67241 and 502328a) reached the
clone by ``git pull`` before the stages and sign-off runs that read them
started. The first top was stopped in detailed routing for the clock-gate
slew described below, and after commit 25b5155 the rest of the recipe ran
from the top's tree step on, with the partition's results kept. None of
the later commits changes a file that the partition's stages read, so the
clone at 25b5155 rebuilds the same partition. Its results equal those of
the trials below at the same thread count (global route +15.6805 ps setup
and +10.0029 ps hold in both), and the top's tree and global route equal
those of the trial variant fx to the bit.

Changes and the trials behind them
----------------------------------

**Fanout limit at placement repair** (``flow/line_pair/resize.tcl``). The
partition's slew miss at FF was one class of net, the high-fanout nets that
placement repair left alone (one BUFx10 drove 109 loads). With
``set_max_fanout 32`` ahead of placement repair, the repair split 165 nets
with 292 buffers. A trial from global placement (variant fo) reached global
route with no overflow, +15.7 ps of setup and +10.0 ps of hold, where the
previous build had +14.4 ps and +9.4 ps. Three nets above 32 loads were
left for the ECO stage, which split them.

**Hold margin of the partition's ECO stage**: 12 ps instead of 5 ps, since
flat timing read hold 7.1 ps worse inside a partition than the partition
alone (record 13).

**clk_up leaves** (``flow/txenc/split_leaves.tcl``). A trial tree with
``CTS_CLUSTER_DIAMETER = 50`` and ``CTS_CLUSTER_SIZE = 10`` (variant cd)
changed nothing on clk_up: the builder clusters a net of 99 sinks by buffer
capacitance only, and the leaf still spanned 112.5 um:

.. code-block:: text

   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 10 and with maximum cluster diameter of 50.0 um.
   [INFO CTS-0035]  Number of sinks covered: 99.

Registers more than 25 um from their leaf's driver now move to a BUFx4f of
their own, fed from the net above the leaf. In the trial (variant sl, on
the previous views) six buffers took the far registers, and the widest
clk_up leaf spanned 47.3 um, where six leaves had spanned 43.8 to 112.5 um.
Routed with no violation, sign-off's clocks check of that trial passed
(worst clock slew 32.3 ps at TT, against 94.1 ps in record 13), and slack
passed (+35.3 ps setup, +2.5 ps hold).

**Slew margin of the top**: 20% instead of 10%. The same trial failed
electrical on two pins of one net, an INVx1 driving 50 um of wire in the
horizontal channel:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 99 s
           fail slew/func/SS: 2 pins over; worst place3543/A 0.3283 ns (at most 0.32), _19776_/Y 0.325 ns (at most 0.32)

Its worst slew read 10.7% under the limit at global route and 2.6% over it
once routed, a gap of 13.3%. Global route with the new margin (variant
sl2) read its worst slew 12.6% under the limit.

The partition
-------------

Placement repair split 165 nets with 292 buffers, and global route had no
overflow. Detailed routing took 63 minutes and ended with no violation. The
flow's final report read +20.1 ps of setup and +1.4 ps of hold before the
ECO stage.

The ECO stage found one slew and three fanout violations and split them
(6 buffers), swapped one cell's threshold voltage for setup, and added 135
hold buffers to bring hold to 12 ps against the final extraction:

.. code-block:: text

   eco: after repair
   worst slack max 17.0
   worst slack min 12.0
   eco: 275 nets to route again
   eco: 17712 nets lose their wires and are routed again along their global routes
   [INFO DRT-0199]   Number of violations = 0.

Routed again along the global routes, the partition read +3.9 ps of setup
and +1.8 ps of hold in the flow's final report. Dropping every wire, the
clock nets' among them, moved setup by 13 ps and hold by 10 ps, far more
than in record 12. The worst hold path after it runs from u_scaler to the
output buffer's entry registers, which sit behind their own clock gates on
the far side of the tree. A trial of the stage that keeps the wires of
every clock net whose pins did not change is recorded below.

``signoff run signoff/line_pair.toml --record`` on the ECO's database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 99 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  clocks       10 of 10 items passed, 562 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  drc          3 of 3 items passed, 728 s
   PASS  mutants      2 of 2 items passed, 792 s
   SIGNOFF PASS line_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

lock is not applicable in the clone, which has no locked copy to compare
with. The lock check passes in the working checkout. A later ``signoff run
--release`` on the same database ended ``SIGNOFF PASS line_pair: 28
passed``, record among them.

========================== ============================= =========================
Figure                     record 12                     this run
========================== ============================= =========================
verdict                    SIGNOFF OPEN (slew at FF)     SIGNOFF PASS
setup slack, SS            +19.5 ps                      +3.9 ps
hold slack, FF             +7.0 ps                       +3.8 ps
hold slack, SS             not recorded                  +20.3 ps
slew at FF                 326.8 ps on 27 pins           within the limit
clock slew, TT             not recorded                  58.8 ps against 60 ps
port-register skew         16.3 ps                       13.8 ps
static IR drop (VDD)       0.83%                         0.50% (3.5 mV)
power, TT workload         51.5 mW                       51.5 mW
placed cells               not recorded                  17,631
cell area                  2,688.7 um2                   2,715.6 um2
clock arrival SS, TT, FF   283, 213, 174 ps              285, 215, 176 ps
coverage                   100% and 100%                 100% and 100%
mutants                    29 of 30, 19 of 20            29 of 30, 19 of 20
========================== ============================= =========================

Timing, power and IR drop rest on the fakeram models, which have a typical
view only, so they are estimates.

The top
-------

The first attempt at the top in this clone was stopped in detailed
routing. Its global route read a slew of up to 334 ps at SS, against
320 ps, at the clock pins of sixteen clock gates of the merger:

.. code-block:: text

   u_merger.g_pair[3].g_entry[5].u_gate.u_icg/CLK  320.00  334.26  -14.26 (VIOLATED)

The gate moves after the tree had put them on clknet_3_2__leaf_clk_core_regs,
an upper net of the tree that already drove ten leaf buffers, from a driver
106 um away. A gate now takes only a net whose driver lies within 60 um
(commit 25b5155). Rebuilt from the tree step with that change (the clock
tree and global route equal the trial variant fx to the bit), the gated
branches ran at 389 to 426 ps at SS against the free registers' 401 ps,
where they had reached 540 ps, and global route read +29.5 ps of setup,
+9.4 ps of hold and the worst slew 20.3% under the limit. The partition's
ECO stage, views and sign-off run were kept, and the rest of
``make signoff``'s recipe, from ``make txenc-final`` on, ran in the same
clone.

Detailed routing took 44 minutes at 8 threads and ended with no violation.
The flow's final report read -20.0 ps of setup, on up_out[201], and
+0.5 ps of hold.

``signoff run signoff/txenc.toml --record``:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 94 s
           fail output_setup/func/SS: -0.022183 ns (at least 0), u_passthrough.up_out[201]$_DFF_P_/QN to up_out[201]; 1 of 488 endpoints miss, by 0.02218 ns in all
           fail hold/func/FF: -0.000959 ns (at least 0), dtu_data[21] to u_queue.u_dtu_skid.head_data[21]$_DFFE_PP_/D; 3 of 8960 endpoints miss, by 0.002584 ns in all
   FAIL  ir           0 of 2 items passed, 393 s
           fail drop/VDD: 3.2004 % (at most 2), 22.4 mV at u_pair0 (54.842, 181.485)
           fail drop/VSS: 2.5246 % (at most 2), 17.7 mV at u_pair1 (54.842, 60.573)
   PASS  clocks       16 of 16 items passed, 283 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL txenc (not signed off): 26 passed; failed: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clk_up leaves and the slew margin did their work: clocks passed (the
worst clock slew is 59.5 ps at TT, on a clk_core register of the merger)
and electrical passed (worst slew 286.4 ps at SS). levels passed on the
partition's SIGNOFF PASS.

**Output setup.** up_out[201]'s register lies 230 um from its east pin,
between the two stages, and drives the wire through an INVx1 and two BUFx2
(slews of 211 to 259 ps at SS). The pass-through registers are left where
the placer puts them, since moving all 512 beside their pins overflowed
global route in record 13, and global route read this path +29.5 ps. The
routed wire took 50 ps more. The same register lay at x = 117 um in
record 13, where the path met.

**Hold at FF.** Three dtu_data inputs into the ingress skid buffer miss by
up to 0.96 ps. The flow repaired hold to 12 ps at global route, and its
final report read +0.5 ps after detailed routing, so routing alone moved
hold by about 9 ps. The top has no ECO stage in ``make signoff`` yet.

**IR drop.** This is the first top run in which the ir check counted the
partitions' current: 4 x 51.5 mW, 253 mW in all. In record 13 the
partitions' power was read as 0 W, because the partition's sign-off
report did not exist yet when the top's ran, so its 1.48% covered the
top's own 47 mW only and was not a measure against the share. The drop now
sits over the partitions, where about 4.4 W/mm2 reaches their M6 pins
through the top's M9, M8 and M7 straps. Together with the partition's
own 0.50%, the 3.20% on VDD also exceeds the specification's 3% per rail.

========================== ============================= =========================
Figure                     record 13                     this run
========================== ============================= =========================
verdict                    SIGNOFF OPEN (clock slew,     SIGNOFF FAIL (slack, ir)
                           levels)
setup slack, SS            +16.6 ps                      -22.2 ps (up_out[201]);
                                                         +49.9 ps on clk_core
hold slack, FF             +2.4 ps                       -0.96 ps (3 endpoints)
hold slack, SS             not recorded                  +11.5 ps
clock slew, TT             94.1 ps on 6 pins             59.5 ps
slew, SS                   within the limit              286.4 ps worst
clk_up port skew           within the limit              40.1 ps (limit 62.5 ps)
clk_core port skew         within the limit              33.1 ps (limit 50 ps)
static IR drop             1.48% (partitions at 0 W)     3.20% (VDD), 2.52% (VSS)
power, TT workload         46.9 mW (top only)            252.9 mW (with partitions)
clock latency SS, TT, FF   454, 341, 278 ps              453, 338, 274 ps
clk_up latency SS, TT, FF  353, 275, 232 ps              345, 268, 227 ps
placed cells (top)         19,109                        18,867
cell area (top)            3,080.2 um2                   3,065.4 um2
DRC                        pass (175 of 875 windows)     pass
coverage                   99.4% and 99.2%               99.4% and 99.2%
mutants                    30 of 30, 17 of 20            30 of 30, 17 of 20
========================== ============================= =========================

The four worst nodes of the top's ir check are the partition instances
themselves, each reported as one node at its centre (22.4 mV on VDD), and
the top's own cells see at most 9.45 mV (1.35%, in the column). Whether
the drop lies in the top's straps over the partitions or in the way the
check attaches a partition's current to its pins was not settled in this
run. The drop map is ``runs/txenc_drop_vdd.png``, red at the 14 mV of the
share.

Own checks on these databases
-----------------------------

======================================= ===========================================
Check                                   Outcome
======================================= ===========================================
scan shift, partition                   pass, 2 chains, 3,439 stages; the cut copy
                                        fails
scan shift, top                         pass, 12 chains, 17,889 stages; the cut copy
                                        fails
four-state                              pass at both levels, 0 cycles with an
                                        unknown control output
SLVT share                              partition 3.02%, top 0.00% (limit 25%)
channels                                pass, widest 12.000 um
flat timing                             fail: setup -22.2 ps at SS (up_out[201]),
                                        hold -1.0 ps at FF (u_queue scan inputs)
withdrawn shape                         pass, 195 files
floorplan checks, both levels           pass
port registers, partition               mean 4.37 um, worst 7.03 um from the pin
table read and swap latency             3 and 3 cycles on the RTL and both routed
                                        netlists (16 of 16 reads, 8 of 8 selects
                                        at the top); the fault copy fails
hand-off views                          pass, 12 views at each level, LEF on the
                                        planned layers
======================================= ===========================================

``make handoff-compare`` timed the top with the partition's hand-off
Liberty against flat timing:

.. code-block:: text

   compare_views: corner check    views ps   flat ps  views - flat ps
   compare_views: SS     setup       -22.2     -22.2              0.0
   compare_views: SS     hold         11.2      14.2             -3.0
   compare_views: FF     setup       257.5     249.3              8.2
   compare_views: FF     hold         -2.2      -1.0             -1.2

The views read setup at SS as flat timing does, and hold 1.2 to 3.0 ps
worse, so they are the pessimistic side for hold at the top. The paths
were not compared one by one.

Flat timing with both levels' SPEF:

.. code-block:: text

   flat_timing: func   SS     hold        14.2         0.0
   flat_timing: func   SS     setup      -22.2       -22.5
   flat_timing: func   FF     hold        -1.0        -1.6
   flat_timing: shift  SS     hold        19.8         0.0
   flat_timing: shift  SS     setup      457.7         0.0
   flat_timing: shift  FF     hold        -1.0        -1.6

Both misses are the top's own. The worst hold inside a partition reads
+3.56 ps flat (u_pair2, u_output.g_entry[6].entry[35]), against +3.8 ps for
the partition alone, so the 7.1 ps of record 13 did not repeat. The own
checks were run in parallel groups after the top's scan check, where
``make signoff`` runs them one after another; the targets are the same.

The Murphi models ran in the working checkout in the same session
(``make model`` and ``make model-faults``): replay_queue 429,536 states,
replay_queue with the room margin 322,592 states and swap_pipeline
2,500,452 states, with no error, and each of the eleven fault copies ended
in its error.

Trial of the ECO stage that keeps clock wires
---------------------------------------------

The partition's ECO stage drops every wire when a net changes. A trial
(variant eco_kc, 6 threads, on the closing run's routed partition) kept the
wires of the 562 clock nets whose pins did not change, and routed the other
17,150 nets again:

========================== ============================= =========================
Figure, flow's final       every wire dropped            clock wires kept
report                     (closing run)                 (trial)
========================== ============================= =========================
setup slack, SS            +3.9 ps                       +8.4 ps
hold slack, FF             +1.8 ps                       +1.1 ps
router violations          0                             0
========================== ============================= =========================

Both started from +17.0 ps and +12.0 ps before the reroute. Keeping the
clock wires saved 4.5 ps of setup but no hold, so the hold lost in the
reroute comes from the rerouted data wires. The trial's stage is not in
the repository.

Pictures
--------

``runs/txenc_route.png`` comes from ``make txenc-report
TXENC_REPORT_STAGE=6_final``, ``runs/line_pair_route.png`` from ``make
line_pair-picture`` (the GDS in KLayout's default colours), and the drop
maps from ``make drop-maps``, all on this run's databases.

What is open
------------

* txenc: output setup on up_out[201] (-22.2 ps), hold at FF on three
  dtu_data inputs (-0.96 ps) and the IR drop (3.20% against 2.0%), each in
  ``signoff/pending`` with its cause.
* Flat timing misses on the same two top-level items (setup on
  up_out[201], hold on two scan inputs of u_queue); it passes inside the
  partitions.
* The partition's ECO stage loses about 10 ps of hold in its full reroute,
  so the partition passes with only +3.8 ps at FF. A second hold round on
  the rerouted database, with an incremental route of only the changed
  nets, is the next step; keeping the clock wires alone did not help.
* The lock check ran only in the working checkout, since the clone has no
  locked copy beside it.

