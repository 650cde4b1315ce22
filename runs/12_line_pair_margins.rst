line_pair third route: repair margins, port registers and the ECO stage
=======================================================================

The partition was built again from synthesis (commits c843450 to 4f5fdc0)
with the repair margins of the plan's Repair margins section (setup 15 ps,
hold 10 ps, slew 10% under the limit) and with every port register moved
beside its pin after global placement. Everything ran at 4 threads, and
detailed routing at 8.

Port registers
--------------

``flow/common/port_registers.tcl`` moved 161 registers, the flops that an
input port drives through buffers only and those that drive an output port.
Distances are Manhattan, register centre to pin centre:

=============================== ========== ==========
Distance to the pin              mean       worst
=============================== ========== ==========
after global placement          6.40 um    22.33 um
after the move                  2.04 um    2.04 um
in the routed partition         4.43 um    7.21 um
=============================== ========== ==========

The routed figures come from ``make line_pair-port-registers`` (the same
query, reporting only). tbl_data[29], whose register missed setup in the
second route, lies 4.96 um from its register.

Clock tree and the drop under it
--------------------------------

The builder took BUFx24 for root, branches and leaves (468 buffers). A
trial with ``CTS_BUF_LIST = BUFx12f`` built the same 468 buffers in
BUFx12f, but at the placed stage the registers' clock-pin slew rose from
67.1 to 78.1 ps at SS and the latency spread from 67 to 103 ps, against
the 60 ps clock-slew limit at TT. It was dropped. Moving crowded BUFx24s
towards their loads did not thin them either (422 of 468 had another within
3 um before, 418 after), so that step is gone too, and the flow only
reports the largest group (18 buffers within 3 um).

Sign-off of the routed partition (below) passed ir at 0.83% on VDD against
the 1.0% share that the locked limits now give. ``flow/common/drop_map.py``
draws the drop of every pin from sign-off's ``ir/VDD.voltage.csv``:

.. code-block:: text

   drop_map: worst 5.83 mV at clkbuf_leaf_16_clk_core (76.30, 29.97); red is 5.83 mV
   drop_map:       5.83 mV at clkbuf_leaf_17_clk_core (76.30, 29.97)
   drop_map:       5.75 mV at PHY_EDGE_ROW_107_4_Right_1316 (77.17, 29.97)
   drop_map:       2.15 mV at u_fifo_a.g_word\[30\].word\[31\]$_DFF_P_ (74.82, 29.97)

The peak is the spot of the second route: two BUFx24 leaves share the VDD
rail at the east end of a row segment beside a table macro. Elsewhere the drop stays under 2.2 mV (0.31%).
The picture is ``runs/line_pair_drop_vdd.png``, red at the 7 mV of the share.

Timing
------

======================= =========== =========== ===========
Stage                   setup (SS)  hold        overflow
======================= =========== =========== ===========
global route            +14.4 ps    met         0
final, flow's report    +2.4 ps     +5.4 ps     -
sign-off (base)         +2.4 ps     +4.8 ps     -
======================= =========== =========== ===========

Detailed routing took 2,374 s and ended with no violation. With the
extraction read once for each corner, the flow's final setup slack equals
sign-off's, where the second route had a gap of 9.4 ps.

Sign-off of the routed partition
--------------------------------

``signoff run`` on the base variant (a copy of ``signoff/line_pair.toml``
with the base paths) passed 27 checks, among them slack, clocks, ir, drc,
lvs, gatesim, equiv, coverage and mutants. It failed only electrical:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 411 s
           fail slew/func/FF: 4 pins over; worst _18662_/A 0.3205 ns (at most 0.32), _18665_/A 0.3204 ns (at most 0.32)

All four pins are loads of one net, net2073, which a BUFx10 from the
placement repair drives to 106 loads. The slew is 313 ps at SS and 320.5 ps
at FF. The flow's last slew repair, at global route, works on estimated
wires, and its final report put the worst slew 2.2% under the limit, inside
the 10% margin that the repair had aimed at. The class is the high-fanout net of the placement repair, and the ECO
stage splits it.

The ECO stage
-------------

``flow/common/eco.tcl`` on the routed database, with the final extraction
at both corners:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: after the slew repair and the threshold-voltage swaps
   worst slack max 19.3
   worst slack min 5.4
   eco: 4 nets to route again

Its first attempts stopped before routing. swapMaster crashed in the
global router's callback while the router had no routes (signal 11 in
``grt::GlobalRouter::addDirtyNet``), and with the router in its incremental
mode the slew repair stopped with RSZ-0074 on the net of a cell swapped just
before. The stage now repairs slew first, then swaps, then buffers, all
inside one incremental session. Routing only the 4 changed nets then failed
as in record 10:

.. code-block:: text

   [ERROR DRT-1231] Pin u_fifo_b.g_word\[5\].word\[13\]$_DFF_P_/D does not have access point
   eco: DRT-1231 at u_fifo_b.g_word\[5\].word\[13\]$_DFF_P_/D, so net1996 loses its wires too
       Completing 30% with 1851 violations.

The pin belongs to a net that the ECO did not touch, and with that net
freed the violations grew to 1,851 in the first pass, so the attempt was
stopped. The stage now drops every signal wire and routes the whole
partition again along the global routes, the second way that the tool
notes name for DRT-1231. That routed clean in eight passes (6,830
violations after the first, 0 at the end), and this database is the
partition that the views, the top and sign-off read (flow variant eco):

.. code-block:: text

   eco: 4 nets to route again
   eco: 17618 nets lose their wires and are routed again along their global routes
   [INFO DRT-0199]   Number of violations = 0.

Its LEF differs from the base variant's in one figure, the lowest routed
shape (0.103 um from the bottom edge, against 0.139 um), so the top was
built again on these views (record 13).

Sign-off of the partition after the ECO
---------------------------------------

``signoff run signoff/line_pair.toml --record``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 283 s
           fail slew/func/FF: 27 pins over; worst _15993_/A1 0.3268 ns (at most 0.32), _15997_/A1 0.3268 ns (at most 0.32)
   SIGNOFF OPEN line_pair (not signed off): 27 passed; open: electrical

Every other check passed, among them slack, clocks, ir (0.83% on VDD),
drc, lvs, gatesim, equiv, coverage (100% of lines and branches) and mutants
(29 of 30, 19 of 20). Power in the workload is 51.5 mW, 46.6 mW of it in
the table macros.

Setup rose to +19.5 ps and hold to +7.0 ps. The slew at FF now misses on
27 pins, up to 326.8 ps, all loads of net2138, another BUFx10 of the
placement repair with 109 loads, which the full reroute made longer.

A second ECO pass split every net above 32 loads (``ECO_MAX_FANOUT``,
294 buffers on 165 nets) before the full reroute. Its first try took HB
delay cells as fanout buffers, since the stage did not yet read the flow's
dont_use list, and its final report read -277.9 ps. With the list, slew met
with 8% to spare, but setup fell to -28.7 ps in the flow's final report:
the fanout trees sat on paths that the session had estimated from
placement. That pass (flow variant eco2) was not kept. Its LEF equalled the
kept ECO's.

============================== =========== ============ =============
Partition                      setup (SS)  hold (FF)    slew at FF
============================== =========== ============ =============
second route (record 08)       -9.3 ps     +3.3 ps      27 pins, 325.4 ps
third route, base              +2.4 ps     +4.8 ps      4 pins, 320.5 ps
after the ECO (kept)           +19.5 ps    +7.0 ps      27 pins, 326.8 ps
ECO with fanout 32 (flow)      -28.7 ps    -            met, 8% margin
============================== =========== ============ =============

The slew miss stays in ``signoff/pending``. Its class is the high-fanout
net of the placement repair, and the fix at its cause is a fanout limit
before placement repair, which needs a new route of the partition and,
through its LEF, of the top.

Release run
-----------

``signoff run signoff/line_pair.toml --release`` on the same database:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 238 s
           fail slew/func/FF: 27 pins over; worst _15993_/A1 0.3268 ns (at most 0.32), _15997_/A1 0.3268 ns (at most 0.32)
   SIGNOFF FAIL line_pair (not signed off): 28 passed; failed: electrical

The release bars turn the open item into a failure. Every other check,
record among them, passed.
