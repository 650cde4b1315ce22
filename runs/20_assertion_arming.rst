Assertion arming at power-up, with the netlists unchanged
=========================================================

Record 19 left the top's ``gatesim`` failing from one random start, because
the units armed their assertions on a reset pulse that the reset hops give
at power-up. Its fix, a counter in every unit, changed the mapped netlists
of both levels, and the top's new layout then overflowed at 12 um. This
record gives why the netlists changed, the fix that keeps them, the
power-up check that now covers the fault, and the ``make signoff`` run
from a clean checkout that followed.

Why a counter that feeds only assertions changed the netlists
-------------------------------------------------------------

Synthesis reads the RTL with ``--ignore-assertions``, so logic that feeds
only assertions has no load and is removed. It still changed the netlists,
because Yosys writes the elaborated design (``1_1_yosys_canonicalize.rtlil``)
in the order of elaboration, and ABC maps a netlist whose cells come in
another order differently. The partition was synthesized alone for each
variant (25 s each) and compared with record 19's netlist, source
attributes left out:

================================================================= =================================
Change of the RTL                                                 line_pair netlist
================================================================= =================================
a counter in every unit (the change on branch ``arming``)         differs
the counter at the end of one unit (output_buffer)                differs
the old flag kept and a counter added at the end of output_buffer differs
the flag from a new module instantiated in output_buffer          differs
one unused input port added to output_buffer                      differs (28,651 cells for 28,695)
the old flag removed from every unit of the partition             differs
the operands of one assertion guard swapped                       equal
a counter at the end of line_pair.sv                              equal
================================================================= =================================

With the unused port the canonical RTLIL ends at ``autoidx 13329`` for
13320 and lists the cells of the flattened module in another order. Only
what is added at the very end of a level's top module leaves the order of
everything before it as it was.

Fix
---

Each level counts its own reset at the end of its top module,
``line_pair.sv`` and ``txenc.sv``, and sets ``checks_armed`` after eight
consecutive cycles of it. The longest hop chain, from the synchronizer's
retiming stages to a partition unit, is five flops, so a pulse that the
hops give at power-up cannot arm it. The units keep their own flag, set by
the first cycle of their reset, and every assertion of a unit also reads
``line_pair.checks_armed`` or ``txenc.checks_armed`` by hierarchical name,
inside the assertion, where synthesis does not look. A guard of a
procedural ``if`` cannot carry the name, since Yosys rejects a hierarchical
reference across a kept module boundary there.

Synthesis of both levels at commit bd1f57a gave netlists equal to record
19's apart from source attributes, so the layouts of record 19 stand for
this RTL. Before the run below, ``gatesim`` of the top ran on record 19's
final netlist with the new RTL of the partitions:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 59 s
           fail pending/*: nothing fails under the pending row txenc:gatesim: remove the row

Every bench run passed from every start, seed 3 included, so the row was
removed. A probe assertion that fails whenever the flag is set failed in
the bench at both levels, so the checks do arm in the bench. Coverage and
mutants pass at both levels with the survivors of record 19.

Power-up check
--------------

``make check-powerup`` (``checks/powerup.py``) powers the top up 600 times
in Verilator from random state, with rst_core_n low from time 0 for 12 or
40 cycles and every input idle, and checks the ports until 1,000 cycles
after the release. On the RTL before the fix and on the fix:

.. code-block:: text

   963ff72  powerup: FAIL: 102 of 600 starts failed
   963ff72  powerup:     73  output_buffer.sv:125 a_credit_bound
   963ff72  powerup:     29  ring_control.sv:250 credit_overflow
   bd1f57a  powerup: 600 starts, 0 failed

Every failure lies at edges 3 to 6, during the reset. The queue's ring
control at the top fails the same way as the partitions' output buffers.
``make check-fault-powerup`` puts the old arming back in a copy and must see
failed starts. Both run in CI.

The run from a clean checkout
-----------------------------

``make signoff`` ran from a clean clone of commit 11b000d, which holds the
fix and the shorter pending list. It took 1 hour 54 minutes on 15 cores,
with CI beside it for the first ten minutes. Every database of both levels
that was compared, from synthesis to global routing, had the hash of record
19's, and every figure below repeats record 19's to the last digit, as do
``runs/signoff.csv``, the layout pictures and the drop maps.

.. code-block:: text

   SIGNOFF PASS line_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 191 s
   SIGNOFF PASS txenc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: handoff-compare failed

================================ ================= =================
Figure (top sign-off)            record 19         record 20
================================ ================= =================
verdict                          FAIL (gatesim)    PASS
gatesim                          13 of 24 items    24 of 24 items
setup at SS                      +5.8 ps           +5.8 ps
hold at FF, at SS                +7.8, +23.1 ps    +7.8, +23.1 ps
power at TT in the workload      249.671 mW        249.671 mW
cell area                        3,130.4 um2       3,130.4 um2
================================ ================= =================

The partition's figures are record 19's as well: setup +10.5 ps, hold
+12.5 ps at FF, 50.811 mW. Of the project's checks every one passed but the
view comparison, which fails at the same pin by the same 46.6 ps
(``signoff/pending``): the channels (12.000 um beside the column, 11.988 um
between the rows), flat timing (func SS setup +5.8 ps, FF hold +7.8 ps),
the four-state check, the scan chains of both levels, the latency check,
the spare cells, the floorplan, the SLVT share, the withdrawn shape and
the hand-off views, each fault run failing as it must.

What was not run
----------------

* ``make model``, since no model file changed.
* The power-up check inside the clean run, whose commit came after it. It
  ran on the same RTL at commit 92814ab.
* An analysis of the overflow of branch ``arming``'s top beyond its place.
  The overflowing edges lay at x = 230 to 277 um and y = 70 to 165 um,
  mostly on M2 and M3, over the east partitions' edge and the channel
  between them, where the output stage of the pass-through stands.
