Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and again later from the same two documents. Each
finding below is a failing case worked through the plan, with the fix that
the plan or the specification now holds and the testbench run or flow run
that shows the fix. Run names are those of ``txenc_tb`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The FIFO storage clock is gated by the symbol window, so refill words
       that arrive between symbols are lost with their credits. The output
       buffer fails alike while it drains.
     - high
     - The FIFO storage and the output buffer are gated by their own write
       enables. Only the tone pipeline follows the symbol window.
     - refill_drain, workload
   * - R2
     - dtu and rtx interleave DTUs on crossing lines, and each waits for a
       ring that the other owns.
     - high
     - Each port carries one whole DTU at a time. The line tag is read on the
       first word only.
     - crossing_sources, replay queue Murphi model
   * - R3
     - One full ring stalls the shared port for every other line.
     - medium
     - dtu_room and rtx_room show per line whether a longest DTU (64 words)
       fits.
     - unequal_loads
   * - R4
     - A swap for a passed count waits 65,536 symbols with the cfg port held.
     - high
     - A swap is accepted only 2 to 32,767 strobes ahead, otherwise it is
       dropped and flagged.
     - swap_window, swap pipeline Murphi model
   * - R5
     - A swap on an overrun strobe flips the tables in mid-symbol.
     - medium
     - A swap fires only with a symbol start. On an overrun strobe it stays
       pending and fires late.
     - stall_overrun
   * - R6
     - Handshake outputs stay high for two edges after the reset of the logic
       behind them.
     - medium
     - Handshake flops take reset one hop early and are released by a
       reset-done flop after the partitions' last hop.
     - reset_phases
   * - R7
     - After a swap the shadow holds the table of two swaps ago.
     - high
     - Copy-back of the new active table into the new shadow after every
       swap. Packets wait until it ends.
     - partial_update, swap pipeline Murphi model
   * - R8
     - The pass-through cannot cross the column in a 12-um band, and its
       pins do not fit on M4.
     - high
     - M4 and M6 in the channel, an M6 band of at least 24 um over the
       column, edge pins alternating between M4 and M6.
     - top global route, floorplan check
   * - R9
     - The column and partitions cannot hold their macros with the default
       10-um halos.
     - high
     - 2-um halos at both levels and a 106-um column.
     - floorplan and placement of both levels in CI
   * - R10
     - The IR-drop split starves the top.
     - medium
     - 1.0% in a partition and 2.0% at the top, bumps as pad-sized sources
       on M9. The split was first 0.5% and 2.5%, and was moved at RTL freeze
       to the drops then measured (follow-up below).
     - ir check of both levels in the closing run of release 1.2

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A legal strobe starts a symbol while the copy-back still uses the
       active macros, because a throttled precoder delayed the last table
       read.
     - high
     - The copy runs only in cycles without a tone table read. A symbol
       start suspends it, and the cfg port stays held until every partition
       reports the copy done.
     - stall_overrun, swap pipeline Murphi model
   * - S2
     - A table write of wrong length has already changed the shadow when its
       error is seen.
     - high
     - A table-write packet carries at most four table words and is held in
       the decoder. The shadow is written only after cfg_last confirms the
       length.
     - ecc_packets
   * - S3
     - The synchronizer's output falls asynchronously into synchronous-reset
       logic, so a handshake flop and a reset hop can see the assertion in
       different cycles.
     - medium
     - Two more synchronizer stages without a clear retime the assertion.
       Every hop and handshake flop takes the last stage.
     - reset_phases, crossings check
   * - S4
     - A reset between symbols never reaches the clock-gated tone pipeline,
       so stale shifter bits and trellis state survive it.
     - high
     - The tone pipeline's gate is forced open while the partition is in
       reset, and the reset lasts at least two cycles.
     - reset_leftover
   * - S5
     - Both sources see room for one longest DTU and both start one on that
       line, so one port blocks every other line for symbols.
     - medium
     - A room bit needs space for two longest DTUs beyond the one in
       progress.
     - crossing_sources, replay queue Murphi model
   * - S6
     - After reset the tables hold random entries, symbols consume DTU bits
       with them, and a swap cannot be named before a count is loaded.
     - high
     - Tables count as unloaded after reset: zero I and Q and no DTU bits
       until the first swap fires. A swap before the first strobe is
       rejected.
     - reset_leftover, swap_window

Review of later changes
-----------------------

Two changes after the first full pass were reviewed the same way, from the
requirements and the plan alone: the scan pipeline of the partition chains
and the denser M5 straps of the partition.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A scan_in pin on the north edge drives a partition chain in the
       south row directly. The specification's limits time scan ports in
       func mode as well, with 500 ps outside, and the partition keeps 350 ps,
       so the wire across the die missed setup by 95.4 ps after the tree.
     - medium
     - ``scan_pipeline`` registers each partition chain at the top on its
       way in and out, so the port and the partition each get a cycle.
     - top placement and tree, ``checks/scan_shift.py``
   * - C2
     - The pipeline's 16 registers serve only test, and the paths that they
       fix carry no data in func mode, where scan_en is low.
     - low
     - None. The specification's limits time every port in func mode, and a
       false path on the scan ports would take a port budget out of the
       sign-off constraints. The registers are stages of the chains and the
       shift check flushes them.
     - ``checks/scan_shift.py``
   * - C3
     - The interface said that the RTL ties scan_out low and gave no chain
       lengths, so a scan test written from it expects chains 0 to 7 two
       stages shorter, and a bench checking scan_out fails before the first
       clock edge.
     - low
     - The interface gives the two extra stages, the inversion rule and the
       value of scan_out in the RTL.
     - review of the interface
   * - C4
     - M5 straps 5.4 um apart leave up to 2.7 um of thin M1 and M2 rail to
       the read registers between the table macros, which dropped 0.673%
       against the partition's 0.5% share.
     - medium
     - M5 straps 2.7 um apart. Doubling them costs about 18% of the M5
       tracks, where the macros leave M5 as the only vertical layer.
     - ir check of the partition's second full run; its global route
       had no overflow (M5 at 11% use)
   * - C5
     - The plan gave 1.75 W/mm2 for the table macros of a partition, which
       is the figure of the earlier 117 um outline. At 108.5 um it is
       2.0 W/mm2.
     - low
     - The plan gives 2.0 W/mm2.
     - review of the plan

Faults found after release 1.2
------------------------------

Three faults of release 1.2 were found later from the requirements, the
trellis code of ITU-T G.9701 and the interface specification, each with a
failing case. The fixes of F1 and F2 changed the RTL, and both levels were
laid out again. F3 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The trellis next state rotated the state bits and added inputs of
       even weight, so from state 0 only the eight states of even parity
       were reached. A line's first pair with u1 = 1 left s0 at 0, and tone
       3 of the second pair came out as Q = -1024 where the 16-state code
       gives Q = 1023.
     - high
     - The next state of ITU-T G.9701 (s0 = s1 XOR s3 XOR u1, s1 = s2 XOR
       u2, s2 = s0, s3 = s1) in the specification, the reference model and
       the RTL.
     - bench run trellis_injection, model tests of the trellis
   * - F2
     - With both DTU ports idle, a word that transferred at the edge after
       an injection packet's last word was stored clean, and the next word
       took the mask, because the queue armed the mask one edge after the
       decoder's pulse.
     - medium
     - A word stored in the cycle of the pulse takes the new mask at once
       and disarms it.
     - bench run trellis_injection
   * - F3
     - The vertical channels were measured from each partition to the queue
       macros' halos, so 14 um lay between the macros while the horizontal
       channel was measured between macro edges at 12 um.
     - medium
     - Every channel is measured between macro edges with both halos inside
       it. Three placements with partitions 12 um from the outer queue
       macros overflowed; a fourth, of the netlist with the decoder fix,
       routed with no overflow, and the top is laid out with 12 um channels.
       The margin is small: a netlist of the same logic mapped differently
       overflowed.
     - ``make check-channels`` and ``make txenc-check-floorplan`` pass on the
       12 um layout and fail on their 14 um layouts; run record 19


Coverage in the closing run
---------------------------

The closing run is ``make signoff`` from a clean clone (run record *Top
closure: grid over the partitions, output stage, margins, clock leaves*):
the full sign-off run of each level, recorded
in ``runs/signoff.csv``, and the project's own checks on the same
databases. The bench runs named above are the ``bench`` item of both
sign-off runs, which ran every one of them on the RTL, and ``gatesim`` ran
them on the final netlists of both levels. The Murphi models ran with
``make model`` and ``make model-faults`` in the same session, outside the
clone, on model files unchanged since the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Id
     - Covered in the closing run by
     - Outcome
   * - R1
     - bench runs refill_drain and workload, in ``bench`` and ``gatesim``
       of both levels
     - pass
   * - R2
     - bench run crossing_sources, as R1, and the replay queue model
       (429,536 states, no error; each of its fault copies ends in its
       error)
     - pass
   * - R3
     - bench run unequal_loads, as R1
     - pass
   * - R4
     - bench run swap_window, as R1, and the swap pipeline model
       (2,500,452 states, no error)
     - pass
   * - R5
     - bench run stall_overrun, as R1
     - pass
   * - R6
     - bench run reset_phases, as R1, and ``crossings`` of both levels
     - pass
   * - R7
     - bench run partial_update, as R1, and the swap pipeline model
     - pass
   * - R8
     - the top's global and detailed routes (no overflow, no violation),
       ``make txenc-check-floorplan``, ``routing`` and ``drc`` of the top
     - pass
   * - R9
     - ``placement`` and ``macros`` of both levels, ``make line_pair-check``
     - pass
   * - R10
     - ``ir`` of both levels with the shares of the locked limits, the top
       counting each partition's current from its own run
     - pass: partition 0.50% against 1.0%, top 1.49% against 2.0%
   * - S1
     - bench run stall_overrun, as R1, and the swap pipeline model
     - pass
   * - S2
     - bench run ecc_packets, as R1
     - pass
   * - S3
     - bench run reset_phases and ``crossings`` of both levels
     - pass
   * - S4
     - bench run reset_leftover, as R1
     - pass
   * - S5
     - bench run crossing_sources, as R1, and the replay queue model with
       the room margin (322,592 states, no error)
     - pass
   * - S6
     - bench runs reset_leftover and swap_window, as R1
     - pass
   * - C1
     - the top's ``slack`` (every scan port met in func and shift at SS
       and FF) and ``make txenc-scan-check`` on the routed netlists
     - pass
   * - C2
     - ``make txenc-scan-check``, which flushes the pipeline registers
     - pass
   * - C3
     - no run covers a document; the interface was not reviewed again
     - not run
   * - C4
     - ``ir`` of the partition (0.50% on VDD against its 1.0% share) and its
       global route (no overflow)
     - pass
   * - C5
     - no run covers a document; the plan was not reviewed again
     - not run

In the ``make signoff`` run of record 20 (the layout of release 1.3)
every bench run named above, trellis_injection among them, passed in
``bench`` and in ``gatesim`` at both levels, from every random start. The
``ir`` check read 0.42% in the partition and 1.32% at the top. F1, F2 and F3 pass there. The Murphi
models did not run again, since no model file changed.
