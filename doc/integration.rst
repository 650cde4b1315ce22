Integration notes
=================

txenc is the vectored transmit encoder of the 16-port G.fast
distribution-point chip, which places two copies of it, each encoding eight
lines. A copy is one hardened block, ``txenc``, that contains four placements
of the hardened partition ``line_pair`` (u_pair0 to u_pair3) and the four
fakeram7_2048x39 macros of the replay queue. Each partition contains eight
fakeram_256x64 table macros. You place txenc as a macro. The partition's
views are handed over as well, since timing across the hierarchy needs them.
What is seen at the ports is specified in :doc:`interface`, and the table
macros are located in :doc:`table_map`.

Release 1.3 passes the sign-off command at both levels, with one miss of
the project's own checks listed under `Status`_. Timing, power and IR drop
rest on the fakeram models, which have a typical view only, so such figures
on this page are estimates. Every figure on this page comes from the
closing run of release 1.3 (run record *Assertion arming at power-up, with
the netlists unchanged*) unless it names another run.

Outlines and layers
-------------------

========= ===================== ============ ============== =============
Level     Die                   Core inset   Signal layers  Supply pins
========= ===================== ============ ============== =============
line_pair 108.54 um x 108.54 um 1.08 um      M1 to M6       M6 straps
txenc     343.55 um x 244.35 um 0.54 um      M1 to M7       M9 straps
========= ===================== ============ ============== =============

The partition's side is set in ``flow/line_pair/config.mk`` so that standard
cells fill 54% of the core outside the macros and their halos at the
floorplan. With scan flops in place this measured 53.50% in the closing
run. ``flow/txenc/config.mk`` derives the
top's core from the partition's LEF. Across it holds two partitions, two
12-um vertical channels and the 101.32-um queue column, and up it holds two
partitions, the 12-um channel between the rows and a 7-um port strip at each
end. Every channel is measured between the edges of the macros on either
side, with both 2-um halos inside it. Both sums are rounded up to whole sites and rows, and the die adds 0.54 um
all round. The result is 343.55 um x 244.35 um (1.41:1), which the plan
rounds to 343.5 um x 244.4 um.

M8 and M9 carry the power grid only. Over a partition the top routes only on
M7.

Pins
----

``flow/txenc/pins.tcl`` places the top's pins. The north and south pins
stand about 0.432 um apart, centred on the column (x = 173.77 um), in the
order of the table. The pass-through pins are spread over 11.8 um of the horizontal
channel between the partition rows (y = 116.3 um to 128.1 um), from south to
north, on M4 and M6 in turn, because 12 um of edge holds only 250 M4 pins.

====== ================================================ ====== ====== ===============
Edge   Ports, in order                                  Pins   Layer  Span
====== ================================================ ====== ====== ===============
north  dtu_*, rtx_*, clk_core, rst_core_n, cfg_*,       180    M5     x = 135 to
       sym_*, scan_en, test_mode, scan_in, scan_out                   212 um
south  pre_valid, pre_ready, pre_data                   194    M5     x = 132 to
                                                                      215 um
west   up_in[127:0], clk_up, up_in[255:128]             257    M4, M6 y = 116 to
                                                                      128 um
east   up_out[255:0]                                    256    M4, M6 y = 116 to
                                                                      128 um
====== ================================================ ====== ====== ===============

clk_up falls on M4. ``flow/line_pair/pins.tcl`` puts all signal pins of the
partition on the edge that faces the column (east in R0, west in the
mirrored u_pair2 and u_pair3), on M4 with at least two tracks between pins,
in groups that follow the data flow:

=========================== =================================================
Stretch of the edge (y, um) Ports
=========================== =================================================
65.1 to 106.4               tbl_valid, tbl_line, tbl_addr, tbl_data
56.4 to 65.1                sym_start, sym_swap, clk_core, rst_n
39.1 to 56.4                out_valid, out_credit, out_data
10.9 to 39.1                dtu_valid, dtu_line, dtu_credit, dtu_data
2.2 to 10.9                 sts_underrun, sts_copy_done, scan_en, test_mode,
                            scan_in, scan_out
=========================== =================================================

Clocks
------

========= ============= ======== ======== ============ =========================
Clock     Pin           func     shift    Uncertainty  Clocks
                                          setup / hold
========= ============= ======== ======== ============ =========================
clk_core  north, M5     1.000 ns 10 ns    30 / 8 ps    every encoder register of
                                                       both levels and all 36
                                                       macros
clk_up    west, M4      1.250 ns 10 ns    30 / 8 ps    the two pass-through
                                                       stages, 512 flops
========= ============= ======== ======== ============ =========================

clk_up is asynchronous to clk_core, and no signal crosses between them.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF, and power and
IR drop at TT. The constraints derate cells and nets by 5% each way and the
fakeram macros by 10%.

The Liberty views are written with propagated clocks and a source latency of
0, so the insertion delay from a clock pin to the registers is contained in
the arcs of the view. Your timing tool needs no separate figure, but your
clock tree does. The port budgets below count from the mean clock arrival at
the registers of the copy, so the flops of the chip at the ports of a copy
must be clocked at about that time. Drive each clock pin early by the
insertion delay of its view:

========= ========================= =============================================
View      Clock path                Insertion delay at SS, FF and TT
========= ========================= =============================================
txenc     clk_core pin to the top's 459 ps, 265 ps and 335 ps
          registers
txenc     clk_up pin to the         368 ps, 223 ps and 274 ps
          pass-through registers
line_pair clk_core pin to the       304 ps, 173 ps and 220 ps
          partition's registers
========= ========================= =============================================

These are the mean clock arrivals at the registers that the sign-off runs
of both levels measured in run record 20, at SS, FF and TT in that order,
with the driver of the SDC at the clock pin. They rest on the fakeram
models and are estimates. Inside txenc each partition's clock pin is fed
from the clk_core pin through a buffer and repeaters of its own, balanced
against the insertion delay that the partition's views give
(``flow/txenc/balance_clocks.tcl``).

The constraints drive every input, the clocks included, from a
BUFx4_ASAP7_75t_R and load every output with 10 fF. Drive the ports at least
as strongly and load the outputs no more, or time the boundary again with
the chip's drivers.

Reset
-----

rst_core_n is the only reset. It is active low, belongs to clk_core and is
asserted asynchronously. It is released through the synchronizer
``reset_sync`` at the top, whose two clearing stages are followed by two
retiming stages, so the flops behind it see a synchronous reset. The
reset then travels one register stage per hop to the top logic, to the
partitions' rst_n pins and into each partition. The edges at which the ports
close and open again are given in :doc:`interface`, section Clocks and
reset.

* Keep clk_core running while rst_core_n is low. The assertion clears only
  the synchronizer, and the logic behind it resets on clock edges.
* The constraints bound the path from rst_core_n to the synchronizer's clear
  pins to 500 ps, without clock latency, and give it no hold check.
* The clk_up stages have no reset. up_out keeps following up_in while the
  core is in reset.
* The RTL's assertions check only once the core reset has lasted eight
  cycles at each level, so hold rst_core_n low for at least eight cycles at
  power-up, or your simulation runs without them until a longer reset.
  At power-up the reset hops start from arbitrary values and can give the
  logic behind them a shorter pulse before the real reset.
* Only the synchronizer's two clearing stages are outside the scan chains.
  Its two retiming stages, which drive the core reset, are scan flops in the
  top's chains, so in shift mode the core reset follows the shifted data,
  whatever rst_core_n does.

Port timing budgets
-------------------

Every port but the clocks and rst_core_n is registered inside the block. The
budget of a port is the delay that the chip may use outside the block,
counted from the mean clock arrival at the registers of the copy. The block
uses the rest of the cycle less 30 ps of setup uncertainty, for example
470 ps from a dtu input pin to its register. The minimum delay is 0 at all
ports, so data at a pin must not change before the mean clock arrival. The
figures are those of ``constraints/txenc.func.sdc`` and
``constraints/txenc.shift.sdc``, and the sign-off limits hold them.

================================= ==== ========= ============== ==============
Ports                             Dir  Clock     func (ps)      shift (ps)
================================= ==== ========= ============== ==============
dtu_valid, dtu_data, dtu_line,    in   clk_core  500            3,000
dtu_last
dtu_ready, dtu_room               out  clk_core  500            3,000
rtx_valid, rtx_data, rtx_line,    in   clk_core  450            3,000
rtx_last
rtx_ready, rtx_room               out  clk_core  450            3,000
cfg_valid, cfg_data, cfg_last     in   clk_core  450            3,000
cfg_ready, cfg_status             out  clk_core  450            3,000
sym_strobe, sym_count             in   clk_core  400            3,000
pre_ready                         in   clk_core  450            3,000
pre_valid, pre_data               out  clk_core  450            3,000
up_in                             in   clk_up    550            3,000
up_out                            out  clk_up    600            3,000
scan_in[9:0], test_mode           in   clk_core  500            3,000
scan_out[9:0]                     out  clk_core  500            3,000
scan_in[11:10]                    in   clk_up    500            3,000
scan_out[11:10]                   out  clk_up    500            3,000
scan_en                           in   both      500            3,000
rst_core_n                        in   none      500 to the     500 to the
                                                 synchronizer   synchronizer
================================= ==== ========= ============== ==============

In functional mode scan_en and test_mode are held low, but the scan ports
keep their 500-ps budgets, because the specification's limits time every
port in that mode. In the closing run every port met its budget in both
modes at SS and FF.

Partition ports
~~~~~~~~~~~~~~~

Every partition port is driven from a flop and captured by a flop at both
levels, so each crossing gets a whole cycle, split 650 ps at the top and
350 ps in the partition. ``constraints/line_pair.func.sdc`` therefore sets
650 ps of input and output delay on all partition ports, from the mean
clock arrival, with a minimum of 0. In shift mode 3,000 ps of the 10-ns
cycle lie outside, as at the top's ports. The top times the crossings
through the partition's Liberty view, and ``checks/flat_timing.py`` times
both levels' netlists together with their SPEF.

At placement with ideal clocks the partition's inputs kept +248 ps and its
outputs +191 ps of their 320 ps (350 ps less the uncertainty), so its input
paths took about 72 ps and its output paths about 129 ps (run record
*line_pair placement at 1.0 GHz*). The rest of the 350 ps is left for the
spread of the port registers around their mean clock arrival and for hold
buffers on the inputs.

Scan and test mode
------------------

================ ======== ========= ===========================================
Mode             scan_en  test_mode Clocks
================ ======== ========= ===========================================
func             0        0         clk_core 1.000 ns, clk_up 1.250 ns
shift            1        1         both 10 ns (100 MHz)
================ ======== ========= ===========================================

test_mode opens the top's clock gates. The partitions' clock gates open on
scan_en, and their test_mode pin is unread. Every flop is a scan flop except
the synchronizer's clearing stages and the 16 registers of
``scan_pipeline``, which pass each partition chain through one plain
register on its way in and one on its way out. The last column of the table
applies the inversion rule of :doc:`interface`, section Scan.

======= ======== ============================== =========== ============= ========
Chain   Clock    Content                        Scan flops  Stages        Inverts
======= ======== ============================== =========== ============= ========
2k      clk_core chain 0 of u_pair k            1,720       1,722         no
2k+1    clk_core chain 1 of u_pair k            1,719       1,721         yes
8       clk_core the top's flops, western half  1,802       1,802         no
9       clk_core the top's flops, eastern half  1,803       1,803         yes
10      clk_up   pass-through stage 1 (west)    256         256           no
11      clk_up   pass-through stage 2 (east)    256         256           no
======= ======== ============================== =========== ============= ========

k runs from 0 to 3, and chain n uses scan_in[n] and scan_out[n]. The chain
lengths are those of the closing run's final databases. Both levels
reorder their chains by clock leaf once the tree is built, which keeps each
chain's flops and ends, so a rebuild can change the order but not the
lengths. Take the order of a build from ``scan_chains.txt`` in the results
folder of each level. ``checks/scan_shift.py`` flushed all twelve chains
of the closing run's top, with the partitions' netlists in place.

Only the functional and shift modes are constrained. A capture cycle with
test_mode high and scan_en low is timed by neither SDC.

Power
-----

The partition's grid uses M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top adds M7 straps that land on the partitions' M6
pins, and M8 and M9 as power-only layers, with its supply pins on M9
(``flow/line_pair/pdn.tcl`` and ``flow/txenc/pdn.tcl``).

======= ========== ================================ ================================
Layer   Direction  line_pair                        txenc
======= ========== ================================ ================================
M1, M2  horizontal rails 0.018 um, on every row     rails 0.018 um, on every row
M5      vertical   0.12 um straps, 2.7 um pitch     0.12 um straps, 5.4 um pitch
M6      horizontal 0.288 um straps, 5.4 um pitch,   0.288 um straps, 5.4 um pitch
                   supply pins
M7      vertical   none                             0.544 um straps, 10.8 um pitch
M8      horizontal none                             1.9 um straps, 6.0 um pitch
M9      vertical   none                             1.9 um straps, 6.0 um pitch,
                                                    supply pins
======= ========== ================================ ================================

The pitch is that of one net. VDD and VSS straps alternate, so on M8 and M9
a strap of the other net lies 3 um away centre to centre, with 1.1 um between
them. Connect the chip's supply to the M9 straps only.

Bumps
~~~~~

The IR check feeds the M9 straps from bumps 50 um apart on each rail, with
the VSS bumps offset from the VDD bumps by half a pitch in both directions.
Measured from the lower-left corner of the die, the VDD bumps stand at
(25 + 50 i, 25 + 50 j) um and the VSS bumps at (50 + 50 i, 50 + 50 j) um,
35 VDD and 24 VSS bumps for one copy. Each bump is modelled as a 16-um pad
that feeds the M9 straps of its net under it (``flow/txenc/bumps.tcl``,
which writes ``signoff/txenc.bumps.toml``). Place the chip's bumps at these
positions over each copy. With other positions, the IR check of the top
must be run again with them.

IR drop
~~~~~~~

The specification's static IR limit is 3% per rail in all, from the bump to
the cell. Because the drops of the two levels add, it is shared as 1.0%
inside line_pair and 2.0% at txenc (``ir_drop_pct`` in the sign-off limits
of each level). The two shares use the whole 3%, and the check takes each
bump as an ideal source. The chip therefore keeps no share of the 3%. It
must hold both rails at their nominal voltage at the bumps, and any drop in
the bumps, the package or a chip grid above M9 belongs to the chip's own
supply budget.

The check assumes 3 mW per table macro and 6 mW per queue macro, as the
specification does, and the top counts each partition with the current of
its own run. In run record 20 the partition dropped 0.42% on VDD and 0.23%
on VSS, and the top 1.32% on VDD and 1.24% on VSS. With the partition's own
drop added, the two levels take 1.74% and 1.47% of the specification's 3%.

Note that the power runs at TT in the workload put more into the macros
than the check assumes. The eight table macros of a partition draw
46.6 mW. One copy draws 249.7 mW at TT in the workload, with each partition
counted at the 50.8 mW of its own run, which makes the figure an estimate.

Upstream bus
------------

A 256-bit upstream bus of a neighbouring block crosses txenc from west to
east. up_in enters on the west edge in the horizontal channel, passes two
clk_up register stages (``passthrough``), and leaves as up_out on the east
edge, two clk_up edges later. The encoder never reads it. Both stages are
spread along the channel, and each stage-2 register lies within 100 um of
its east pin. Inside the block the
bus runs on M4 and M6 in the channel, spreads over an M6 band of at least
24 um over the queue column and jogs on M5 (:doc:`plan`, section
Pass-through routing). The top's channels measured 12.000 um beside the
column and 11.988 um between the partition rows, each between macro edges.

You bring the bus to the west pins on M4 and M6 in turn, and take it from
the east pins the same way. Its budgets are 550 ps into up_in and 600 ps out
of up_out, at 1.25 ns. Both are met at SS and FF, and the port registers
of the top spread at most 25.6 ps around their mean clock arrival, against
the 62.5 ps allowed on clk_up.

Keep-outs
---------

Inside the block each macro has a 2-um halo at both levels, the top's
channels are 12 um wide beside the column and between the partition
rows, and the port strips at the north and south ends are
7 um deep. None of these concerns the chip, which sees only the abstract.

* Place no chip cell inside the outline.
* Route no chip signal over the block. M1 to M7 carry its signals, and M8
  and M9 its grid.
* Leave each pin span of the table in `Pins`_ open on its layer outside the
  edge, so that the chip's wires can reach the pins.

Two copies on one chip
----------------------

The two copies share no logic and no signal, unless the chip chains the
upstream bus through both. Each copy has a complete set of ports.

* Clocks. One clk_core tree of the chip can feed both copies, but each
  clk_core pin is a separate sink that is driven early by the insertion
  delay of the view. The same holds for clk_up.
* Reset. Each copy synchronizes rst_core_n separately, so two copies that
  are released together can leave reset one cycle apart. Their symbols are
  aligned by sym_strobe and sym_count, not by the reset.
* Power. Each copy needs the bump pattern above over its outline. Place
  the copies so that the bump grid of the chip falls on the same positions
  in both, or check the IR drop of each copy with its real bump positions.
* Scan. The two copies bring 24 chains, 20 on clk_core and 4 on clk_up.
  Chains of the two copies can be joined only within one clock. scan_en and
  test_mode can be shared.
* Upstream bus. If up_out of one copy drives up_in of the other directly,
  the two budgets leave 620 ps inside the first copy and 670 ps inside the
  second, 1,290 ps in all, which is more than the 1,220 ps that a clk_up
  cycle leaves after its uncertainty. Put a clk_up register of the chip
  between the copies, or time the joined path flat.
* Orientation. txenc was built and checked in R0 only. A mirrored copy
  swaps its pin sides and its bump positions, which no run has covered.
* Flat timing. Each copy holds four partitions, so timing the whole chip
  flat needs the txenc netlist and SPEF once per copy and the line_pair
  netlist and SPEF once per partition, eight times in all.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/line_pair/`` and ``build/handoff/txenc/``:

=================== ============================================================
View                Content
=================== ============================================================
GDS                 the routed layout. The txenc GDS contains the partition's.
LEF abstract        outline, signal and supply pins, and obstructions
Liberty             timing models at SS, FF and TT, one corner per file
Netlist             the routed netlist, once without supply connections (for
                    timing and simulation) and once with them (for LVS)
SPEF                parasitics of the routed netlist at SS, FF and TT. The
                    extraction rules of ASAP7 hold one model, so the three
                    files hold the same values.
SDC                 the constraints of the func and the shift mode
=================== ============================================================

Each Liberty view is written in a separate session with only its corner
loaded, because with several corners loaded every view gets the slow
clock-to-output. The session reads the functional SDC without
set_driving_cell, because ``write_timing_model`` would count the driver into
every arc. The chip's drivers are then timed by your tools. The views
model the functional mode. For shift, use the shift SDC's budgets or time
the block flat. The SDCs in ``constraints/`` find the mean clock arrival
through ``/opt/signoff/sdc.tcl``, which the sign-off command installs, so a
chip flow that reads them needs that file too.

The partition's Liberty views write each setup check at a data pin for an
80-ps edge and each hold check for a sharp one, and give every data pin a
max_transition of 80 ps (:doc:`plan`, section View comparison tolerance).
The top's views are written at a sharp edge, so drive the top's inputs as
the constraints do, from a BUFx4_ASAP7_75t_R or stronger, with its register
beside the pin. ``make signoff`` writes the hand-off views of both levels
from the closing databases and compares the partition's views with flat
timing (``make handoff-compare``). The fakeram macros have a typical view
only, so the SS and FF views of both levels time them from that view with
a 10% derate.

Spare cells
-----------

Both levels carry spare cells for a fix in the metal layers alone:
inverters, buffers, NAND2, NOR2, AO22, OA22, XOR2 and scan flops, about
1.5% of the placed cells, in clusters on a grid of at most 30 um over the
standard-cell area. Their names begin with ``spare_``, their inputs are
tied low, their outputs are open, and every spare but the flops is
dont_touch. :doc:`plan`, section Spare cells, gives the mix, the grid and
how a spare flop gets its clock and scan connection.

Status
------

The partition ends SIGNOFF PASS with 28 checks and the top with 29, in the
``make signoff`` run of record 20 from a clean checkout, recorded in
``runs/signoff.csv``, with gate simulation passing from every random start.
The partition's views read every crossing within the tolerance of flat
timing but one, setup at SS at u_pair0/sts_copy_done, which they read
46.6 ps better, with over 600 ps of slack either way. That miss stands in
``signoff/pending``. Every channel of the top is at most 12 um. The
partition draws 50.811 mW and the top 249.671 mW at TT in the workload.
