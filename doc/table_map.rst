Table macro map
===============

Each line's bit-and-gain table holds 2,048 entries of 16 bits and is kept in
two copies, one active and one shadow. Since the 256x128 shape was
withdrawn, every copy is split into two banks of fakeram_256x64 (256 words of
64 bits, 16.72 um x 42.00 um in the kit's LEF, pins on one long edge). A
line_pair partition therefore holds 2 lines x 2 copies x 2 banks = 8 macros,
and txenc holds 32.

Macros of a partition
---------------------

The positions below are those that ``flow/line_pair/macros.tcl`` computes
from the core (1.08 um inside the 108.54-um die, set in
``flow/line_pair/config.mk``) and the macro size. They are in um from the
lower-left corner of the partition in its own orientation (R0). The script
prints the corner that each macro was given in the floorplan log, and
``place_macro`` can move the north row by a few hundredths of a micrometre
onto its grid. In the flattened partition netlist the names read
``u_tables.u_line0_copy0_bank0.u_macro``.

============================= ==== ==== ==== ========== ============= ====== =====
Instance under u_tables       Line Copy Bank Tones      Lower left    Orient Pins
============================= ==== ==== ==== ========== ============= ====== =====
u_line0_copy0_bank0/u_macro   A    0    0    0-1023     1.08, 65.46   MY     east
u_line0_copy1_bank0/u_macro   A    1    0    0-1023     29.80, 65.46  R0     west
u_line0_copy0_bank1/u_macro   A    0    1    1024-2047  50.52, 65.46  MY     east
u_line0_copy1_bank1/u_macro   A    1    1    1024-2047  79.24, 65.46  R0     west
u_line1_copy0_bank0/u_macro   B    0    0    0-1023     1.08, 1.08    R180   east
u_line1_copy1_bank0/u_macro   B    1    0    0-1023     29.80, 1.08   MX     west
u_line1_copy0_bank1/u_macro   B    0    1    1024-2047  50.52, 1.08   R180   east
u_line1_copy1_bank1/u_macro   B    1    1    1024-2047  79.24, 1.08   MX     west
============================= ==== ==== ==== ========== ============= ====== =====

Line A's macros stand flush with the north edge of the core and line B's
with the south edge. Within a bank, copy 0 stands west with its pins turned
east and copy 1 east with its pins turned west, so the two pin edges face
each other across a 12-um channel. That channel holds the read register at
the macro pins, the copy multiplexer and the write data buffers. The two
banks of a row stand back to back, two 2-um halos apart. The tone pipeline
runs through the band between the rows towards the signal pins on the east
edge.

Partitions in txenc
-------------------

``flow/txenc/macros.tcl`` places the partitions around the queue column, with
the core that ``flow/txenc/config.mk`` derives from the partition's LEF.
Partition k serves lines 2k (line A) and 2k+1 (line B).

========= ====== ====== ================= ==================
Instance  Lines  Orient Lower left (um)   pre_data bits
========= ====== ====== ================= ==================
u_pair0   0, 1   R0     0.572, 128.175    47 to 0
u_pair1   2, 3   R0     0.572, 7.635      95 to 48
u_pair2   4, 5   MY     238.432, 128.175  143 to 96
u_pair3   6, 7   MY     238.432, 7.635    191 to 144
========= ====== ====== ================= ==================

In u_pair2 and u_pair3 the partition is mirrored about its vertical axis, so
their pins face west. A macro at x in the table above then starts at
108.54 - x - 16.72 um from the partition's west edge, and its orientation is
mirrored too (MY becomes R0, R0 becomes MY, R180 becomes MX and MX becomes
R180). Line, copy and bank are the same in all four partitions.

Tone address
------------

A tone number t (0 to 2047) selects a bank, a word and a lane of the line's
active copy:

================ ========================================================
Field            Bits
================ ========================================================
bank             t[10]
word in bank     t[9:2]
lane             t[1:0], the entry at word bits 16 lane + 15 to 16 lane
entry            [15:12] bit count, [11:0] fine gain
table word addr  {bank, word}, 9 bits, as in tbl_addr and in the header of a
                 table write packet (bits 24:16)
================ ========================================================

For example, tone 1,234 lies in bank 1, word 52, lane 2, at bits 47 to 32
of that word. Word w of bank b therefore holds tones 1024 b + 4 w to
1024 b + 4 w + 3. A bit count of 13 to 15 is read as 0.

In the RTL
----------

``tone_sequencer`` (u_sequencer) issues the tones in groups of four, line A
tone 2k, line B tone 2k, line A tone 2k+1, line B tone 2k+1, as issue_valid,
issue_line and issue_tone = {group, phase[1]}.

``pair_tables`` (u_tables) does the mapping for each line in its g_line
block:

1. read_bank is loaded with {issue_tone[10], !issue_tone[10]}, one enable
   per bank, read_word with issue_tone[9:2] and read_lane with
   issue_tone[1:0]. These registers form the registered tone address.
2. macro_enable and macro_address pass the read to the active copy, chosen
   by select[line], and the shadow write (write_word[8] for the bank,
   write_word[7:0] for the word) to the other copy. pin_word then loads
   macro_read[line][pending_copy][pending_bank], the copy and bank
   multiplexer, at the macro pins.
3. raw_entry takes source_word[16 * source_lane +: 16], the lane
   multiplexer, into entry_bits and entry_gain.

The read takes 3 cycles from the registered address to the registered
entry, which the assertion a_entry_after_address checks. ``table_sram``
wraps each macro (enable to ce_in, write to we_in, address to addr_in).
``table_copy`` (u_copy) steps copy_word from 0 to 511, in the same {bank,
word} form, for the copy-back after a swap.

select resets to 0, so copy 0 is active after reset while the tables count
as unloaded. Table packets written before the first swap therefore go to
copy 1, which the first swap makes active. The rules for writes, swaps and
the copy-back are in :doc:`interface`, sections Swap and Tables.
