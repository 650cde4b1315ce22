Release 1.2: scan-chain hold, spare cells, the partition's clock tree, hierarchy checks
=======================================================================================

Release 1.1 (record 15) signed off with about one cell in seven of the
partition spent on hold buffers in its scan chains, no spare cells, the
partition's clock slew 1.2 ps under its limit, and two hierarchy checks that
judged less than they appeared to. This record gives the cause of each, the
fix, the trials at global route that judged the fixes, and the closing run
of release 1.2. The RTL and the testbench are unchanged.

Scan-chain hold buffers
-----------------------

**Cause.** A link of a scan chain runs from one flop's QN to the next
flop's SI. At FF, in the placed partition of release 1.1, a link within
one clock leaf reads:

.. code-block:: text

   u_fifo_a.g_word[21].word[25]$_DFF_P_/CLK (SDFHx1)        159.2
   u_fifo_a.g_word[21].word[25]$_DFF_P_/QN  (SDFHx1) 35.0   194.2 v
   u_fifo_a.g_word[21].word[27]$_DFF_P_/SI  (SDFHx1)        194.3   data arrival time
                 8.0  193.4   clock uncertainty
               -22.9  170.5   clock reconvergence pessimism
                10.0  180.5   library hold time
                       13.7   slack (MET)

So a link within a leaf holds by 14 to 20 ps without a buffer. The SI hold
time of SDFHx1 is 5 to 10 ps at the edges of this tree, not the -4 ps of a
sharp edge. Release 1.1 repaired every scan input to the functional margin
(10 ps in the partition, 20 ps at the top), and the partition's chains were
stitched by place before the tree existed and never reordered, so most
links crossed from one leaf to another. From global route to the routed
database of release 1.1, hold at FF moved by link class as follows
(``gap.tcl`` in the trial folder, sign-off's FF extraction against the
flow's global route estimate):

================== ====== ================ ============ ==================
Level, link        links  gap p50 / p90    gap p99      worst gap
================== ====== ================ ============ ==================
partition, leaf    629    0.5 / 1.3 ps     3.3 ps       8.7 ps
partition, across  569    0.7 / 13.7 ps    25.7 ps      27.5 ps
top, leaf          1,227  0.8 / 3.3 ps     10.1 ps      13.7 ps
top, across        75     2.0 / 9.8 ps     19.2 ps      19.2 ps
================== ====== ================ ============ ==================

(2,241 partition links and 2,815 top links already ran through a hold
buffer and are in neither class.)

**Fix.** Both levels reorder their chains by clock leaf once the tree is
built (``flow/common/scan_reorder.tcl``, which the top used alone before),
and ``flow/common/hold_margins.tcl`` repairs three classes of endpoint,
each to its own margin, the other classes held out by hold-only false
paths: scan inputs within a leaf (4 ps partition, 11 ps top), scan inputs
across leaves (26 ps, 20 ps) and every other endpoint (10 ps, 20 ps). The
HB delay cells are free for the scan classes. Both ECO stages then repair
hold to 12 ps on every endpoint against sign-off's own extraction of the
routed database, and ``make signoff`` runs the top's ECO stage as well as
the partition's.

The first version held only the scan inputs out of the functional repair
and then repaired all endpoints to the scan margin. In the partition, where
the scan margin (then 17 ps) is the larger, that repaired every functional
endpoint between 10 and 17 ps again, and the trial spent 1,636 hold buffers
(t1). The classes are now held apart in both directions. A scan input fed
from a port (the first flop of a chain) first counted as across leaves and
took two HB4xp67 at 26 ps, which left the scan_in path +7.5 ps of setup at
global route (t5). It now counts as a functional endpoint.

Partition clock tree
--------------------

**Cause.** The partition's clock slew of 58.8 ps at TT lay on the FIFO
word branches of line A. Slew at the clock pins of release 1.1, at TT with
sign-off's extraction (``make line_pair-clock-report``):

.. code-block:: text

   class                                pins  slew_max  arr_min  arr_mean  arr_max
   free                                  318      41.7    224.1     234.2    252.2
   u_fifo_a.g_word[N].u_word_gate.u_icg 1024      58.8    198.1     232.1    292.5
   u_fifo_b.g_word[N].u_word_gate.u_icg 1024      16.3    220.1     232.5    244.8
   macros                                  8     151.8    154.6     183.8    198.2

Two classes of branch set it. The table macros' clock pins (25 fF each)
hung on the tree nets that feed the nearest clock gates, so those nets
slewed at 138 to 152 ps, and every ICGx1 on them passed a slow edge into
its FIFO word. And the tree builder fills its leaves by count: the 32
registers of a FIFO word spread over about 50 um along the FIFO band, and
one leaf of word 22 drove registers 45 um from its buffer (63 ps at TT,
placement estimate, after the first fix).

**Fix.** Each table macro's clock pin gets a BUFx8 of its own, fed from
the net above the gate's net. Registers more than 25 um from their leaf's
driver move onto a BUFx4f among them, behind the clock gates too
(``flow/common/split_leaves.tcl``, shared with the top, where it does not
enter the gated branches). In trial t4 it added 72 buffers.

In trial t4 the partition's clock slew at TT read 27.2 ps at global route.
The closing run's figures are under `Closing run`_.

Views against flat timing
-------------------------

The comparison of record 15 set the worst slack of the whole top against
flat timing's. Pin by pin (``make handoff-compare``), release 1.1's views
read setup at SS 22.6 to 84.3 ps better than flat at every one of the 460
partition inputs, against a tolerance of 17.0 ps (5% of the view's latest
insertion of 341.0 ps). The view's checks are scalars written at a sharp
edge, and the top drove u_pair2/dtu_data[23] with 190 ps, where the HB4xp67
behind the pin took 158 ps flat against 107 ps in the view. The views are
now written with an 80-ps edge for setup and a sharp one for hold at every
data pin, and each data pin of the view carries a max_transition of 80 ps,
which the top repairs and sign-off checks. The SDC cannot set that limit,
since OpenSTA takes set_max_transition on ports and designs only
(STA-0100 on a pin list). Release 1.1's view of dtu_data[23] moved from
-117.5 ps to -88.1 ps of setup (rise), its hold figure unchanged.

Flat timing in shift mode left 17,732 endpoints unclocked, since the ASAP7
clock gate's falling arc holds only while ENA or SE is 1 and OpenSTA then
drops the arc that carries the rising edge. The check now reads copies of
the sequential Liberty files without that condition and fails on any
unconstrained endpoint. Release 1.1 then read shift hold +20.3 ps at SS and
+3.8 ps at FF, against +23.1 ps and +8.4 ps with the gated registers left
out.

Trials at global route
----------------------

Each trial ran from a placed or floorplanned database of this machine's
build, at 4 threads. Hold buffers are instances named hold*, and those on
scan inputs are the ones whose chain of hold buffers ends only at SI pins.
The top's trials read release 1.1's partition views, except t7.

======= ========= ====================================== ======== ======= =========== ======= ========
Trial   Level     Change                                 Setup    Hold    Hold bufs   on SI   Overflow
======= ========= ====================================== ======== ======= =========== ======= ========
1.1     line_pair release 1.1 (record 15)                +15.7    +10.0   2,626       2,401   0
t3      line_pair macro clock buffers, leaf order,       +23.6    -31.3   586         369     0
                  scan margins 4/26 ps
t4      line_pair and leaves split                       +14.6    +10.3   630         383     0
t5      line_pair and spares, from the floorplan         +7.5     +9.7    691         393     0
t6      line_pair port-fed SI as functional               +1.8     +5.4    845         417     0
1.1     txenc     release 1.1 (record 15)                +16.3    +19.6   4,326       2,812   0
t3      txenc     scan margins 11/20 ps                  +21.8    +13.2   1,684       252     0
t5      txenc     and spares, from the floorplan         +22.4    +13.1   1,560       261     0
t7      txenc     and views with 80-ps edges             +17.8    +12.9   2,129       265     0
======= ========= ====================================== ======== ======= =========== ======= ========

Setup and hold are the flow's worst slack in ps at global route. t3 left
-31.3 ps of hold on dtu_data_in[6] into a FIFO A word behind the leaf that
reached 45 um, which the split of t4 removed. The partition's setup fell from t4 to t6 on input-port paths (dtu_data[16] to
its input register, +1.8 ps, through two HB4xp67 that hold the port's
minimum delay of 0), which the ECO stage repairs against sign-off's
extraction. t7 holds every partition input to 80 ps and spends about 560
more buffers and 570 more hold buffers than t5 on the partition inputs.

Closing run
-----------

``make signoff`` started from a fresh clone of commit 6f73537 with build/
empty, and nothing was pulled into it. The partition's global route was
bit-identical to trial t6. Its first ECO round, against sign-off's
extraction of the routed partition, repaired 41 hold endpoints and slew on
a scan input (329.6 ps), which took setup from +18.6 ps to +2.2 ps, and
routing every wire again took it to -29.3 ps in the flow. Sign-off failed
the partition on setup alone:

.. code-block:: text

   FAIL  slack  35 of 36 items passed
   setup/func/SS: -0.034043 ns (at least 0), tbl_data[59] to table_data_in[59]$_DFF_P_/D;
   11 of 7545 endpoints miss, by 0.1445 ns in all
     0.6500    0.9640 v input external delay
     0.1263    1.0968 v hold3536/Y (HB4xp67_ASAP7_75t_R)
     0.0400    1.1368 v hold2594/Y (BUFx4_ASAP7_75t_SL)
     0.0264    1.1632 v input105/Y (BUFx2_ASAP7_75t_L)
     0.1072    1.2704 v hold2595/Y (HB4xp67_ASAP7_75t_R)

The register behind tbl_data[59] hangs on a leaf whose wire takes 56 ps at
FF and 58 ps at SS, so it is clocked 46 ps after the mean at FF and 9 ps
before it at SS. Its input's minimum delay of 0 then needs about 80 ps of
hold delay at FF, which the two HB4xp67_R give, and they take 233 ps at SS.

The partition's ECO stage gained a second round against a new extraction
of the first round's result, which only swaps threshold voltages for setup
and repairs hold below 8 ps. It took three attempts on the closing run's
routed partition, in a second clone of the project with the partition's
build copied in:

* c2836a6: the resizer's vt_swap turned seven HB4xp67_R into BUFx4_SL of
  the same width, and sign-off found 24 nets open (routing, lvs and
  parasitics failed).
* a26d13e: each swap kept to its own cell (HB4xp67_SL), but a swap made
  with the global router open still left the 24 nets without wires.
  Routing them again with every other wire in place grew to 766
  violations in its first pass and was stopped.
* 77877f8: the ECO lists the swaps and ``flow/common/eco_swaps.tcl`` makes
  them on the routed database with every wire in place. Eleven cells
  swapped, setup +17.5 ps in the flow, no net routed again, and the
  partition's sign-off passed (27 checks).

The top was built in the closing clone against the first round's views.
Its ECO round repaired hold from +3.8 ps to +12.5 ps (two nets changed, then every
wire routed again, 0 violations). Its database was copied to the second
clone, its GDS merged again with the second round's partition, and
sign-off read it there with the second round's views: 28 checks passed,
levels among them. The project's own checks ran in the second clone.

``signoff run --release`` on the same databases in the second clone
passed at both levels: line_pair 28 checks, txenc 29, record among them.

Two own checks failed first on the spare flops, whose clocks are tied:
flat timing counted their 94 clock pins as unclocked registers in every
session, and the latency check stopped on a flop with no output. Both now
leave ``spare_`` flops out and say so (flat timing as a note).

=============================== ================= =================
Figure (sign-off)               line_pair         txenc
=============================== ================= =================
verdict                         PASS, 27 passed   PASS, 28 passed
setup at SS                     +14.4 ps          +35.1 ps
hold at FF, at SS               +10.1, +38.2 ps   +8.5, +30.9 ps
clock slew at TT                28.5 ps           33.0 ps
clock skew                      173.0 ps          65.0 ps
port skew                       29.5 ps           33.1 ps
IR drop                         0.38%             1.36%
power at TT in the workload     51.607 mW         253.667 mW
placed cells, cell area         16,152, 2,575.7   20,975, 3,256.8
wire length                     145,533 um        298,974 um
=============================== ================= =================

The partition's clock tree, by ``make line_pair-clock-report`` on
sign-off's extraction (release 1.1 from record 15's databases):

======= ================= ================= ======================= =======================
Corner  slew, 1.1         slew, 1.2         insertion 1.1 (mean)    insertion 1.2 (mean)
======= ================= ================= ======================= =======================
SS      61.2 ps           35.7 ps           267 to 391 ps (308)     279 to 462 ps (317)
TT      58.8 ps           28.5 ps           198 to 293 ps (232)     208 to 341 ps (238)
FF      58.5 ps           27.6 ps           160 to 239 ps (190)     168 to 275 ps (194)
======= ================= ================= ======================= =======================

The skew across the registers grew (TT 94.4 ps to 132.6 ps): the latest
registers are FIFO A words on their own leaf buffers, fed from the net
above a leaf over up to 69 um of wire. The top balances its partition feeds
against the insertion that the new views give (``line_pair_clock_*.txt``).

What was not done or stays open:

* Power rose by 0.2% in the partition (clock network +83 uW) and 0.1% at
  the top, where the four partitions' rise exceeds the top's own fall of
  0.14 mW. Listed in ``signoff/pending``.
* The resizer takes one delay cell (HB4xp67) for every scan link, so a link
  that needs a few ps still gets the largest HB cell. No smaller cell was
  tried.
* The closing run is not one ``make signoff`` of one commit: the partition
  took its second ECO round and the top its sign-off in a second clone at
  77877f8, from the closing run's routed databases.

Own checks on the release 1.2 databases, in the second clone: scan shift
(both chains of the partition, all twelve chains of the top, 17,889
stages) passes and fails on a cut chain at each level; four-state passes;
SLVT 3.49% and 0.00%; channels 12.000 um; withdrawn shape in none of 260
files; floorplan, port-register and spare-cell checks pass at both levels
and the spare checks fail on a copy without a cluster; latency 3 cycles in
16 of 16 table reads and 8 of 8 selects at the top, and its fault copy
fails; flat timing passes; every check's bad input fails. The view
comparison fails on hold:

.. code-block:: text

   compare_views: tolerance at SS: 5% of the latest register insertion 408.7 ps = 20.4 ps
   compare_views: tolerance at FF: 5% of the latest register insertion 250.6 ps = 12.5 ps
   compare_views: corner check   pins  tolerance  views - flat  at pin                     over
   compare_views: SS     setup    684     20.4ps        11.9ps  u_pair3/tbl_data[55]          0
   compare_views: SS     hold     684     20.4ps        25.9ps  u_pair1/tbl_data[59]        136
   compare_views: FF     hold     684     12.5ps        15.5ps  u_pair1/tbl_data[59]        212

Every pin over the tolerance is an input that holds by at least 175.9 ps
at SS and 34.3 ps at FF in flat timing. The views' hold checks are written
at a sharp edge, which a slower edge at the pin can only make better flat,
so the difference lies elsewhere (the derate on the long hold-buffer chains
behind these inputs is one candidate) and is not yet explained. Release
1.1 had 10 and 35 such pins.
