Interface specification
=======================

txenc encodes eight G.fast lines on the 106 MHz profile. Each line carries
2,048 tones per symbol. DTU words arrive on two tagged ports, wait in a
SEC-DED protected replay queue, and are cut into tone bits, trellis coded,
mapped to QAM points and scaled by a per-tone gain. The precoder receives one
192-bit beat per tone, holding the I and Q values of all eight lines.
Bit loading and gains sit in active and shadow tables that are rewritten by
configuration packets and swapped at a symbol boundary.

This page gives everything that is seen at the ports, with the timing and
the outcome of every case in which two requests meet. It is the reference for
the RTL, the reference model in ``model/txenc_model.py`` and the testbench.
Edges are rising edges of clk_core. "Edge e" is the edge at which the named
input is sampled or the named register loads.

Clocks and reset
----------------

=========== ========= =====================================================
Clock       Period    Clocks
=========== ========= =====================================================
clk_core    1.000 ns  every register of the encoder, at both levels
clk_up      1.250 ns  the two pass-through stages, asynchronous to clk_core
=========== ========= =====================================================

No signal crosses between the two clocks. In shift mode both run at 10 ns.

rst_core_n is the only reset and belongs to clk_core. It is asserted
asynchronously and released through the core synchronizer. The clk_up stages
have no reset and keep passing data while the core is in reset.

Take rst_core_n falling between edges a-1 and a:

* Transfers can still happen on any port at edges up to a+2. What such a
  transfer carried is discarded by the reset.
* From edge a+3 on, no port accepts a transfer. dtu_ready, rtx_ready,
  cfg_ready and pre_valid are low, and dtu_room and rtx_room are zero, after
  edge a+2.
* sym_strobe is ignored from edge a+3 on.

Take r as the first edge after the fall at which rst_core_n is sampled high.
A pulse that falls and rises between edges a-1 and a gives r = a, so the
ports take no transfer from edge a+3 and take one again at edge a+8.

* dtu_ready, rtx_ready, cfg_ready, dtu_room and rtx_room are high after edge
  r+7, every room bit included, since the rings are empty. A valid word
  offered in that cycle transfers at edge r+8.
* A strobe is ignored up to edge r+7 and counts from edge r+8 on.

The internal reset lasts at least two cycles however short the pulse on
rst_core_n is. A reset of the core clears:

* all eight rings, both DTU FIFOs of every partition, and every credit
  counter, which restarts full;
* the configuration decoder, its packet buffer, any pending swap and any
  pending injection mask;
* the last loaded count, which becomes invalid until a strobe loads one;
* cfg_status;
* the symbol in progress, which is abandoned (no more beats of it are
  offered, and none of its tones reaches a later symbol), and every shifter
  and trellis state;
* the loaded state of the tables (see `Tables after reset`_).

The table macros themselves keep their contents, but they count as unloaded.
up_out keeps following up_in through a reset of the core.

Top ports
---------

All ports are registered inside the block except the clocks and rst_core_n.
pre_ready also reaches the next state of the pre_valid register, so that a
beat that transfers is not offered again.

=============== ===== ===== ===============================================
Port            Dir   Width Function
=============== ===== ===== ===============================================
clk_core        in    1     core clock
rst_core_n      in    1     core reset, active low, asynchronous
dtu_valid       in    1     a new-DTU word is offered
dtu_data        in    32    the word
dtu_line        in    3     its line, read on the first word of a DTU
dtu_last        in    1     last word of the DTU
dtu_ready       out   1     the dtu port takes a word at this edge
dtu_room        out   8     bit L: ring L can take a longest DTU
rtx_valid       in    1     a retransmitted-DTU word is offered
rtx_data        in    32    the word
rtx_line        in    3     its line, read on the first word of a DTU
rtx_last        in    1     last word of the DTU
rtx_ready       out   1     the rtx port takes a word at this edge
rtx_room        out   8     equal to dtu_room
cfg_valid       in    1     a configuration word is offered
cfg_data        in    32    the word
cfg_last        in    1     last word of the packet
cfg_ready       out   1     the cfg port takes a word at this edge
cfg_status      out   8     status flags, see `Status`_
sym_strobe      in    1     start of a symbol period, one cycle
sym_count       in    16    the count of that symbol, valid with the strobe
pre_valid       out   1     a beat is offered to the precoder
pre_data        out   192   the beat
pre_ready       in    1     the precoder takes the beat at this edge
clk_up          in    1     pass-through clock
up_in           in    256   pass-through input, on clk_up
up_out          out   256   up_in delayed by two clk_up edges
scan_en         in    1     scan shift enable
test_mode       in    1     test mode: clock gates open, scan access
scan_in         in    12    scan chain inputs
scan_out        out   12    scan chain outputs
=============== ===== ===== ===============================================

Every valid/ready port transfers a word at each edge at which valid and
ready are both high. valid must not depend on ready. The block drives
dtu_ready, rtx_ready and cfg_ready from registers, and may lower them in any
cycle for the reasons below. pre_valid and pre_data hold until the beat
transfers.

DTU and retransmission ports
----------------------------

The dtu port carries new DTUs and the rtx port DTUs that the chip's
retransmission store returns. A DTU is 1 to 64 words (``LONGEST_DTU``) for one
line. The first word carries the line in dtu_line or rtx_line, and the last
word has dtu_last or rtx_last high. A single-word DTU has last high on its
only word. Each port carries one whole DTU at a time, so the words of a DTU
are contiguous on its port with no word of another DTU between them. The
block reads the line tag only on the first word of a DTU. Later words go to
the same line whatever their tag says.

A source must not send a DTU of more than 64 words. The block stores it, but
the room bits then no longer promise space.

Replay queue
~~~~~~~~~~~~

Each line has a ring of 1,024 words in the queue macro of its partition.
Macro k holds the rings of lines 2k (addresses 0 to 1023) and 2k+1
(addresses 1024 to 2047). Words leave a ring in the order in which they were
stored. A first word claims its line when it reaches the head of its port at
the queue, before it is written, and the claiming source owns the ring until
the DTU's last word is written. A first word that finds its line owned by the
other source reserves the line and waits at the head of its port, which
stalls the port. At the owner's last word the line passes to the waiting
source, ahead of any next DTU of the owner. So the DTUs in a ring never
interleave, the order of words of each source and line is kept, and a waiting
port is passed by at most one DTU of the other source.

A word at the head of a port waits while any of these holds:

* its line's ring is owned by the other source;
* its ring is full;
* its macro is read in that cycle for a partition FIFO;
* the other port's head word writes the same macro in that cycle and comes
  from rtx.

While the head waits, the port's skid buffer fills and its ready falls.
When a dtu DTU and an rtx DTU for one free line reach the queue in the same
cycle, rtx claims the line and dtu reserves it, so the dtu DTU follows after
rtx's last word. Both ports wait at the queue for the same number of cycles, so two
first words that transfer at the same edge reach it in the same cycle.

A word that does not wait at the head of its port is stored in its ring at
the second edge after it transfers. When its ring was empty and its line has
a credit, the macro reads it at the next edge, or one edge later when it
reads the other line's ring at that edge.

Room
~~~~

Bit L of dtu_room is high while the free words of ring L, less 64 when a DTU
is in progress on line L, are at least 136. A DTU is in progress from its
claim until its last word is written. The threshold is two longest DTUs and
8 words more, because the room bit shows the ring of up to three cycles
before, and up to two words per port can wait in the skid buffers before
they claim. rtx_room equals dtu_room. A
source must start a DTU for line L only when it sampled bit L high at the
edge at which the first word transfers. Then, even when both sources start a
longest DTU on one line together, both DTUs fit, and each port waits on that
line for at most the other source's DTU. The room bits follow the rings
within four cycles.

SEC-DED code
~~~~~~~~~~~~

Every 32-bit word d is stored as a 39-bit word c with a (39,32) SEC-DED code.
Number the positions of a Hamming code 1 to 38. Positions 1, 2, 4, 8, 16 and
32 hold check bits, and data bit d[j] sits at the j-th of the other positions
in rising order (d[0] at 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9, up to
d[31] at 38).

* c[31:0] = d[31:0].
* c[32+i], for i = 0 to 5, is the XOR of every d[j] whose position has bit i
  set.
* c[38] is the XOR of c[37:0].

On a read, s is the XOR of the stored check bits c[37:32] and those computed
from the stored data, and p is the XOR of all 39 stored bits.

=============== ================================= =========================
s, p            Outcome                           Flag
=============== ================================= =========================
s = 0, p = 0    no error                          none
p = 1           one error: when s is a data        ecc_corrected
                position, that data bit is
                flipped back, otherwise the data
                is already right
p = 1, s > 38   more than one error, data as       ecc_uncorrectable
                stored
s != 0, p = 0   two errors, data as stored        ecc_uncorrectable
=============== ================================= =========================

Error injection (a configuration packet) XORs a 39-bit mask into the next
codeword that is stored after the decoder has taken the packet. Exactly one
word gets the mask. When two words are stored at one edge, the rtx word gets
it. A second injection packet before any store replaces the mask. When both
DTU ports are idle from the packet's last word until the next word is sent,
that word gets the mask. A word that already waits in a port may be stored
before or after the mask is taken.

Partition refill
~~~~~~~~~~~~~~~~

Each partition has a DTU FIFO of ``DTU_FIFO_DEPTH`` words (32) per line. The
top holds a credit counter per line, starting at DTU_FIFO_DEPTH, and reads a
word from a ring only with a credit in hand. The partition returns one credit
for each word it takes out of a FIFO. A macro gives its reads to its two
lines in turn, and reads take priority over writes. The partition consumes
at most 6 bits per cycle per line, 0.375 words per cycle per macro, so the
refill keeps up with encoding as long as the ring holds words. The FIFO and
credit round trip are fixed by the RTL at 12 cycles at most, which 32 words
cover several times over.

Configuration port
------------------

A packet is a header word and its payload. cfg_last is high on its last word.
Bits 31 to 28 of the header give the operation. Reserved bits are ignored.

=========== ===================================== ===========================
Operation   Header fields                         Payload
=========== ===================================== ===========================
1 table     [27:25] line, [24:16] first table     2 words per table word:
write       word {bank, word}, [1:0] table words  bits 31:0, then bits 63:32
            less one (1 to 4)
2 swap      [15:0] the symbol count at which the  none
            swap fires
3 error     none                                  2 words: mask[31:0], then
inject                                            mask[38:32] in bits 6:0
4 status    [7:0] the status bits to clear (1     none
clear       clears)
=========== ===================================== ===========================

Table word addresses of a table write count up from the first word modulo
512. The whole packet is held in the decoder. Only when cfg_last arrives on
exactly the expected word are its table words written, one per cycle, into
the shadow copy of the line. When cfg_last transfers at edge t, table word i
of the packet (i from 0) lands in the shadow at edge t+4+i.

A packet is dropped whole, and packet_error set, when its operation is 0 or
5 to 15, when cfg_last comes early, or when the expected last word lacks
cfg_last. In the last case the decoder discards words up to and including
the next word with cfg_last. A dropped packet changes no table, mask, swap or
status bit other than packet_error.

cfg_ready is low in reset, while the decoder writes a table packet into a
partition, and from the edge at which the decoder takes an accepted swap
header until the swap has fired and every partition has finished its
copy-back (see `Copy-back`_). So packets that follow a swap wait, in order,
until the swap has fired and the shadow copies are complete. A status clear
waits with them.

The decoder takes each word at the edge after it transfers, or at the edge
after it takes the word ahead, whichever is later. A header is taken no
earlier than the edge at which the last word of a table write ahead of it
lands. After an accepted swap header, at most one more word transfers, no
later than the edge at which the header is taken. That word waits in the
decoder and is taken at the edge after cfg_ready rises again, so it takes
effect after the swap and its copy-back.

Status
~~~~~~

cfg_status is a register. Every flag but swap_pending is sticky until a
status clear names it, and a status clear never hides an event of the same
cycle. A status clear takes effect at the edge at which the decoder takes it.
The last column gives the edge after which cfg_status first shows a flag.

=== ================== ================================= ======================
Bit Name               Set by                            Shown after
=== ================== ================================= ======================
0   packet_error       a dropped packet                  the edge at which the
                                                         decoder takes the word
                                                         that drops the packet
1   swap_rejected      a swap whose count lies outside   the arming edge
                       the window, or that is armed too
                       soon after reset
2   swap_late          a swap that fired at a count      edge 1 of the strobe
                       other than its own
3   swap_pending       live: a swap has been accepted    the arming edge, and
                       and has not fired                 low after edge 1 of
                                                         the strobe that fires
                                                         the swap
4   overrun            a strobe that arrived while a     edge 1 of the strobe
                       symbol was in progress
5   underrun           a tone pair of any line encoded   edge 13 + 4k for pair
                       from zeros for lack of bits       k of line A, 14 + 4k
                                                         for pair k of line B
6   ecc_corrected      a read word with one corrected    edge q+4 for a word
                       error                             read at edge q
7   ecc_uncorrectable  a read word with two or more      edge q+4
                       errors
=== ================== ================================= ======================

The word that drops a packet is its header for an operation of 0 or 5 to 15,
and otherwise the word with the early cfg_last or the expected last word that
lacks it. Pair k holds tones 2k and 2k+1, and its edges count from the
strobe's edge 0 with pre_ready high. q is the edge at which the queue macro
reads the word (see `Replay queue`_).

Symbols
-------

A strobe is sym_strobe high at an edge (edge 0). The symbol register loads
the strobe and sym_count at that edge, and every strobe loads the count,
overrun or not. The strobe starts a symbol unless a symbol is in progress. A
symbol is in progress from edge 1 of its own strobe up to and including the
edge at which its last beat transfers. A strobe that arrives while a symbol is in progress
is an overrun: it sets overrun, and its symbol is not encoded.

A symbol encodes tones 0 to 2047 of every line and offers 2,048 beats, beat n
holding tone n of all eight lines. With pre_ready high:

* pre_valid first rises after edge 24 and the first beat transfers at edge
  25;
* beat n transfers at edge 25 + 2n, so the last beat transfers at edge 4119.

A beat is never offered less than two cycles after the previous beat
transferred. When pre_ready is low, beats wait, and the pipeline behind
them stalls without losing a tone. Each edge at which an offered beat waits
for pre_ready delays the last beat by at most one cycle. The figure
symbol_cycles is the number of the edge at which the last beat transfers,
counted from the strobe's edge 0. It is 4,119 with pre_ready high, and its
limit is 4,160.

The nominal strobe interval is 20,833 cycles. A strobe interval below 4,120
cycles always overruns. The copy-back after a swap reads its 512 words in
512 cycles without a tone table read, so with strobes at least 4,608 cycles
apart and pre_ready high it ends before the next symbol starts. With shorter
intervals or a stalled precoder it is suspended and takes longer (see
`Copy-back`_).

Swap
----

A swap command names the sym_count of the strobe at which it fires. The
decoder arms a swap at the edge at which it takes the header, which is edge
h+1 for a header that transfers at edge h, or, behind a table write, the edge
at which that write's last word lands. The swap is accepted when
(target - L) modulo 2^16 lies in 2 to 32,767, where L is the last loaded count
at the arming edge. A strobe sampled at the arming edge is not counted in L,
but it fires the swap when its count passes the test below and it starts a
symbol. Any other count is dropped and sets swap_rejected, and so is a swap
armed before the second edge after the first strobe since reset. While an
accepted swap waits, swap_pending is high.

The swap fires with the first symbol that starts with a count C for which
(C - target) modulo 2^16 is below 32,768. If C differs from the target, it
sets swap_late, for example when the target strobe was an overrun or strobes
skipped the count. A swap never fires on an overrun strobe.

The swap path is fixed:

======= =====================================================================
Edge    Register
======= =====================================================================
0       the top's symbol register loads the strobe and count
1       the swap register and the symbol start register at the top
2       every partition's sym_start and sym_swap input registers
3       every line's table select register, and line A's first tone address
======= =====================================================================

The first table read of the symbol in which the swap fires already uses the
new active copy.

Tables after reset
~~~~~~~~~~~~~~~~~~

After reset the tables count as unloaded. Until the first swap fires, every
tone of every line is encoded as a tone of 0 bits, so every beat carries zero
I and Q and no DTU bit is taken. Strobes still load counts and start symbols
in that time. Before that first swap, write all 512 words of the shadow
table of every line in use, because the other copy is filled only by the
copy-back that follows the swap.

Copy-back
~~~~~~~~~

After a swap each line copies its new active table into its new shadow copy,
512 words, both lines of every partition at once. The copy runs only in
cycles in which the partition's tone pipeline reads no table, which is from
the cycle after the last table read of a symbol until the next symbol
starts. A symbol start suspends the copy, and it resumes after that symbol's
last table read. The copy's read requests stop from the cycle in which
sym_start reaches the partition's input register (edge 2), one cycle before
the first table read. The copy registers one read address per cycle, for
both lines at once. With pre_ready high and no suspension, its read addresses
are registered at edges 4,099 to 4,610 of the strobe that fires the swap.
When the copy has ended, the partition pulses sts_copy_done and the top
releases the cfg port, with cfg_ready high after the fifth edge after the
last read address. A table write therefore changes only the words that it
names, in a shadow that otherwise equals the active table.

Tables
------

Each line has two table copies. A copy holds 2,048 entries of 16 bits, one
per tone, in two banks of 256 words of four entries.

=============== =============================================================
Field           Bits
=============== =============================================================
entry           [15:12] bit count b, [11:0] fine gain g (unsigned)
table word      entry of lane l (tone[1:0]) at bits 16l+15 to 16l
bank            tone[10]
word in bank    tone[9:2]
=============== =============================================================

A bit count of 13, 14 or 15 is taken as 0. The table read takes exactly 3
cycles from the registered tone address to the registered tone entry. An RTL
assertion checks it, and so does the fixed first-beat latency.

Encoding
--------

Bit stream
~~~~~~~~~~

The bits of a line are the words of its ring in order, each word from bit 0
to bit 31. The stream runs on across DTU and symbol boundaries, so the
bits left at the end of a symbol begin the next one.

Tone pairs
~~~~~~~~~~

Tones 2k and 2k+1 of a line form a pair, with bit counts x and y (after the
rule above, and 0 while the tables are unloaded). The pair takes its data bits
d0, d1, ... from the front of the stream, d0 first, and yields x bits v for
tone 2k and y bits w for tone 2k+1.

A pair with x >= 2 and y >= 2 is trellis coded. It takes x + y - 1 data bits.
Let u0 be bit 0 of the line's trellis state s, and u_i = d_(i-1) for i >= 1.

* v0 = u3, v1 = u1 XOR u3
* w0 = u2 XOR u3, w1 = u0 XOR u1 XOR u2 XOR u3
* v_i = u_(i+2) for i = 2 to x-1
* w_i = u_(i+x) for i = 2 to y-1
* next state: s0 = s1 XOR s3 XOR u1, s1 = s2 XOR u2, s2 = s0, s3 = s1

Any other pair is uncoded. It takes x + y bits, v_i = d_i and w_i = d_(x+i),
and leaves the state alone. A pair of two 0-bit tones takes nothing.

Every line's trellis state is 0 at the start of each symbol, and no pair
returns it to 0 at the end, so the encoder does not follow the trellis
termination of ITU-T G.9701.

Underrun
~~~~~~~~

When the bits of a line that have reached its partition are fewer than a pair
needs, the pair is encoded from all-zero data bits, no bit is taken, and
underrun is set. A coded pair still advances the state. The bits stay for the
next pair, so a stream never slips. Because refill keeps up, this happens
only when the line's ring has run dry, which makes underrun timing exact in
every test that stores a line's words before its symbol starts. With
pre_ready high, a word that the queue macro reads at edge q, counted from the
strobe's edge 0, is in time for pair k of line A when q <= 4k + 4, and for
pair k of line B when q <= 4k + 5.

Mapper and scaler
~~~~~~~~~~~~~~~~~

Tone bits b (the bit count) and value v map to a point (X, Y). Let
bI = (b + 1) / 2 and bQ = b / 2, rounded down.

* a = v0 + 2 v2 + 4 v4 + ..., bI bits; c = v1 + 2 v3 + 4 v5 + ..., bQ bits
* X = 2a + 1 - 2^bI, scaled to x = X * 2^(6 - bI)
* Y = 2c + 1 - 2^bQ, scaled to y = Y * 2^(6 - bQ), and y = 0 when bQ = 0
* a tone of 0 bits has x = y = 0

This offset-binary mapping, with X from the even bits, rectangular points for
odd bit counts and a 1-bit tone on I, is not the constellation mapper of
ITU-T G.9701.

The scaler gives I = floor(x * g / 128) and Q = floor(y * g / 128), both
12-bit two's complement. With -63 <= x <= 63 and g <= 4095 they always fit.

Precoder port
-------------

Beat n carries tone n. Line l sits at pre_data[24l+23:24l], I in bits
24l+23 to 24l+12 and Q in bits 24l+11 to 24l. Partition k supplies bits
48k+47 to 48k.

Pass-through
------------

up_out is up_in after two clk_up registers. It has no reset, and the
encoder never reads it.

Scan
----

Scan chains are stitched after synthesis. scan_in[2k+1:2k] and
scan_out[2k+1:2k] serve partition k, scan_in[9:8] and scan_out[9:8] the top's
clk_core flops, and scan_in[11:10] and scan_out[11:10] the clk_up flops. In
functional mode scan_en and test_mode are low.

Chains 0 to 7 pass one clk_core register on their way into the partition
and one on their way out, so each is two stages longer than the partition's
chain. In the RTL the partition's scan_out is tied low, so the top's
scan_out[7:0] is unknown until the first clk_core edge and low after it, and
scan_out[11:8] is tied low. Every scan flop has only an inverted output, so a
chain returns its input inverted when it holds an odd number of scan flops.
The two registers of chains 0 to 7 do not invert.

Partition ports
---------------

A line-pair partition serves lines 2k (line A) and 2k+1 (line B). Every
partition port is driven from a flop and captured by a flop, so each
crossing of the top gets a whole cycle.

=============== ===== ===== =================================================
Port            Dir   Width Function
=============== ===== ===== =================================================
clk_core        in    1     core clock
rst_n           in    1     registered synchronous reset, active low
sym_start       in    1     a symbol starts (edge 2 of its strobe)
sym_swap        in    1     the swap fires with this start
tbl_valid       in    1     a shadow table word
tbl_line        in    1     0 for line A, 1 for line B
tbl_addr        in    9     {bank, word}
tbl_data        in    64    the table word
dtu_valid       in    1     a queue word for a FIFO
dtu_line        in    1     0 for line A, 1 for line B
dtu_data        in    32    the word, corrected
dtu_credit      out   2     one pulse per word taken from the line's FIFO
out_valid       out   1     an output entry
out_data        out   48    line A at [23:0], line B at [47:24], I above Q
out_credit      in    1     one pulse per entry the merger frees
sts_underrun    out   2     one pulse per underrun pair, per line
sts_copy_done   out   1     one pulse when a copy-back ends
scan_en         in    1     scan shift enable
test_mode       in    1     test mode
scan_in         in    2     scan chain inputs
scan_out        out   2     scan chain outputs
=============== ===== ===== =================================================

The partition holds ``MERGE_DEPTH`` (8) output credits after reset and
sends an entry only with a credit in hand. The top never sends a FIFO word
without a credit, so neither side has a ready signal and every crossing can
be pipelined.

The top keeps these rules for the partition's inputs, and a testbench that
drives a partition alone must keep them too:

* rst_n is low at two or more edges, and the outputs are ignored at every
  edge at which rst_n is low. After a single low edge, an entry, credit or
  pulse from before the reset is still seen at the next edge, with rst_n
  high.
* The first input comes no earlier than the edge after the first one at
  which rst_n is high. An input at that first edge is lost.
* sym_start comes after the partition has sent the last entry of the
  previous symbol, whether or not the credits of that symbol have returned.
  A start with sym_swap comes after the sts_copy_done of the previous swap.
* No table word comes after a start with sym_swap until sts_copy_done. A
  table word may come at the same edge as that start, and it lands in the
  copy that the start makes active.
* Bit 0 of dtu_credit and of sts_underrun belongs to line A, and bit 1 to
  line B.

Where requests meet
-------------------

=============================================== ============================
Case                                            Outcome
=============================================== ============================
dtu and rtx start DTUs for one free line in     rtx first, then dtu
the same cycle
one source's DTU owns a ring, the other source  the other port stalls until
sends a word for that line                      the owner's last word
a FIFO read and a write on one queue macro      the read, the write waits
dtu and rtx writes on one queue macro           rtx first
two words stored together after an injection    the rtx word gets the mask
a table write and the tone reads                never meet: writes go to
                                                the shadow copy
a table write and the copy-back                 never meet: cfg is held
                                                until the copy ends
a symbol start and a running copy-back          the copy waits until the
                                                symbol's last table read
a swap and an overrun strobe                    the swap stays pending and
                                                fires late
a second swap while one is pending              held at the cfg port, then
                                                checked against the window
a status clear and an event of the same flag    the flag stays set
a strobe during reset                           ignored
=============================================== ============================

Constants
---------

=================== ========= ==============================================
Name                Value     Meaning
=================== ========= ==============================================
TONES               2,048     tones per symbol and line
LONGEST_DTU         64        words in the longest DTU
ROOM_MARGIN         8         words of room kept for the room bit's lag
RING_WORDS          1,024     words in each line's ring
DTU_FIFO_DEPTH      32        words in each partition FIFO
MERGE_DEPTH         8         merger entries per partition
TABLE_BURST         4         table words in one packet at most
first beat          edge 25   with pre_ready high, from the strobe's edge 0
symbol_cycles       4,119     with pre_ready high, limit 4,160
=================== ========= ==============================================
