Verification
============

The design is checked by a self-checking top-level testbench, a bit-exact
reference model in Python, two Murphi models of the protocols, RTL
assertions and the project's own checks. The testbench was written from
:doc:`interface` by an engineer who did not write the RTL.

Testbench
---------

``tb/txenc_tb.sv`` plays the cases that ``model/make_cases.py`` writes into
``tests/cases/`` from ``model/txenc_model.py``. It compares every beat with
the model, in order, and checks the port timing that the specification
fixes. Each run has a watchdog and ends with BENCH PASS or BENCH FAIL. The
partition is tested where it stands, in all four places.

================= ==========================================================
Run               What it shows
================= ==========================================================
workload          all eight lines loaded, both DTU ports busy, strobes 4,700
                  cycles apart, pre_ready high; prints symbol_cycles
refill_drain      words that arrive only between symbols are kept, and the
                  precoder drains after the last tone (R1)
crossing_sources  both ports on crossing lines, rtx first on a tie, two
                  longest DTUs on a ring at the room threshold, the room
                  bit's lag and the reservation order from the Murphi
                  models (R2, S5)
unequal_loads     one source over unequal lines by the room bits, and no
                  line runs short while its source has data (R3)
swap_window       swaps before any strobe, for passed, next and wrapped
                  counts, at the window's edges, and two in a row (R4, S6)
stall_overrun     a long precoder stall across a swap's strobe, a short
                  strobe interval and a line run dry (R5)
reset_phases      resets at several clock phases in mid-traffic, ports shut
                  after edge a+2 and open at edge r+8 (R6, S3)
reset_leftover    a reset between symbols with bits left in the shifters,
                  zero beats until the first swap (S4, S6)
partial_update    load, swap, partial update, swap, with a strobe that
                  starts a symbol during the copy-back (R7, S1)
ecc_packets       single and double errors by injection and malformed
                  packets, among them a table write of wrong length (S2)
backpressure      random pre_ready at 50, 80 and 95%, and stalls at each of
                  the eight phases of the partitions' output buffers
trellis_injection the second coded pair of every line shows the state set by
                  the first, a walk passes all 16 trellis states, and the
                  mask of an injection packet lands on the word sent at the
                  next edge, on dtu, on rtx, on both and after a second
                  packet
================= ==========================================================

All twelve runs take 12 to 17 s of simulation together. With pre_ready high
the workload gives symbol_cycles 4,119 (limit 4,160).

Mutants and coverage
--------------------

``signoff run --only mutants,coverage`` passes at both levels, and CI runs
both at both levels. In the CI run of commit 7314fa8 the top's bench caught
30 of 30 mutants of the general draw and 17 of 20 of the control draw, and
covered 99.4% of the lines (888 of 893) and 99.2% of the branches (387 of
390); the partition's covered 100% of both. Each survivor was traced by
reading the RTL, and none can be seen at a port:

======================================== ===================================
Survivor                                 Why no port sequence shows it
======================================== ===================================
gain_scaler.sv:50, reset of scaled_valid the tone clock runs through the
stuck at 0                               partition reset of at least two
                                         cycles, so scaled_valid clears one
                                         edge later from its source, and the
                                         one extra write goes to an empty
                                         entry that is overwritten first
pair_tables.sv:106, pending_read stuck   the pin register loads in idle
at 1                                     cycles too, but it is read only in
                                         the cycle after a real read
pair_tables.sv:84, reset value of        reads the active copy only during
read_bank inverted                       reset and the cycle after it, data
                                         that is marked invalid
======================================== ===================================

An earlier draw, before the scan pipeline was added, also left
queue_bank.sv:115 (read_held stuck at 1) alive: fifo_data loads every cycle,
but the partition takes it only with the valid bit that follows read_held.

At the partition two survivors remain: a clock gate of FIFO word 8 fed with
the inverted clock, which in zero-delay simulation writes the same word half
a cycle later and is a timing fault for static timing to find, and the drain
counter of the tone clock decrementing at 0, which only keeps the tone clock
running longer.

The stall test in ``backpressure`` was added for a fifth survivor, an output
buffer entry loaded in every cycle in which the write pointer stood on it,
and now catches it.

Assertions and power-up
-----------------------

Every unit asserts its own invariants, such as credit bounds, FIFO limits
and the single owner of a ring. A unit checks them once it has seen its
reset and its level (``line_pair`` or ``txenc``) has counted eight
consecutive cycles of reset, which it reports in ``checks_armed``. The
units read that flag by hierarchical name inside their assertions, which
synthesis ignores, so the netlists carry none of it. At power-up the reset
hops start from arbitrary values and can give a unit a shorter pulse while
the logic that feeds it is still arbitrary. Armed on such a pulse, the
output buffers and the queue's ring control failed in 102 of 600 power-ups
from random state.

``make check-powerup`` runs those 600 power-ups of the top in Verilator
(described in ``checks/README.rst``), with rst_core_n low from time 0 for 12
or 40 cycles, and checks that no assertion fails and that the ports open at
edge r+8 with every room bit set. Every start passes, and a copy with the
old arming fails.

Short resets inside a symbol
----------------------------

The sign-off bench holds at most twelve runs, so the case ``reset_pulse``
runs outside it, through ``make check-reset-pulse`` (described in
``checks/README.rst``). It plays ``tb/txenc_tb.sv`` on the RTL of the top in
Verilator, as the sign-off bench does. Four times it loads every line's
tables, fires a swap and starts a loaded symbol, and then resets the core
in the middle of that symbol. Two resets are pulses that fall and rise
between two edges, two hold rst_core_n low at two edges, and the two resets
of each kind lie one edge apart, so that one of them ends with a line A tone
and the other with a line B tone in the partitions' tone pipelines. After each reset the
tables count as unloaded, so the next symbol must carry 2,048 zero beats,
and any tone left over from the abandoned symbol shows as a wrong beat.

These resets reach the partitions as resets of two and four cycles, which
is shorter than the tone pipeline, so the reset flushes only part of the
pipeline from its input. Every pipeline stage must clear its own valid bit.
At commit 832fc9c the check passes on the RTL, and a copy in which the
mapper's odd-tone delay stage leaves reset with its valid bit set fails it
at beat 0 of the first zero symbol. Played one at a time on that copy, the resets at 1,500
and 2,100 cycles after the strobe fail and the ones a cycle later pass,
which is why each kind is played at both phases.

Murphi models
-------------

``make model`` checks the replay queue's messages and the configuration and
swap pipeline, and ``make model-faults`` shows that each property fails on
a broken variant. ``model/README.rst`` gives their sizes, what they leave out
and the two counterexamples, both now bench cases in crossing_sources.

Scan
----

``checks/scan_shift.py`` flushes a random pattern through every chain of a
level's final netlists (described in ``checks/README.rst``). On the
partition's second route both chains, of 1,720 and 1,719 flops, passed, and
the copy with chain 1 cut failed. On the routed top the eight chains through
the partitions passed at once, and chains 8 to 11 gave X wherever a one was
due, because a stray tie cell drove each of their scan outputs too. After
``make txenc-ties`` removed the ties, all twelve chains passed, and the copy
with chain 9 cut failed (runs/11).

Known weaknesses
----------------

* The room-bit lag case in crossing_sources is tuned to the RTL's lag of
  four words, which the specification allows, so a change of that lag needs
  a new count of one-word DTUs in the case.
* The four-state Icarus check treats an unknown ``if`` condition as false,
  so an unknown enable can stay hidden from it. RTL assertions caught the
  case it missed.
* The scan shift check runs the chains with every clock together and zero
  delays, so it shows the chains' wiring and order, not their hold timing,
  which static timing judges in the shift mode.
* A simulation whose first reset lasts fewer than eight cycles at a level
  runs without that level's assertions until a longer reset.
* The power-up check reads the ports from the release on, not during the
  power-up reset itself, and only with every input idle.
* The reset_pulse case runs only in ``make check-reset-pulse``, on the RTL.
  The sign-off command's mutants, coverage and gate simulation do not play
  it, because the bench is at its limit of twelve runs.
* The reset synchronizer's retiming stages are shown by the reset_phases
  run only in zero-delay simulation, where no metastability occurs. The
  crossings check of a full sign-off run judges their structure.
