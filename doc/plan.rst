Design plan
===========

txenc is the vectored transmit encoder of a 16-port G.fast distribution-point
chip, which carries two of them. One txenc encodes eight lines on the 106 MHz
profile (2,048 tones, 48,000 symbols per second) and hands the precoder one
192-bit beat per tone. It is built on ASAP7 with OpenROAD-flow-scripts as two
levels: the top ``txenc`` and four placements of one hardened partition,
``line_pair``. This page is the specification of the implementation: rate,
levels, memories, floorplan, clocking, power and test. What is seen at the
ports is specified in :doc:`interface`.

Rate
----

Every line gets one tone every two cycles of clk_core, so the 2,048 tones of
a symbol take 4,096 cycles, about a fifth of the 20,833-cycle symbol period.
Each partition runs one tone pipeline at one tone per cycle, line A (the even
line) on even cycles and line B on odd cycles. Every per-line recurrence, the
shifter pointer and the trellis state, therefore has two cycles per tone and
four per tone pair. The top sends one beat of all eight lines every two
cycles.

A line consumes at most 12 bits per tone, 768 DTU words per symbol. The
replay queue refills a partition FIFO at up to one word per cycle per macro,
against a need of 0.375 words per cycle per macro while a symbol is encoded.

Levels and units
----------------

================ =============================================================
Level            Units
================ =============================================================
txenc            ingress skid buffers, configuration decoder and status, swap
                 controller and symbol register, replay queue (four
                 fakeram7_2048x39 with SEC-DED), merger and precoder output,
                 clk_up pass-through, reset synchronizer and reset hops
line_pair        tables (eight fakeram_256x64) with the copy-back engine, two
                 DTU FIFOs, shifter, trellis encoder, QAM mapper and scaler,
                 output buffer
================ =============================================================

The partition is instantiated as u_pair0 to u_pair3, and u_pair k serves
lines 2k and 2k+1. SRAMs, clock gates and the reset synchronizer are used
only through the wrappers ``table_sram``, ``queue_sram``, ``clock_gate`` and
``reset_sync``.

Memories
--------

The release withdraws the 256x128 table shape. The build copies the
platform's macro views into ``build/kit`` without it, and the flow reads only
that copy. ``flow/common/check_withdrawn.py`` fails if the withdrawn name
appears in any netlist, DEF or floorplan script of either level.

Each table copy of one line holds 2,048 entries of 16 bits in two
fakeram_256x64 banks. Bank is tone[10], word is tone[9:2], and lane tone[1:0]
sits at bits 16 lane + 15 to 16 lane. A partition holds 2 lines x 2 copies x
2 banks = 8 macros, 32 in the design.

========== ======================= ============= =========================
Line       Macro instance          Copy, bank    Tones
========== ======================= ============= =========================
A (2k)     u_line0_copy0_bank0     0, 0          0 to 1023
A (2k)     u_line0_copy0_bank1     0, 1          1024 to 2047
A (2k)     u_line0_copy1_bank0     1, 0          0 to 1023
A (2k)     u_line0_copy1_bank1     1, 1          1024 to 2047
B (2k+1)   u_line1_copy0_bank0     0, 0          0 to 1023
B (2k+1)   u_line1_copy0_bank1     0, 1          1024 to 2047
B (2k+1)   u_line1_copy1_bank0     1, 0          0 to 1023
B (2k+1)   u_line1_copy1_bank1     1, 1          1024 to 2047
========== ======================= ============= =========================

The macros sit under ``u_pair<k>/u_tables``. Writes go only to the shadow
copy, as whole 64-bit words, so no macro is read and written in one cycle.
The read takes exactly three cycles:

1. The registered tone address reaches the line's four macros, and only the
   active copy's addressed bank gets ce_in.
2. The macro is read (218 ps), and the copy and bank multiplexer feeds a
   64-bit register placed at the macro pins.
3. The lane multiplexer feeds the tone-entry register.

The replay queue has one fakeram7_2048x39 per partition. Macro k holds the
rings of lines 2k and 2k+1, 1,024 SEC-DED words each. Read data is registered
at the macro's rd_out pins and decoded in the next cycle beside the macro.

Floorplan
---------

.. code-block:: text

                north: clk_core, rst_core_n, dtu, rtx, cfg, sym, scan
    +----------------+--+---------------------+--+----------------+
    | u_pair0 (0,1)  |  | ingress, decoder,   |  | u_pair2 (4,5)  |
    | R0, pins east  |ch| swap, reset, status |ch| MY, pins west  |
    +----------------+  |  Q0 Q1 | gap | Q2 Q3|  +----------------+
   up_in = stage 1 ===== horizontal channel ====== stage 2 = up_out
    +----------------+  |                     |  +----------------+
    | u_pair1 (2,3)  |ch| merger, pre output  |ch| u_pair3 (6,7)  |
    | R0, pins east  |  |                     |  | MY, pins west  |
    +----------------+--+---------------------+--+----------------+
                south: pre_valid, pre_ready, pre_data

The die is 343.5 um x 244.4 um (1.41:1). The widths add up as 108.54 + 12 +
101.32 + 12 + 108.54 um, and the heights as 108.54 + 12 + 108.54 um with 7 um
at the north and south edges for the port strips, each rounded up to whole
sites and rows, with 0.54 um between die and core. The flow derives the core
from the partition's LEF. Channels are measured between the edges of the
macros on either side, so the 2-um halos of both lie inside each channel.
Every channel is 12 um wide, the specification's limit. The plan first drew 117-um
partitions in a 364 um x 260 um die, but at 117 um the partition's cells
filled only 25% of the free core.

The central column is 101.32 um wide between the queue macros' outer edges
because the four macros take 4 x 20.33 = 81.3 um side by side. Q0 and Q1
stand back to back with their pins facing west and east, Q2 and Q3 likewise,
and the 12-um gap between Q1 and Q2 holds both inner read registers and
decoders. Back-to-back macros stand 4 um apart, one halo each, because a
halo that overlaps the neighbouring macro stops global placement from
converging. Q0's and Q3's strips lie in the channels at the column's outer
edges. The 166.6-um macros leave about 36 um of column above them for the
ingress and decoder, and about 36 um below for the merger.

Macro halos are 2 um at both levels, set explicitly, since the platform's
10-um default fits neither level.

A partition is 108.54 um square, sized so that standard cells fill 54% of
the core area outside the macros and their halos, measured at the floorplan
with scan flops in place (53.5%, see ``runs/``).
Its pins are all on the edge that faces the column, and the two east copies
are mirrored (MY). Line A's four table macros stand along the north edge and
line B's along the south edge, in pairs whose pin edges face each other, so
each line's read multiplexer sits between its own macros. The tone pipeline
runs through the middle band towards the pin edge, with the FIFOs and the
output buffer next to the pins.

Pass-through routing
~~~~~~~~~~~~~~~~~~~~

up_in enters on the west edge at the horizontal channel and up_out leaves on
the east edge. The 12 um of edge hold only 250 M4 pins, so the pins alternate
between M4 and M6. The placer spreads both stages along the channel. A
stage-2 register lies within 100 um of its east pin: placed farther, its
output path lost the 600 ps budget (one register 230 um away missed by
22 ps at SS in record 14, while every one within 100 um kept 290 ps), so
the placement script pulls it toward its pin to that distance. Stage 1
stays where the placer puts it, since the worst up_in path kept 195 ps in
the same run. Over the queue macros only M6 runs horizontally, 187 tracks in
12 um, so the bus spreads over a band of at least 24 um there, with its jogs
on M5. The 116-um span over the column needs no repeaters.

Routing layers
~~~~~~~~~~~~~~

Partitions route on M1 to M6. The top routes signals on M1 to M7, and M8 and
M9 carry power only. Over a partition the top has only M7, which is vertical,
so every horizontal top route uses a channel or the column.

Clocks
------

=========== ========= ======== ======================= =====================
Clock       func      shift    Uncertainty setup/hold  Reaches
=========== ========= ======== ======================= =====================
clk_core    1.000 ns  10 ns    30 / 8 ps               every encoder register
clk_up      1.250 ns  10 ns    30 / 8 ps               the two pass-through
                                                       stages
=========== ========= ======== ======================= =====================

clk_up is asynchronous to clk_core, and no signal crosses between them.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, and power and
IR drop at TT. The constraints derate cells and nets by 5% each way, and the
fakeram macros by 10% because they have only a typical view. Timing that
rests on the fakeram views is an estimate.

Each partition builds its own clock tree from its clk_core pin. The top's
clk_core tree starts at the north pin and drives the four partition clock
pins and the top's registers, so that a partition's registers run with the
top's. The SRAM clock pins hang on the register tree. The clk_up tree
serves only the two pass-through stages along the horizontal channel, from
two root buffers, each at the centre of one of two groups of registers split
where they come out tightest along x.

Both levels build their trees from BUFx4f, BUFx8 and BUFx12f
(``CTS_BUF_LIST``). Left to choose, the tree builder took BUFx24 for every
buffer, 486 in the partition and 372 at the top, although most of them
drive one branch of a FIFO word of 32 registers within a few um. At global
route the partition's clock network then drew 2.27 mW at TT in the
workload, 8% of its logic's power without the macros' own, and with the
list 1.56 mW, at 32.7 ps of clock slew at TT and 79 ps of skew against
214 ps (record 17). The builder takes BUFx8 for the root and the leaves and
BUFx12f for the wire segments.

A partition's tree is finished in three steps after the tree builder
(``flow/line_pair/post_cts.tcl``). Each table macro's clock pin gets a
BUFx8 of its own, fed from the net above the tree net that feeds its
nearest clock gate, so the macro still runs ahead of the registers by about
a gate and its branch. Release 1.1 hung the macro's 25-fF pin on that net
itself, which slowed the clock gates beside it to 138 ps of slew at TT, and
their FIFO words to 58.8 ps against the 60-ps limit. Then every register
more than 25 um from its leaf's driver moves onto a BUFx4f placed among
such registers and fed from the net above the leaf, behind the clock gates
too (``flow/common/split_leaves.tcl``). The 32 registers of a FIFO word
spread over about 50 um along the FIFO band, and the tree builder, which
fills its leaves by count, had driven one group of them from 45 um away.
Last, both chains are reordered by clock leaf.

The top's flow builds this in steps around the tree builder. The
partitions' and the queue macros' clock pins are taken off the net before
the tree is built, because the builder balances such pins on a tree of
their own. Afterwards each partition is fed from the clk_core pin through a
buffer of its own and BUFx16f repeaters every 80 um, the last beside the
partition's pin. A partition's clock branches part at its pin, so flat
timing derates a wire into the pin late on one branch and early on the
other, and 118 um of it cost a path inside a partition 6.6 ps. Each queue
macro gets
a buffer on the net two levels above its registers' leaf, a tree level
ahead of them, which pays for part of the macro's hold at its inputs. Each clock gate then moves
up the tree by the depth of the branch behind it, to a net within 30 um
whose arrival cancels that branch. Then ``flow/txenc/balance_clocks.tcl``
brings the two pass-through stages within 10 ps of each other at SS, and
balances each partition's registers (its feed's arrival plus the insertion
delay that its view gives) against the mean of the top's registers. The
feeds of the earlier partitions are delayed to the latest one, and then the
top's own tree is delayed to the partitions, one buffer at a time. Port
registers of the free tree that lie more than 30 ps from the mean move to a
nearer leaf or get a buffer of their own (``flow/txenc/port_skew.tcl``).
The tree builder fills its leaves by count, and the pass-through
registers trail along the channel between the two stages, so a clk_up leaf
could reach a register 99 um from its driver, and a clk_core leaf beside
the queue column reached a merger register 105 um away. On both clocks,
registers more than 25 um from
their leaf's driver therefore move onto a BUFx4f of their own, placed among
them and fed from the net above the leaf (``flow/common/split_leaves.tcl``),
before the stages are balanced.
Last, the top's own scan chains are restitched so that neighbours share a
clock leaf.

The budget follows from the partitions. A partition's registers sit
275 ps (SS) and 177 ps (FF) behind its clock pin on average (its views).
The feed to a south partition runs about 240 um from the north pin, so the
partitions' registers cannot run much earlier than about 500 ps at SS, and
the top's registers are delayed to them. The top's tree speeds up more from
SS to FF than a partition's, so a partition balanced on the mean of its two
corners runs up to 20 ps before the top's registers at SS and up to 40 ps
after them at FF. That remainder is the skew across the hierarchy that the
top's hold repair and its port budgets absorb. The figures of the closing
build (``clock_balance.rpt`` of the top's tree step, placement estimates):

=================================== ============== ==============
Figure                              SS             FF
=================================== ============== ==============
top registers, mean clock latency   522 ps         271 ps
partition registers against the top -20 to -14 ps  +25 to +40 ps
clk_up groups, mean latency         387 to 390 ps  217 to 220 ps
=================================== ============== ==============

Sign-off of the routed top in the closing run of record 15 measured a mean
clock arrival of 472 ps at SS and 282 ps at FF at its registers, and 52 ps
of skew at SS.

Reset
-----

rst_core_n is asserted asynchronously into ``reset_sync``. Its first two
stages have an asynchronous clear and release the reset after two edges. Two
more stages without a clear retime the assertion as well, so every flop
after the synchronizer sees a synchronous reset. The output then travels one
register stage per hop: hop 1 to the top logic, hop 2 to the partitions'
rst_n pins, and hop 3 inside each partition. The handshake output flops take
their reset straight from the synchronizer output and are released by a
flop that follows the partitions' last hop, so no port accepts a transfer
while the logic behind it is in reset. The edge counts are in
:doc:`interface`.

Repair margins
--------------

The flow repairs against its own extraction and sign-off times with its
own, with 5% OCV, so each level repairs with a margin taken from the gap
between the flow's last report and sign-off on the partition's second
route (runs/08):

============ ============== ============== ========== ==========================
Check        flow read      sign-off read  gap        margin in the flow
============ ============== ============== ========== ==========================
setup, SS    +0.09 ps       -9.3 ps        9.4 ps     15 ps
hold, FF     +3.3 ps        +3.3 ps        0          10 ps in a partition,
                                                      12 ps in its ECO stage
                                                      (for flat timing)
hold, FF,    +12 ps         -0.96 ps       13 ps      20 ps
top          (repair at     (runs/14)
             global route)
slew, FF     at most 320 ps 325.4 ps       1.7%       10% under the limit
slew, SS,    26.4% under    3.2% over      29.8%      40% under the limit
top          (global route) (runs/15,
                            first top)
============ ============== ============== ========== ==========================

Hold inside a partition reads worse in flat timing across the hierarchy
than in the partition alone, so the partition keeps that much on top of the
gap. The first estimate was 4 to 6 ps, and its ECO stage repaired hold to
5 ps. In the closing run of commit 65bae7a one endpoint inside a partition
read 7.1 ps worse flat (+7.0 ps alone, -0.1 ps flat), so the ECO stage now
repairs hold to 12 ps, the 7.1 ps with 5 ps to spare. The top repairs hold
for the last time at global route, so its gap runs from that repair to
sign-off. In the closing run of record 14 the repair reached +12 ps, global
route read +9.4 ps after legalization, the routed top +0.5 ps, and sign-off
-0.96 ps at FF on three input ports. Its margin is that 13 ps gap with 7 ps
to spare.

Scan inputs take margins of their own (``flow/common/hold_margins.tcl``).
At FF a link between two flops on one clock leaf holds by about 14 to
20 ps without a buffer (SDFHx1 clock-to-QN of about 30 ps against an SI hold
time of 5 to 10 ps and the 8-ps uncertainty), so the functional margin on
every link buffered most of the chains. Release 1.1 spent 2,482 hold buffers
on the partition's scan inputs and 2,819 on the top's, one cell in seven of
the partition. The gap on a link within a leaf is small, because routing
moves both ends' clock alike, while a link between leaves moves with the
difference of the two leaves' arrivals. Each class is repaired to the gap
that 99% of its links showed from global route to the routed database of
release 1.1 at FF:

============================ ============== ============== ==============
Scan inputs                  links (1.1)    gap, 99% (max) margin
============================ ============== ============== ==============
partition, within a leaf     629            3.3 ps (8.7)   4 ps
partition, across leaves     569            25.7 ps (27.5) 26 ps
top, within a leaf           1,227          10.1 ps (13.7) 11 ps
top, across leaves           75             19.2 ps (19.2) 20 ps
============================ ============== ============== ==============

The links behind a hold buffer at release 1.1 fall in neither class and are
left out of the table. Chains ordered by clock leaf make most links of the
first kind. What the margins leave is repaired by each level's ECO stage
on the routed database, against sign-off's own extraction of it (``signoff
run --only parasitics``), to 12 ps on every endpoint. Where the ECO adds a
cell, every signal wire is routed again along the global routes, which
moved hold by up to 7 ps. In the partition that routing also cost setup:
in the first closing run of release 1.2 it took the table-write inputs from
+2.2 ps to -34.0 ps in sign-off, each behind two HB4xp67_R that hold the
port's minimum delay of 0 at FF and take 2.9 times as long at SS. The
partition's ECO therefore runs a second round on the first one's routed
result, against a new extraction, which swaps threshold voltages for
setup (the HB cells included) and needs no routing, and repairs hold only
below 8 ps (the 7.1 ps of flat timing and 1 ps more).

The resizer takes HB4xp67, the HB cell with the most delay for its area,
for every scan link, so a link that lacks 3 ps gets about 36 ps at FF.
After each repair before routing, every delay cell whose output reaches
scan inputs alone is therefore given the smallest HB cell that still holds
each of its links to the class margin, keeps its setup slack above the
setup margin and gives an edge of at most 60 ps. The cells keep their
place, since every smaller HB cell is narrower.

The slew margin alone did not hold the high-fanout nets of the placement
repair at FF. With no fanout limit, one BUFx10 drove 109 loads, read within
a few percent of the 320 ps limit at placement, and crossed it once routed
(326.8 ps). The partition's placement repair therefore splits every net of
more than 32 loads (``flow/line_pair/resize.tcl``), while the placer can
still make room for the new buffers, and the ECO stage splits any such net
that later repair makes. Splitting them only in the ECO stage, after
routing, met the slew but cost 28.7 ps of setup.

Partition timing budgets
------------------------

Every partition port is driven from a flop and captured by a flop at both
levels, so each crossing of the top gets a whole cycle. The budgets that
split the cycle between the levels are given in
``signoff/line_pair.toml`` and derived in :doc:`integration`.

View comparison tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip is timed with the partition's hand-off Liberty views, so each view
must read every crossing of a partition pin no better than flat timing of
both netlists with their SPEF. ``make handoff-compare`` times the top both
ways in func mode and compares the worst slack of the paths through each
signal pin of u_pair0 to u_pair3, for setup at SS and for hold at SS and FF,
which are the sign-off checks.

A view holds the partition's clock path, from its clk_core pin to the
register behind a pin, as a fixed part of its arcs. Flat timing derates that
path as cells and nets, by the 5% per side that both levels' functional
constraints give. A crossing can therefore read better with the views by up
to 5% of the insertion delay of its register in the partition, and no more.
The latest register's insertion in the view of the corner
(``max_clock_tree_path``) bounds every crossing, so it sets the tolerance:

====== ========================== ==========
Corner Latest register insertion  Tolerance
====== ========================== ==========
SS     341.0 ps                   17.0 ps
FF     215.6 ps                   10.8 ps
====== ========================== ==========

The partition's own timing gives the same registers 358.0 ps at SS and
226.4 ps at FF with the late derate, which is the views' figure times 1.05.
A crossing that the views read better by more than the tolerance is a fault
of the views, and so is a pin that only one of the two sessions times.

On the build of release 1.1 (commit 7df794a, hand-off views of record 15)
the comparison fails. Of the 173 signal pins of each copy, 115 inputs and 56
outputs are compared, scan_en is held by case analysis and test_mode has no
load in the partition:

====== ===== ========== =============== ===================== ======================
Corner Check Tolerance  Pins over       Worst, views - flat   Pin
====== ===== ========== =============== ===================== ======================
SS     setup 17.0 ps    460 of 684      +84.3 ps              u_pair2/dtu_data[23]
SS     hold  17.0 ps    10 of 684       +22.2 ps              u_pair3/scan_in[1]
FF     hold  10.8 ps    35 of 684       +12.6 ps              u_pair2/dtu_valid
====== ===== ========== =============== ===================== ======================

Every input reads setup at SS 22.6 to 84.3 ps better with the views, while
the outputs stay within the tolerance (at most +6.4 ps for setup at SS and
+15.8 ps and +10.3 ps for hold at SS and FF). The view's checks are scalars,
written without a driver at the partition's ports, so they count the
partition's input hold buffers at zero transition. The top drives
u_pair2/dtu_data[23] from an INVx1 with a 190 ps transition at the pin, and
the HB4xp67 behind it takes 158 ps flat. Timed in the partition alone at SS,
the HB4xp67 behind tbl_data[34] takes 107.4 ps at zero transition and
136.7 ps at 88 ps, the transition that the top gives u_pair3/tbl_data[34].

Release 1.2 therefore writes the views with an input transition of 80 ps
for the setup checks and 0 for the hold checks at every data pin
(``constraints/line_pair.func.sdc``), and gives every data pin of the view
a max_transition of 80 ps (``flow/common/view_edges.tcl``), which the top's
repair and its sign-off then hold. A setup check at an input counts the
slowest edge that the top may deliver, and a hold check the sharpest. The
SDC cannot set the limit itself, since OpenSTA takes set_max_transition on
ports and designs only.

On the databases of release 1.2 (record 16) setup at SS stays within the
tolerance at every pin (worst +11.9 ps against 20.4 ps, the tolerance from
a latest insertion of 408.7 ps). Hold did not: 136 inputs read better with
the views at SS (worst +25.9 ps) and 212 at FF (+15.5 ps against 12.5 ps).
The cause is that write_timing_model writes every arc at nominal delay,
whatever derates the session sets, and the top derates a view's delay arcs
but not its checks. An input's hold check then leaves out the late derate
on the capture clock inside the partition and the early derate on the data
path to its register. At u_pair1/tbl_data[59] the view gave a fall hold
check of 59.7 ps at SS, the nominal sum of the register's clock insertion
and hold time less the delay through two HB4xp67 and two buffers, while
the same sum with the derates is 85.2 ps.

Each input check of the views is therefore written again from the
derated timing of the same session (``flow/common/view_checks.tcl``): it
is made worse by what the derates take from that input's worst slack for
the check and edge. The same sums with every derate at 1 must give the
figures that write_timing_model wrote, within 0.5 ps, or the partition's
view is refused. The outputs need nothing, because their arcs are delays,
which the top derates. On the databases of record 16 the checks of the
slow view moved by up to 26.7 ps and those of the fast view by up to
16.0 ps, and the comparison then passed (hold at SS +17.7 ps at
u_pair2/scan_out[1] and at FF +11.7 ps at u_pair0/out_data[7], against
20.4 ps and 12.5 ps). The closing run's figures are in record 17.

Power
-----

The partition grid uses M1 rails and M5 and M6 straps, with its supply pins on
M6. The M5 straps stand 2.7 um apart. At 5.4 um, the thin M1 and M2 rails
between them dropped 0.67% at the read registers between the table macros,
which is more than the partition's share. The top adds M7 straps that join
the partitions' M6, and M8 and M9 as power-only layers, fed from bumps at
most 50 um apart. The IR check models the bumps as pad-sized source areas
on the M9 straps.

The top's grid is set by the partitions, which draw four fifths of its
current (4 x 51.5 mW of 253 mW). The IR check draws a hardened block's
current at the middle of each of its supply pins, so each column of
partitions has a VSS and VDD pair of M7 straps, 0.544 um wide and 0.096 um
apart, over its centre line. The M7 pitch, 10.812 um, is the one nearest
10.8 um that fits a whole number of times between the two centre lines.
M8 and M9 carry 1.9 um straps every 6 um for each rail, as wide as the
rules allow with the 1.0 um that a wide strap must keep from the next.
With M7 every 10.8 um off the centre lines and 1.6 um straps every 8 um on
M8 and M9, the closing run of record 14 read 3.20% at the partitions:
the M6 between the nearest strap and the middle of each pin held about a
third of it, and M8 and M9 most of the rest.

The 3% static IR-drop limit per rail is shared, because the drops of the two
levels add. At RTL freeze the shares were set on the drops measured then
(0.61% inside a partition and 1.30% at the top): 1.0% inside a partition
and 2.0% at the top. The two shares take the whole 3%, so the bumps are
ideal sources in the check and the drop outside the block belongs to the
chip's own supply budget. The table macros
alone put about 2.0 W/mm2 into a partition (8 times 3 mW on 108.5 um
square), and the top carries all of it.
The check assumes 3 mW per table macro and 6 mW per queue macro, and the top
counts each partition with the current of its own run.

Test
----

Every flop is a scan flop except the synchronizer's clearing stages and the
scan pipeline described below. Chains are kept apart by clock domain and
shift at 100 MHz. The top has twelve scan ports on its north edge:

========= ======== =====================================================
Chains    Clock    Content
========= ======== =====================================================
0 to 7    clk_core chain 0 and 1 of u_pair0 to u_pair3 in turn, each with
                   one scan pipeline register ahead of it and one after it
8, 9      clk_core the top's own flops, western and eastern half
10, 11    clk_up   the pass-through flops, western and eastern half
========= ======== =====================================================

A partition in the south row lies about 250 um from the north scan pins,
and a wire across the die does not fit in the part of a cycle that a scan
port leaves after the partition's own 350 ps. The top's ``scan_pipeline``
therefore registers each partition chain on its way in and on its way out,
so that the port and the partition each get a whole cycle. These registers
are plain flops, since their data input already is the chain. A chain
through a partition is two stages longer than the partition's chain, and
only its scan flops invert (SDFH has only QN).

The flow swaps the flops for scan flops after the floorplan
(``flow/common/scan_replace.tcl``) and stitches the chains by location after
global placement. Each chain starts at the flop nearest its scan_in pin and
sweeps its half of the die in horizontal bands, so that it ends beside its
scan_out pin. Once the tree is built, each chain is reordered so that
neighbours share a clock leaf wherever they can (``flow/common/scan_reorder.tcl``).
It keeps its flops and its first flop, the leaves follow each other in the
order that the stitch swept them, and each leaf keeps the stitch's order.
``checks/scan_shift.py`` flushes a random pattern through
every chain of the final netlists, both levels together at the top. Clock gates (ICG with a test
enable) gate the FIFO storage and the output buffer by their own write
enables, since refill words and drained entries arrive between symbols. Only
the tone pipeline is gated by the symbol window, which leaves it idle for
four fifths of the time. Its gate is also forced open while the partition is
in reset, so a reset between symbols reaches the shifter and trellis state.

SLVT cells are limited to 25% of each level's cells, and LVT is free.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out can
be made in the metal layers alone. ``flow/common/spares.tcl`` places them at
the end of each level's global placement step, after the scan chains are
stitched, so no spare flop is in a chain. The spares are created from their
masters by odb, because the flow's cell restrictions bar the scan flops.
The gates are RVT, like most of both levels' logic, and the flop is the
flow's own scan flop:

=========== ====================== =====
Kind        Master                 Share
=========== ====================== =====
inverter    INVx1_ASAP7_75t_R      3
buffer      BUFx2_ASAP7_75t_R      2
NAND2       NAND2x1_ASAP7_75t_R    2
NOR2        NOR2x1_ASAP7_75t_R     2
AO22        AO22x1_ASAP7_75t_R     1
OA22        OA22x2_ASAP7_75t_R     1
XOR2        XOR2x2_ASAP7_75t_R     1
scan flop   SDFHx1_ASAP7_75t_L     1
=========== ====================== =====

A level gets 1.7% of its cells at global placement in spares, counted as
the run records count cells (taps and fillers aside), which comes to about
1.5% of its placed cells at the end, since the tree and the repairs add
about a tenth. The kinds share them by the weights above.

Every input of a spare is tied low to a TIELOx1 of its own cluster, a flop's
CLK, D, SI and SE included, with at most 32 loads on a tie (the placement
repair's fanout limit, since the specification's limits set none). The
outputs have no net, so the top's cleanup after the clock tree, which
removes buffers whose output net has a single pin, leaves them. The gates
and the ties are dont_touch. The flops are not, because a dont_touch flop
stops the tree builder (ODB-0370), and the tied CLK keeps the builder from
clocking them. Every spare is named ``spare_`` followed by its cluster, its
kind and a number (``spare_r1c0_nand2_0``).

Grid
~~~~

The clusters stand on a regular grid over the standard-cell area, which is
found from the database: the rows, less every macro with its halo, and at
the top less the four partitions as well. The grid spans the free rows, and
its pitch is that span divided by the smallest whole number of steps of at
most 30 um, so every point of a grid square lies within 30 um (Manhattan)
of the square's centre. A grid point on a macro or a halo is moved to the
nearest free row. It is dropped only where no free row lies within 30 um,
so that no logic cell can be within reach of it, which happens only inside
the partitions at the top. A moved point that lands within half a pitch of
a cluster joins that cluster, so that a channel between two grid columns
gets one cluster and not two side by side.

The figures come from the placed databases of the closing run of release
1.2 (record 16), as ``make line_pair-check-spares`` and ``make
txenc-check-spares`` read them after legalization:

=============================== ==================== ========================
Figure                          line_pair            txenc
=============================== ==================== ========================
spares, ties                    234, 25              285, 59
grid, pitch                     4 x 4, 26.59 um      12 x 9, 28.87 x 27.03 um
grid points dropped             0                    24
farthest logic cell             27.2 um              28.0 um
cells without, with spares      14,080, 14,339       17,922, 18,266
cell area without, with spares  2,198.7, 2,225.5 um2 2,821.3, 2,855.3 um2
spares in the final cells       1.45% of 16,152      1.36% of 20,975
=============================== ==================== ========================

Each spare goes to a cluster with the fewest of its kind, and among those
to the one farthest from the clusters that have the kind already, so that
the clusters stay within a few spares of each other. In a partition every
cluster holds every kind. The top's standard-cell area is the central
column, the 12 um channels and the port strips, so its clusters are many
and small. There an inverter, a buffer, a NAND2 and a NOR2 lie within
30 um of every cluster, and each single-share kind within 60 um.

``make line_pair-check-spares`` and ``make txenc-check-spares`` check a
level's placed database. They count each kind against its share of the
count recorded at insertion, recompute the grid from the database, and fail
where a grid point has no cluster within half a pitch, where a kind is
short, where a spare input is not tied or an output is connected, or where
a logic cell lies more than 32 um (Manhattan) from a cluster. The ``-fault`` targets
remove one cluster from a copy in memory, which must fail.

Using a spare
~~~~~~~~~~~~~

A spare's dont_touch must be cleared before any of its pins is
reconnected, since odb refuses to disconnect such a cell (ODB-0370). Its
inputs then leave the tie for the fix's nets, and its output gets a net of
its own. A tie whose last load is taken stays in place, with its net,
because removing it would change the base layers.

A spare flop gets its clock by metal: its CLK leaves the tie for the
nearest leaf net of the clock of the registers that the fix joins (on the
top, clk_core or clk_up, and behind the same clock gate where those
registers are gated). The leaf's driver takes one more load, so the ECO's
sign-off must show that the leaf still meets the clock slew limit and the
fix's paths meet setup and hold with the changed arrival.

SI and SE stay tied low. The flop then captures D in shift mode as in
function, and it stays out of the scan chains. The scan checks must then
leave every ``spare_`` flop out: the shift simulation takes them as flops
that may stay out of a chain, as it takes the synchronizer's clearing
stages, and the placed-database check counts neither their SE pins nor
their places in a chain. A flop that stays out costs the fault coverage of
the logic that only it observes. Where a chain passes within reach, the
flop can join it instead: its SI takes the QN net of the chain stage
before it, its QN drives the next stage's SI, and its SE goes onto the
nearest net of the scan_en tree. SDFH has only QN, so the chain then
inverts once more, and the chain listing must name the flop in its place,
since the shift simulation counts the inversions from it.

Sizing
------

DTU_FIFO_DEPTH, the words per line FIFO, is the main area lever. It was
planned at 16 and may lie between 8 and 32. The first synthesis of the
partition gave 6,846 cells at 8 words, 7,966 at 16 and 10,279 at 32 (Yosys
and ABC at SS, eight macros included, before buffering and scan), well below
the estimate of 22,000. The table macros replaced what the estimate counted
as logic. DTU_FIFO_DEPTH is therefore set to 32, the setting nearest the
estimate, and the partition size follows from its macros rather than from
its logic. ``runs/`` records the counts.
