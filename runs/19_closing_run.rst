Closing run of release 1.3: decoder registers, 12 um channels, assertion arming
================================================================================

Record 18 left the top's ``rtl`` check failing and the vertical channels at
14 um. This record gives the cause and fix of the first, the layout that met
12 um, a gate simulation failure that the new top netlist exposed, and the
``make signoff`` runs from clean checkouts that followed.

Decoder registers against the RTL
---------------------------------

**Cause.** The configuration decoder kept the last payload index of a packet
in ``last_index_q``, whose bit 0 is loaded with 1 by every header and has no
reset. Synthesis replaced that flop by the constant. Sign-off's ``rtl`` check
compares next states from matching start states, so the RTL's bit started
free while the netlist's was 1. ``expected_last`` then differed, and through
it the decoder's state register and every register behind it. The recoded
state machine (four flops for the 2-bit state) was not the cause.

**Fix.** Only the upper bits are kept (``last_pair_q``), and
``expected_last`` compares the index with ``{last_pair_q, 1'b1}``. The
check was run on the top's floorplan database, before and after:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 67 s
           note: 3 registers of the RTL have no partner: u_decoder.state_q[0], u_decoder.last_index_q[0], u_decoder.state_q[1]
           note: 6 registers of the final netlist have no partner: _22934_, _22935_, u_decoder.state_q[0], u_decoder.state_q[1], u_decoder.state_q[2] and 1 more

   PASS  rtl          6 of 6 items passed, 300 s

The second line is from the sign-off run of the 12 um top below. A synthesis
with the state machine kept in its RTL encoding (``synth -nofsm``) passed
the same check, so the flow keeps Yosys's recoding.

Vertical channels at 12 um
--------------------------

The partitions were placed 12 um from the outer queue macros, every other
setting as in record 18's first 12 um attempt (output stage within 100 um of
its pins). Against the partition's routed views, global routing needed six
extra iterations and ended with no overflow:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total          4074391        508234           12.47%             0 /  0 /  0

Global placement put 97 of the 256 output-stage registers at the 100 um
reach, where record 18's first attempt had 156 in one line at
x = 243.5 um. The netlist differs from record 18's only by the decoder
change above, so the placements differ by the placer's response to a
slightly different netlist, not by a setting. Detailed routing ended with 0
violations after 19.6 minutes at 12 threads. The channel is therefore met,
with a small routing margin: three placements of a netlist one flop larger
overflowed.

Gate simulation from a random start
-----------------------------------

The sign-off run of the 12 um top failed ``gatesim`` on the final netlist in
every bench run from random start seed 3:

.. code-block:: text

   [5000] %Error: output_buffer.sv:125: Assertion failed in txenc_tb.dut.u_u_pair0.u_output.a_credit_bound: 'assert' failed.

**Cause.** The partitions are simulated as RTL inside the top's netlist.
Each unit armed its assertions at the first cycle of reset it saw. A probe
of the first edges showed the hop chain's own flops, which start from
arbitrary values, giving u_pair0 one cycle of reset, then three cycles out
of reset before the real reset arrived:

.. code-block:: text

   1000 rst_core_n=0 pair_rst_n=1 p.reset=1 p.checking=0 ob.checking=0 ob.reset=1 out_credit=1 credits=15 send=0
   2000 rst_core_n=0 pair_rst_n=1 p.reset=0 p.checking=1 ob.checking=1 ob.reset=0 out_credit=0 credits=8 send=0
   4000 rst_core_n=0 pair_rst_n=0 p.reset=0 p.checking=1 ob.checking=1 ob.reset=0 out_credit=1 credits=8 send=0

The merger, still in its arbitrary state, returned a credit to a full
counter. Of seeds 3 to 12 of the workload run, seeds 3 and 10 failed on this
netlist. Record 18's units armed their checks by the same rule, and its
netlist happened to pass seeds 1 to 3.

**Fix.** Every unit arms its checks after eight consecutive cycles of reset.
The longest hop chain, from the synchronizer's retiming stages to a
partition unit, is five flops, so a run of eight holds at least one cycle
of the real reset. The change touches only logic that feeds assertions,
but it renumbers synthesis's cells, and the mapped netlists of both levels
differ, so both levels are laid out again.

The run from a clean checkout
-----------------------------

``make signoff`` ran from a clean clone of commit 3063ac5, which holds the
decoder fix and the 12 um floorplan but not the arming change. It took
about 2 hours 50 minutes on 15 cores with other runs beside it: the
partition 1 hour 15 minutes to its views, and the top 60 minutes from
synthesis to the end of its ECO stage. The partition's layout repeated
record 18's exactly (the same figures to the last digit), since its inputs
did not change. The top's placement and global route repeated the 12 um
trial's database hashes.

.. code-block:: text

   SIGNOFF PASS line_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL txenc (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  gatesim      13 of 24 items passed, 207 s
   make signoff: handoff-compare failed

================================ ================= =================
Figure (top sign-off)            record 18         record 19
================================ ================= =================
verdict                          FAIL (rtl)        FAIL (gatesim)
vertical channels                14.000 um         12.000 um
die                              347.5 x 244.4 um  343.5 x 244.4 um
setup at SS                      +40.3 ps          +5.8 ps
hold at FF, at SS                +12.0, +31.8 ps   +7.8, +23.1 ps
clock slew at TT                 27.4 ps           57.0 ps
clock skew                       78.5 ps           110.9 ps
port skew clk_core, clk_up       36.9, 25.6 ps     24.4, 23.9 ps
IR drop VDD, VSS                 1.34%, 1.09%      1.32%, 1.24%
power at TT in the workload      249.592 mW        249.671 mW
placed cells                     20,778            21,355
cell area                        3,130.6 um2       3,130.4 um2
hold buffers on scan inputs      348               325
================================ ================= =================

Setup and clock slew lost margin against record 18: the worst setup path
leaves 5.8 ps and the slew limit of 60 ps leaves 3 ps. Which change of the
layout took it was not analysed. Every other check of
the sign-off command passed at the top, ``rtl`` among them.

The project's checks passed except the view comparison: the channels
(12.000 um beside the column, 11.988 um between the rows) and the floorplan
check with its fault, flat timing (func SS setup +5.8 ps, FF hold +7.8 ps),
all scan chains of both levels and their faults, the latency check, the
spare cells, the cell classes, the power split and the hand-off.
``make handoff-compare`` failed at one pin:

.. code-block:: text

   compare_views: SS     setup    684     17.2ps        46.6ps  u_pair0/sts_copy_done         1
   compare_views: SS     hold     684     17.2ps        15.5ps  u_pair0/out_data[24]          0
   compare_views: FF     hold     684      9.8ps         1.9ps  u_pair0/out_data[24]          0
   compare_views: FAIL: u_pair0/sts_copy_done setup at SS: views 649.7 ps, flat 603.1 ps, 46.6 ps better against 17.2 ps

The same pin of u_pair1 reads 4.9 ps apart. A session of its own with the
partition's abstract views, which the top's flow and sign-off read, gives
u_pair0/sts_copy_done 578.4 ps of slack, 24.7 ps worse than flat timing.
The hand-off view's clock-to-output arc at that pin lies 27.5 ps below the
abstract view's at every load:

.. code-block:: text

   abstract  cell_rise  447.15427,451.39804,459.08167,473.89465,503.26111,561.88019,678.98700
   hand-off  cell_rise  419.65164,423.89548,431.57904,446.39203,475.75854,534.37769,651.48438

So the hand-off views are written differently from the abstract's at this
output, which the hand-off check reads. Why was not found. Every reading
leaves over 570 ps of slack. Both misses stand in ``signoff/pending``.

The arming change is on branch ``arming`` (commit 97cd44f). Its bench,
coverage and mutants pass at both levels, and CI passed on it. Its
``make signoff`` run from a clean clone gave the partition SIGNOFF PASS (28
checks, setup +14.6 ps, hold +11.1 ps at FF, 50.858 mW), but the top's
global routing at 12 um failed:

.. code-block:: text

   M2              656993        154970           23.59%             4 /  0 / 2231
   M3              820914        240724           29.32%             0 /  4 / 2733
   Total          4081975        741391           18.16%            14 /  8 / 5623
   Error: global_route.tcl, 121 GRT-0116

The logic of that top is the same as the landed one, and only its mapped
netlist differs, so the 12 um channels route for the landed netlist alone.
Where the overflow lies was not analysed. The change has not landed, and
the ``gatesim`` miss stays listed.

What was not run
----------------

* ``make model``, since no model file changed.
* A sign-off of the top with the arming change, whose global routing failed.
* An analysis of that overflow.
