Release 1.2 closing: clock buffers, OCV in the views, delay cells
=================================================================

Record 16 left release 1.2 with two listed misses and no single closing
run: power 0.2% over release 1.1 in the partition and 0.1% at the top, and
the view comparison reading hold at partition inputs better than flat
timing beyond its tolerance. This record gives the cause of each, the fix,
the trials at global route that judged it, and the closing run of commit
865e083 from a fresh clone.

Clock tree buffers
------------------

**Cause.** Given no buffer list, the tree builder characterizes one buffer
and takes it for the root, the wire segments and the leaves:

.. code-block:: text

   [INFO CTS-0050] Root buffer is BUFx24_ASAP7_75t_L.
   [INFO CTS-0051] Sink buffer is BUFx24_ASAP7_75t_L.
   [INFO CTS-0049] Characterization buffer is BUFx24_ASAP7_75t_L.

Every one of the 77 gated and free nets of the partition gets its own
H-tree, so a FIFO word of 32 registers within a few um is driven by five
BUFx24. The release 1.2 partition held 486 BUFx24 (212 um2, 8% of its
standard-cell area) and the top 372. The power split of record 16 put the
partition's clock network at 2.19 mW, more than its registers (1.38 mW) or
the rest of its logic (1.43 mW).

**Fix.** ``CTS_BUF_LIST = BUFx4f BUFx8 BUFx12f`` (LVT) at both levels. The
builder then takes BUFx8 for the root and the leaves and BUFx12f for the
segments. The trials ran from the placed databases of record 16 at 4
threads. Power is report_power at TT in the workload's activity (sign-off's
activity of record 16) on global-route parasitics, without the macros'
assumed 3 mW and 6 mW, so it compares trials and is not sign-off's figure:

======= ========= ============================= ======== ======= ========== ========== ======= ======
Trial   Level     Buffers                       Setup    Hold    Clock      Total      Slew    Skew
                                                                 network    (no macro)  TT      TT
======= ========= ============================= ======== ======= ========== ========== ======= ======
base    line_pair BUFx24 (record 16)            +1.8     +5.4    2.272 mW   5.118 mW   26.2    214.4
p1      line_pair BUFx4f, BUFx8, BUFx12f        +15.0    +10.2   1.555 mW   4.394 mW   32.7    79.3
p2      line_pair BUFx4f, BUFx6f, BUFx8,        +13.6    +10.1   1.710 mW   4.558 mW   24.8    113.2
                  root BUFx12f
p3      line_pair BUFx8                         +15.0    +10.0   1.568 mW   4.401 mW   32.7    87.1
base    txenc     BUFx24 (record 16)            +16.1    +13.2   4.307 mW   12.055 mW  -       -
q1      txenc     BUFx4f, BUFx8, BUFx12f        +20.1    +14.8   3.545 mW   11.237 mW  -       -
======= ========= ============================= ======== ======= ========== ========== ======= ======

Setup and hold are the flow's worst slack in ps at global route, slew and
skew in ps at the registers' clock pins (``clock_report.tcl`` on the
global-route estimate). p1 took 0.72 mW from the partition, about 1.4% of
its sign-off power, and 0.82 mW from the top's own logic. The partition's
cell area fell from 2,637 to 2,502 um2, and the hold buffers at global
route from 264 to 17, since the skew fell. p1's list went into both
levels.

OCV in the views' input checks
------------------------------

**Cause.** ``write_timing_model`` writes every arc at nominal delay. A
session of the partition's view at SS wrote the same figures with the
SDC's derates and with every derate at 1 (tbl_data[59]: hold 87.19 and
59.69 ps, setup -33.96 and -2.18 ps, both times). The top derates a view's
delay arcs, but not its setup and hold figures, so an input's checks miss
the 5% on the partition's clock insertion and on the data path to its
register. The views' sum with derates for tbl_data[59], timed at input
delay 0 and uncertainty 0, is 110.5 and 85.2 ps for hold. The fall check
lacks 25.5 ps, about the 25.9 ps by which record 16's comparison read this
pin better with the views.

**Fix.** ``flow/common/view_checks.tcl`` makes every input check of the
written view worse by what the derates take from that input's worst slack
for the check and edge, in the same session. For the partition's views it
first requires that the nominal sums equal write_timing_model's figures
within 0.5 ps, and it refused the top's view on that test
(``rst_core_n setup_rising rise is -429.33 ps in the view and 501.84 ps at
nominal delay``, since that input is timed by a max delay), so the top's
views take the correction without the test. On record 16's partition
database the slow view's checks moved by up to 26.7 ps and the fast view's
by up to 16.0 ps, and ``compare_views.py`` passed with them:

.. code-block:: text

   compare_views: corner check   pins  tolerance  views - flat  at pin                     over
   compare_views: SS     setup    684     20.4ps         7.3ps  u_pair1/dtu_credit[0]         0
   compare_views: SS     hold     684     20.4ps        17.7ps  u_pair2/scan_out[1]           0
   compare_views: FF     hold     684     12.5ps        11.7ps  u_pair0/out_data[7]           0
   compare_views: PASS

Delay cells on scan links
-------------------------

The resizer takes HB4xp67 for every hold repair on a scan link, about
36 ps at FF, where a link within a leaf needs a few ps. After each repair
before routing, a delay cell whose output reaches scan inputs alone now
takes the smallest HB cell that keeps each link at its class margin, setup
above the setup margin and its edge within 60 ps. In trial p4 (p1 and this
step) the partition's 404 delay cells on scan links after the tree became
82 HB1xp67, 131 HB2xp67, 17 HB3xp67 and 174 HB4xp67. Its setup at global
route read +7.8 ps against +15.0 ps in p1, on tbl_data[19] behind two
HB4xp67 of the input's functional hold repair, a path that the step does not
touch. Power moved by 4 uW. At the top (trial q2) 224 of 284 delay cells on
scan links became smaller ones (180 HB1xp67).

Closing run
-----------

The closing run is ``make signoff`` from a fresh clone of commit 865e083
with build/ empty, at the default 8 threads (the partition's flow pinned at
4, its sign-off at 4 beside the top's flow), with the locked limits beside
the clone. Nothing is pulled into the clone while it runs. Two earlier
attempts were lost with their machines and left no database: the first
had reached the partition's SIGNOFF PASS and the top's global route, the
second the partition's first ECO round. The third started at 19:38 on
22 December. The top's synthesis, which reads neither the partition's
views nor its layout, was started by ``make txenc-synth`` in the same
clone beside the partition's flow, so that ``make signoff`` found it
built. The partition's figures repeat those of the first attempt.

The partition's first ECO round, against sign-off's extraction of the
routed partition, swapped 9 cells to another threshold voltage, repaired
slew and inserted 12 hold buffers (41 nets changed), which took the flow's
worst slack from +2.5 ps and -2.4 ps (setup, hold) to +13.1 ps and
+11.0 ps. Every one of the 16,048 nets was then routed again, with 0
violations left. Against a new extraction the second round read setup at
-16.8 ps, swapped 6 cells to another threshold voltage (+16.1 ps), changed
no net, and ``eco_swaps.tcl`` made the swaps with every wire in place.
The partition's views were written from that database about 3 hours 50
minutes after the start.

.. code-block:: text

   SIGNOFF PASS line_pair: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The recorded run found no locked limits beside it, since ``make signoff``
ran in a clone whose parent folder held none, so its lock check reads not
applicable. With the locked limits placed beside the clone,
``signoff run --release`` on the same database passed:

.. code-block:: text

   SIGNOFF PASS line_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ================= =================
Figure (partition sign-off)     record 16         record 17
=============================== ================= =================
verdict                         PASS, 27 passed   PASS, 27 passed
setup at SS                     +14.4 ps          +9.2 ps
hold at FF, at SS               +10.1, +38.2 ps   +13.2, +39.0 ps
clock slew at TT                28.5 ps           32.5 ps
clock skew                      173.0 ps          88.7 ps
port skew                       29.5 ps           37.4 ps
IR drop                         0.38%             0.27%
power at TT in the workload     51.607 mW         50.917 mW
placed cells                    16,152            16,029
cell area                       2,575.7 um2       2,431.0 um2
wire length                     145,533 um        141,112 um
=============================== ================= =================

The partition's power is 50.917 mW against release 1.1's 51.501 mW, so
the partition meets its power target. Its clock network draws 1.518 mW
(2.19 mW in record 16). ``make line_pair-clock-report`` on sign-off's
extraction of the final partition:

.. code-block:: text

   clock_report: slow registers 3439, slew at most 39.8 ps, insertion 276.7 to 374.7 ps (mean 336.0), skew 98.1 ps
   clock_report: typ registers 3439, slew at most 32.5 ps, insertion 199.3 to 268.9 ps (mean 242.2), skew 69.5 ps
   clock_report: fast registers 3439, slew at most 30.2 ps, insertion 155.9 to 215.0 ps (mean 189.9), skew 59.1 ps

The skew at TT fell from 132.6 ps (record 16) to 69.5 ps, as trial p1 of
this record had shown at global route with the same buffer list. The worst
slew at TT (32.5 ps) sits on a FIFO A word's branch, under the 50 ps that
the partition's tree is designed for.

The top was built in the same clone against those views. Its ECO round,
against sign-off's extraction of the routed top, found no setup to repair
and took hold from +4.2 ps to +12.3 ps in the flow with 7 hold buffers
(14 nets changed). Every one of its 21,208 nets was then routed again,
with 0 violations left. The run ended at 02:42 on 23 December, about 7 hours after it started.

.. code-block:: text

   SIGNOFF PASS txenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off ran with the locked limits beside the clone, so its lock check passed. ``signoff run --release`` of the top on the same databases passed
(``SIGNOFF PASS txenc: 30 passed; not applicable: frozen, antenna, rebuilt,
faults``).

=============================== ================= =================
Figure (top sign-off)           record 16         record 17
=============================== ================= =================
verdict                         PASS, 28 passed   PASS, 29 passed
setup at SS                     +35.1 ps          +43.4 ps
hold at FF, at SS               +8.5, +30.9 ps    +12.2, +39.1 ps
clock slew at TT                33.0 ps           29.4 ps
clock skew                      65.0 ps           70.6 ps
port skew                       33.1 ps           43.5 ps
IR drop                         1.36%             1.34%
power at TT in the workload     253.667 mW        250.028 mW
placed cells                    20,975            21,071
cell area                       3,256.8 um2       3,165.2 um2
wire length                     298,974 um        299,871 um
=============================== ================= =================

Cells that the flow adds over synthesis, by ``make line_pair-cell-classes``
and ``make txenc-cell-classes`` on the final databases of this run:

======================= =============== ===============
Class                   line_pair       txenc
======================= =============== ===============
clock tree              880             879
leaf split              72              5
port buffers            172             711
fanout split            294             0
repair_design           612             3,297
setup repair            7               1
hold, scan inputs       408             358
hold, other             250             1,250
spares and their ties   259             344
added, in all           2,954           6,845
======================= =============== ===============

The partition's 408 delay cells on scan inputs are 100 HB1xp67, 124
HB2xp67, 29 HB3xp67 and 155 HB4xp67, and the top's 358 are 200 HB1xp67, 67 HB2xp67, 15 HB3xp67, 64 HB4xp67 and 12 BUFx2. Power at TT in the workload,
by ``make line_pair-power-split`` and ``make txenc-power-split`` against
sign-off's activity and extraction (macros at the specification's 3 mW and
6 mW added), before (record 16) and after:

=============== =========== =========== =========== ===========
Group           line_pair   line_pair   txenc       txenc
                record 16   record 17   record 16   record 17
=============== =========== =========== =========== ===========
macros          46.58 mW    46.57 mW    241.73 mW   238.95 mW
clock network   2.19 mW     1.52 mW     4.07 mW     3.20 mW
registers       1.38 mW     1.39 mW     3.60 mW     3.57 mW
other logic     1.45 mW     1.40 mW     4.27 mW     4.26 mW
sign-off total  51.61 mW    50.92 mW    253.67 mW   250.03 mW
=============== =========== =========== =========== ===========

Both levels now meet release 1.1's power (51.501 mW and 253.390 mW), so
the power row leaves ``signoff/pending``. Every own check of ``make
signoff`` passed but one: scan shift at both levels (both partition chains,
all twelve top chains, 17,889 stages) and its cut-chain copies, four-state,
SLVT (3.47% and 0.00%), channels (12.000 um), the withdrawn shape (none in
262 files), floorplan, port-register and spare-cell checks (234 and 285
spares, farthest logic cell 27.2 and 27.8 um) with their bad inputs, latency
(16 of 16 reads, 8 of 8 selects) and its fault copy, flat timing (func SS
setup +23.2 ps, FF hold +12.2 ps, no unconstrained endpoint), the cell
classes and power split with their bad inputs, and the hand-off. The view
comparison failed:

.. code-block:: text

   compare_views: tolerance at FF: 5% of the latest register insertion 195.5 ps = 9.8 ps
   compare_views: SS     setup    684     16.6ps         5.6ps  u_pair1/dtu_credit[1]         0
   compare_views: SS     hold     684     16.6ps        13.9ps  u_pair1/scan_out[1]           0
   compare_views: FF     hold     684      9.8ps        26.9ps  u_pair3/dtu_credit[1]         1
   compare_views: FAIL: u_pair3/dtu_credit[1] hold at FF: views 184.9 ps, flat 158.0 ps, 26.9 ps better against 9.8 ps

The input checks, which the OCV correction covers, now pass at SS and FF.
The one pin over is an output arc, which the correction does not touch,
and its tolerance shrank with the partition's insertion at FF (250.6 ps in
record 16). Its cause was not looked into in this run.

``runs/line_pair_route.png`` is the final partition of this run, drawn by
``make line_pair-picture``, ``runs/txenc_route.png`` the final top, drawn
by ``make txenc-report TXENC_REPORT_STAGE=6_final`` in flow variant eco,
and the drop maps come from ``make drop-maps``, all on this run's
databases.

What was not done or stays open:

* The view comparison's hold miss at u_pair3/dtu_credit[1] at FF, listed
  in ``signoff/pending``; the make signoff target therefore ended with
  exit 1.
* The partition's recorded sign-off found no locked limits beside the
  clone; its ``--release`` run had them and passed lock.
* The downsizing log counts only HB2xp67 to HB4xp67 candidates.
