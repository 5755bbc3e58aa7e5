==================================
bdet burst detector: specification
==================================

1 Design
========

bdet is the burst detector of the asset-tracking receiver. It takes the
channelizer's sample stream, tests every slot that a tracked burst hops onto
against 64 Doppler hypotheses, demodulates the claimed fragments at the
winning hypothesis, rebuilds each packet from any three of its four fragments
and sends the packet out as 64-bit words. The block is one flat level,
``bdet``, on IHP SG13G2 at 118 MHz, with about 90,000 logic cells at
``LANES`` = 8 and seven RM_IHPSG13_1P_512x64_c2_bm_bist macros. The first
estimate of 32,000 cells counted the lanes alone. The claim queue, the
candidate table and the per-candidate state add about 6,500 flops, so the
planned size is the synthesized one of change C3 (section 10.1). The same RTL with the sky130 wrappers
is the synthesized reference at 80 MHz.

The data flow is the following, in this order: sample FIFO, slot writer, slot
buffer, candidate table with its claim match, claim queue, lane sequencer,
``LANES`` derotation lanes, combiner, demodulator, erasure decoder and packet
output. An AXI4-Lite slave holds the configuration and status registers.

1.1 Parameters
--------------

The top has one parameter, which is listed in the following table.

========  =======  ======================================================
Name      Default  Meaning
========  =======  ======================================================
LANES     8        derotation lanes, 8 to 12; a test takes ceil(64/LANES)
                   passes of 256 cycles
========  =======  ======================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table.

==========  ========  ======================  =============================================
Clock       Period    Source                  Contents
==========  ========  ======================  =============================================
core_clk    8.47 ns   chip clock              all units but the two below
axi_clk     16.94 ns  core_clk / 2 outside,   AXI4-Lite slave, configuration and staging
                      rising edges aligned    registers
sample_clk  25.0 ns   channelizer, async      sample FIFO write side
==========  ========  ======================  =============================================

axi_clk is declared as a generated clock of core_clk (divide by 2) on its
port. Every path between axi_clk and core_clk is a timed synchronous path, so
no synchronizer is used between them. A one-cycle event crosses between them
as a toggle of a register, which the receiving side compares with its own copy.
sample_clk and core_clk meet only in the sample FIFO and the reset logic.

2.2 Resets
----------

Each domain has its own active-low reset pin. The reset of each domain is
described in the following table.

=============  ==========  ============================  =========================================
Pin            Domain      Assertion, release            Takes effect on
=============  ==========  ============================  =========================================
core_rst_n     core_clk    on a core_clk edge, through   every core register, the read side of the
                           a seven-stage reset           sample FIFO
                           synchronizer
axi_rst_n      axi_clk     on an axi_clk edge, through   the AXI slave and its registers, MARGIN
                           a two-stage reset             one axi_clk cycle later
                           synchronizer
sample_rst_n   sample_clk  asynchronous assertion,       the write side of the sample FIFO, whose
                           release through a two-stage   reset reaches the read side through a
                           reset synchronizer            two-stage synchronizer and flushes it on a
                                                         core_clk edge (section 4.1)
=============  ==========  ============================  =========================================

Core edges are counted from the first rising core_clk edge that samples
core_rst_n low (c1) or high (r1). The core enters reset on c7 and leaves it
on r7. The synchronizer is a shift register, so a low pulse or a high gap
shorter than seven edges reaches the core with its own length, seven edges
late, and the ports stay closed from c3 until the core has left reset. The
AXI slave enters reset on the second axi_clk edge counted from the first that
samples axi_rst_n low, and leaves it on the second counted from the first
that samples it high. The edges of a core reset at the AXI port are listed in
the following table. Where two edges are given, the first holds when c1 or
r1 is also an axi_clk edge.

=======================================  ==========
Event                                    Edge
=======================================  ==========
last ready output raised                 c1 or c2
last request accepted                    c3 or c4
last core register captured for a read   c5 or c6
core enters reset                        c7
core leaves reset                        r7
first ready output raised                r9 or r8
first request accepted                   r11 or r10
=======================================  ==========

A request that is not readied by c1 or c2, one offered in the first cycle
after release included, is held until r11 or r10. The core reads the AXI reset
only from the output of its synchronizer, as data, and takes no candidate
command from the first core_clk edge after the AXI slave enters reset until
it leaves.

In the shift mode (test_mode = 1) every reset synchronizer is bypassed, so the
tester drives the flops' resets from the pins.

2.3 Modes
---------

There are two modes. In ``func`` scan_en = 0 and test_mode = 0. In ``shift``
scan_en = 1 and test_mode = 1, and the tester drives all three clocks at
25 MHz. test_mode = 1 or scan_en = 1 forces every clock gate open.

3 Signal processing
===================

3.1 Samples and slots
---------------------

A sample is 8-bit signed I and Q, a channel index (0 to 15) and a slot-start
flag. The channelizer interleaves the channels in the order 0, 1, ..., 15,
one sample of each in turn, at 200 ksps a channel. A slot is 256 consecutive
samples of one channel, 1.28 ms. The sample that opens a slot carries
smp_slot_start = 1.

The slots of the 16 channels that run together form a slot time. A slot time
ends when the slot of channel 15 closes (section 4.2). The core counts slot
times from reset in the SLOT_TIME register.

3.2 Bursts, fragments and hopping
---------------------------------

A packet is four fragments: three data fragments (0, 1, 2) and a parity
fragment (3), which is the bitwise XOR of the three data fragments. A fragment
is 256 QPSK symbols (512 bits) at one symbol a sample. Fragment f is sent on
one channel, which hops from fragment to fragment, and all fragments of a
packet have the same offset ``o`` (0 to 255) into the slot: fragment symbol k
is sent in slot sample o + k of the slot time in which the fragment starts
when o + k < 256, and in sample o + k - 256 of the next slot time otherwise.

The part of a fragment in its first slot time is part 0 (symbols 0 to
255 - o). The part in the next slot time is part 1 (symbols 256 - o to 255),
and it is empty when o = 0. A candidate sends packets back to back, so the
fragment of the next packet starts in the slot time after fragment 3 started.

The hop sequence of a candidate is a 16-bit Fibonacci LFSR with taps 16, 14,
13 and 11. One step is::

    s' = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}

The state of the first fragment after a candidate write is the seed. Each
later fragment takes the state four steps on. A fragment's channel is the low
four bits of its state. A seed of 0 stays at 0, so it keeps channel 0.

3.3 Pilots
----------

Seventeen symbols of every fragment are pilots: symbols 16j for j = 0 to 15
(pilot j) and symbol 255 (pilot 16). Part 0 therefore always holds pilot 0 and
a non-empty part 1 always holds pilot 16. Pilot j has the I bit PILOT_I[j] and
the Q bit PILOT_Q[j] of the following constants.

=========  ===========
Constant   Value
=========  ===========
PILOT_I    17'h1_6A3C
PILOT_Q    17'h0_D59B
=========  ===========

3.4 Symbol mapping and fragment bits
------------------------------------

Symbol k of a fragment carries bits 2k (the I bit) and 2k + 1 (the Q bit) of
the fragment. A bit of 0 maps to +1 and a bit of 1 to -1, on the I and the Q
axis. Fragment bit b is bit b mod 64 of fragment word b / 64, so byte b / 8
holds symbols 4(b / 8) to 4(b / 8) + 3. The pilot symbols carry the pilot bits,
and since three equal pilots XOR to the same pilot, the parity fragment has the
same pilots as the data fragments.

3.5 CRC
-------

The CRC is CRC-16 with polynomial 0x1021, initial value 0xFFFF, no reflection
and no final XOR. It covers, in this order, the 1,518 bits of fragment 0 (bits
0 to 511), fragment 1 (bits 0 to 511) and fragment 2 (bits 0 to 493), one bit
at a time from the lowest bit number. The received CRC is fragment 2 bits 494
to 509, with CRC bit i in fragment bit 494 + i. Bits 510 and 511 of fragment 2
are pilot 16. A packet passes when the computed CRC equals the received one.

3.6 Hypotheses and the NCO
--------------------------

A phase is a 24-bit unsigned word, with 2^24 for one cycle. Each candidate has
a frequency center Fc (24-bit signed, phase units a symbol) and a rate center
Rc (16-bit signed, phase units a symbol squared). Hypothesis h (0 to 63) has
fi = h[3:0] and ri = h[5:4] and the following values.

============  ======================================
Quantity      Value
============  ======================================
F_h           Fc + (fi - 8) * 2^15
R_h           Rc + (ri - 2) * 64
============  ======================================

The frequency step 2^15 is half a bin over a 256-symbol fragment. The grid
spans 16 steps, under the 2^20 at which pilots 16 symbols apart alias.

The NCO phase at fragment symbol k is P(k) = F_h k + R_h k(k - 1) / 2 modulo
2^24, and its frequency is F(k) = F_h + R_h k. A part that starts at symbol k0
(0 for part 0, 256 - o for part 1) starts from P(k0) and F(k0). With
T = k0(k0 - 1) / 2 these are::

    P(k0) = Fc k0 + Rc T + (fi - 8) (k0 << 15) + (ri - 2) (T << 6)
    F(k0) = Fc + Rc k0 + (fi - 8) << 15 + (ri - 2) (k0 << 6)

all modulo 2^24 and with R_h sign-extended. At each symbol of the part the NCO
uses P for that symbol, then sets P = P + F and F = F + R_h.

3.7 Derotation and the metric
-----------------------------

The table index is P[23:18]. COS[n] and SIN[n] are round(127 cos(2 pi n / 64))
and round(127 sin(2 pi n / 64)), rounded half away from zero. For sample
(xi, xq) the derotated symbol is::

    y_re = (xi COS + xq SIN) >>> 7
    y_im = (xq COS - xi SIN) >>> 7

with an arithmetic shift, so y lies in -255 to 254. At a pilot with values
pI = 1 - 2 PILOT_I[j] and pQ = 1 - 2 PILOT_Q[j] the lane adds::

    z_re = y_re pI + y_im pQ
    z_im = y_im pI - y_re pQ

to its 15-bit accumulators. At the end of the pass the metric of the part is
``m = (|acc_re| + |acc_im|) >> 2``, at most 4,318 (13 bits).

3.8 Combining
-------------

The combiner keeps, for every candidate, a 16-bit metric sum for each of the
64 hypotheses in the COMB memory, and the running best hypothesis and its sum.
A test of part 0 of fragment 0 starts a new packet: its 64 metrics are stored,
not added. Every other test adds its metrics, saturating at 65,535. Every
test is scored except the held tests below. The running best is reset to
hypothesis 0 with sum 0 before the first pass of the packet's first scored
test. After each pass of a scored test the highest new sum of the pass (the
lowest hypothesis on a tie) replaces the running best when it is strictly
greater than the best's sum, after the best's own sum has been updated if it
was in the pass. The hypothesis of a test is the running best after its last
pass.

A packet's sums restart with each packet. Claims are tested in queue order,
so when the next packet's part 0 of fragment 0 closes before the last
fragment's part 1, that part adds into the sums that the new packet has just
restarted. Below o = 224 it also takes its hypothesis from them, and from
224 up it is a held test (below). A 16-bit word therefore holds
at most nine parts (9 x 4,318 = 38,862).

Part 0 holds fewer than three pilots when o >= 224, and pilot 0 alone when
o >= 240. Pilot 0 is symbol 0, where P(0) = 0 for every hypothesis, so all 64
metrics of a part with pilot 0 alone are equal, and two pilots choose only
weakly. The packet's first scored test is therefore part 0 or part 1 of
fragment 0, as listed in the following table. A burst has a best of its own
once one of its scored tests has ended after the candidate write or core
reset. A test that a candidate write overtakes (section 4.6) does not count.

=============  ==================  =====================  =======================
Offset         Best of its own     First scored test      Hypothesis of the held
                                                          tests
=============  ==================  =====================  =======================
0 to 223       either              part 0 of fragment 0   none held
224 to 239     no                  part 0 of fragment 0   none held
224 to 239     yes                 part 1 of fragment 0   running best
240 to 255     no                  part 1 of fragment 0   none, deferred
240 to 255     yes                 part 1 of fragment 0   running best
=============  ==================  =====================  =======================

When the first scored test is part 1 of fragment 0, every test of the
candidate from part 0 of fragment 0 up to it is held. This includes part 0
of fragment 1 when its slot closes first. A held test stores or adds its sums
like any other test but leaves the running best as it is. The held tests of a
later packet are demodulated at the best that the previous packet left. A
burst without a best of its own has no such hypothesis, so in its first
packet the short parts are deferred to part 1 of their fragment (section
3.10).

3.9 Collisions
--------------

A slot claimed by two or more different candidates is collided. The strength
of a claim is the highest metric of its own test. When the last claim of a
collided slot has been combined, the fragment of every claimant that is
weaker than the strongest by more than MARGIN is erased, and when the two
strongest differ by MARGIN or less, every claimant's fragment is erased. Every claim of the slot
is a claimant, so the two claims of one candidate whose consecutive fragments
share the slot compete like any others. Erasure flags are kept for each candidate, each packet parity
and each fragment (32 x 2 x 4 flags), so that a collision on the next packet
never changes the flags of a packet still waiting for the decoder.

The decision is made incrementally in queue order. The combiner keeps a
pending strongest claim and the second strength. A claim stronger than the
pending one erases the pending one's fragment and takes its place, and any
other claim is erased at once. At the last claim of the slot the pending
claim is erased when the difference to the second strength is MARGIN or less.
A stale claim is no claimant, and a claim whose candidate is written while it
is under test or pending sets no flag. A slot left with one claimant erases
nothing.

3.10 Demodulation
-----------------

A part is demodulated at the hypothesis of its test, in two passes over the
part's samples. The deferred parts below are the only exception. The first
derotates the part's pilots exactly as a lane does and keeps each pilot's own
term z_j = (z_re, z_im). The second derotates every symbol k of the part and
takes its phase reference from the two pilots around it::

    C(k)  = z_a + z_b
    u_re  = y_re C_re + y_im C_im
    u_im  = y_im C_re - y_re C_im

Here a is the part's last pilot at or before symbol k and b the part's first
pilot after it. Where the part has no pilot before k, a is its first pilot,
and where it has none after k, b is its last pilot. The I bit is u_re < 0 and
the Q bit is u_im < 0.

The reference follows the phase from pilot to pilot because the hypothesis
grid is half a bin wide. A hypothesis one step off turns the phase by half a
cycle over a fragment, but by only 11 degrees between two pilots.

When the boundary symbol 256 - o is not a multiple of 4, the two parts share
one byte of the fragment. Part 0 then keeps that byte's bits in a saved byte
for the candidate and the fragment's low bit (two saved bytes a candidate),
and part 1 merges it into its own write of that byte. Part 0 never writes the
shared byte.

In the first packet after a candidate write at o >= 224, every part 0 that is
tested before part 1 of fragment 0 is deferred. These are part 0 of fragment
0, and part 0 of fragment 1 when fragment 1's channel is lower than fragment
0's, because its slot then closes first. The claim of a deferred part is
marked demodulated without a write, and the claim of part 1 of the same
fragment carries it. The demodulator writes the deferred part 0 from the other
half of part 1's channel, at part 1's hypothesis, and then part 1 itself.
Fragment 0 is therefore demodulated at the running best after its part 1.
That best holds part 1 alone when o >= 240, and both parts when o is 224 to
239, with fragment 1's part 0 as well when that part is tested first. The
saved byte passes from part 0 to part 1 as usual. Part 0's samples lie at indices 224 and above
of its slot, and the slot writer keeps them until the carrying claim has
written that part (section 4.2).

3.11 Decoding
-------------

A packet is decoded once its last part (part 1 of fragment 3, or part 0 when
o = 0) is written and every claim of the slot that holds that part has been
combined. With no erased fragment the data fragments are used. With one erased
data fragment, each of its words is the XOR of the same words of the other
three fragments. With only the parity fragment erased, the data fragments are
used. With two or more erased fragments the packet is dropped and counted in
PACKETS_ERASED. A packet whose CRC fails is dropped and counted in
PACKETS_CRC_FAILED. A packet that passes is sent as a header word and 24
payload words: fragment 0 words 0 to 7, fragment 1 words 0 to 7 and fragment 2
words 0 to 7, with pkt_first on the header and pkt_last on the last word.

The header word is listed in the following table.

=======  ==========================================================
Bits     Field
=======  ==========================================================
4:0      candidate
5        packet parity (0 for the first packet after a candidate
         write, then alternating)
9:6      erased fragments, bit f for fragment f
15:10    hypothesis of the packet's last part
63:16    zero
=======  ==========================================================

Packets of one candidate leave in order. The order between candidates
follows the order in which their packets become ready and is not otherwise
fixed.

4 Units
=======

4.1 Sample FIFO
---------------

The FIFO holds 16 entries of 21 bits ({slot_start, chan, i, q}) and crosses
from sample_clk to core_clk with Gray pointers and two-stage synchronizers.
smp_ready is a register, high when the FIFO has room and the write side is
not in reset.

The write side is reset by sample_rst_n and by the core reset. Both clear it
without a sample_clk edge, sample_rst_n at once and the core reset just after
the core_clk edge on which the core enters reset, so the port is closed
whenever either domain is in reset. The write side leaves reset on the second
sample_clk edge after both are released, and smp_ready rises on the third.
The read side is reset with the core. It sees the write side's reset through
a two-stage synchronizer and is then flushed on every core_clk edge and
offers no sample until the synchronizer shows the write side running again.

The storage has no reset, so a word that the read side may be reading never
changes under it. The write pointer passes one more core_clk register after
its synchronizer. A reset clears write_gray between core_clk edges, and the
synchronizer can show a mixed code for one cycle before the flush. The extra
register holds that code back until the flush masks it.

A sample reset loses the samples that are in the FIFO when it is asserted,
apart from one or, rarely, two of the oldest, which the slot writer can still
take while the reset crosses to core_clk. The channelizer keeps an unaccepted sample while smp_ready is low, so the
loss is at most 16 consecutive samples of the stream, which is at most one
sample of each channel. Section 4.2 states how the slot writer stays in step
with the stream after such a loss.

4.2 Slot writer
---------------

The writer keeps, for each channel, the sample index, the current half, an
open flag, a flag that the channel has opened a slot since the core reset and
a flag that it has opened one in the current slot time. Every open slot
belongs to the current slot time.

A sample with smp_slot_start = 1 opens a new slot at index 0 in the channel's
other half, and waits until that half is free (section 5). A sample without
the flag is written at the next index of the channel's open slot. A slot is
closed after the sample at index 255, and channel 15's sample at index 255
ends the slot time.

Each sample is one write: SRAM ``SLOT{chan[3:2]}``, address
``{chan[1:0], half, index[7:2]}``, bytes ``2 index[1:0]`` and
``2 index[1:0] + 1``, with I in the high byte and Q in the low byte.

Closing a slot runs the claim match (section 4.3). The writer takes no further
sample until the claim queue has room for all of the slot's claims and they
are pushed.

A sample at index 224 or above waits while a claim that carries a deferred
part 0 on the same channel (section 3.10) has not yet written it, because that
part's samples lie at those indices of the channel's other half. The carrying
claim is pushed at the close of the slot before, so it is queued before the
channel's next slot opens. At the real rate index 224 comes about 132,000 core
cycles after the slot start. The carrying claim is then normally demodulated,
since even at full load the claims of a slot time are tested within 131,072
cycles and its part 0 is written first.

When a slot time ends, every slot that is still open is closed in channel
order, and the close of channel 15 comes last. It is made even when channel 15
has no open slot, as an empty close without a claim match, and the slot time
ends after its pushes. Every slot is therefore matched
against the channels of the slot time in which it was opened.

A sample reset can lose up to one sample of each channel (section 4.1). The
writer then follows these rules, which are never used with an unbroken
stream:

- A sample that opens a slot, on a channel that has already opened a slot in
  the current slot time, first ends the current slot time.
- A sample without the flag on a channel that has no open slot, but has opened
  one since the core reset, lost its slot start. It opens the next slot at
  index 1 in the other half, and waits for that half like a start.
- A sample without the flag on a channel that has opened no slot since the
  core reset is dropped and counted in SLOT_ERRORS.

A slot that lost a sample in the middle holds 255 samples, the later ones one
index early. It stays open until its slot time ends and is claimed and tested
as usual, so a packet with a fragment in it can be lost. A slot opened at
index 1 lacks sample 0 and is closed after index 255 as usual.

4.3 Candidate table and claim match
-----------------------------------

The table holds 32 candidates. Each has an enable, an active flag, the
offset, the seed, Fc, Rc, the hop state, the channels of the current and the
previous fragment, the fragment number, the packet parity, a flag that the
previous fragment has a part 1 in this slot time and a flag that the
candidate sends its first packet since the write.

A candidate write (section 6) loads the staged values and arms the candidate.
An armed candidate is not active and makes no claims, so a write stops an
active candidate's claims at once. The slot time ends after the pushes of a close of channel 15, which the slot
writer makes only as the last close of a slot time (section 4.2). At the end
of the slot time an armed candidate becomes active with the seed as hop
state, fragment 0, parity 0 and no previous fragment. An active candidate
at the end of the slot time moves its current channel to the previous one,
steps its state four times, takes the new channel, counts its fragment up
(flipping the parity after fragment 3) and marks the previous fragment as
having a part 1 when o is not 0. A write with enable = 0 stops the candidate.
After a core reset the slot time that the reset cut ends in the core only if
channel 15 opens a slot in it after the release. Otherwise a candidate
written in it becomes active at the end of the following slot time.

The claim match compares, in one cycle, the closing channel with every active
candidate's previous channel (when the previous fragment has a part 1) and its
current channel. The matches are pushed in candidate order, the previous
fragment's part 1 ahead of the current fragment's part 0. Each claim carries
the candidate, the fragment and parity, the channel and half, the part, the
deferred flag, the collided flag (two or more different candidates), the
last-claim flag and the slot sequence number, which counts the slots that had
claims. The deferred flag marks both claims of a fragment whose part 0 is
deferred (section 3.10). It is set from the first-packet flag, the offset,
the fragment number and, for fragment 1, the channels of fragments 0 and 1.

4.4 Claim queue
---------------

The queue holds 64 claims in push order. An entry stays until it has been
tested, combined and demodulated. A candidate write marks every queued claim
of that candidate stale. The lanes test entries in order. The demodulator
takes the oldest tested entry that it may write (section 4.8), so a part that
waits for the decoder never holds up the others. All entries of one candidate
and packet parity become writable together, so the parts of a packet are
written in queue order, and the packet's last part, which hands the packet to
the decoder, is written after all the others. The queue counts the claims on
each slot half, and a half is free when the count is 0. It also counts, for
each channel, the claims that carry a deferred part 0 and have not yet written
it, for the slot writer (section 4.2). The demodulator releases each one when
that part is written or when the claim ends without it. A deferred part 0 is
marked done in queue order like any other part, and it is written just ahead
of the part 1 that carries it. Fragment f + 2, which shares the saved byte
with fragment f, is queued after that part 1, so its part 0 is written later.

The following are errors, which assertions check: a push into a full queue,
a part marked demodulated while an older entry of its candidate and packet
parity is neither done nor stale, and a packet handed to the decoder before
all of its parts are written (four parts when o = 0, eight otherwise).

4.5 Lane sequencer and lanes
----------------------------

A test of one claim runs ceil(64 / LANES) passes. In pass p lane l tests
hypothesis h = p LANES + l, and a lane with h > 63 does nothing. A pass reads
the claimed slot half one word every four cycles (frame phase 0) and
broadcasts its 256 samples, one a cycle, with a flag for the samples inside
the claimed part and a pilot flag with the pilot's bits. Passes and tests
follow each other with no idle cycle. A stale claim is not tested and passes
to the combiner as dropped, and is counted in CLAIMS_STALE.

4.6 Combiner
------------

The combiner reads the COMB words of a pass while the pass runs, after the
writes of the previous pass are done, so the memory always holds current sums
and no forwarding is needed. After the last lane result it adds (cycle 1),
compares (cycle 2) and updates the best (cycle 3), and then writes the words
back. An assertion checks that the best is updated within 5 cycles of the last
lane result. The hypothesis of each test is written back into its queue entry.

The lane sequencer marks each claim with o >= 224 and o >= 240, and at the end
of a test's first pass the combiner decides whether the test is held (section
3.8). For this it keeps two flags a candidate, which a candidate write and a
core reset clear: the burst has a best of its own, and the running best is
held until part 1 of fragment 0. A held test keeps its passes out of the
compare, so cycle 3 passes on the running best unchanged and writes no best. A
test whose candidate is written while it runs changes neither flag.

4.7 Demodulator
---------------

The demodulator runs the two passes of section 3.10 on frame phase 1 of the
slot buffer and writes the fragment store with byte enables. It finds its next
entry by a scan from the queue head, one entry a cycle, which takes the first
tested entry that it may write and starts again at the head when it reaches an
untested one. Any event that can make an entry writable also starts the scan
again at the head: a release by the decoder, a candidate write and a change of
the decoder's busy candidate. No entry is therefore taken ahead of an older
writable one. A stale entry is marked done without work, and so is a deferred
part 0 when it is taken. A part 1 that carries a deferred part 0 runs the part
0's two passes first, in the other half of its channel and at its own
hypothesis, and then its own. The stale flag is checked again before each
write and before a packet is handed to the decoder, so a candidate write
during a demodulation discards it.

4.8 Fragment store ownership
----------------------------

Each candidate has four fragment places, so two packets of one candidate
cannot be held at once. The demodulator writes a part only when its packet
parity equals the candidate's owner parity, and not while the decoder works on
that candidate. The decoder flips the owner parity when it has finished a
packet (sent or dropped). A candidate write sets the owner parity to 0, and
a packet that the decoder had started before the write is finished without
flipping it.

4.9 Erasure decoder and packet output
-------------------------------------

The decoder takes the ready packets one at a time, reads the erasure flags of
the packet's parity, reads the fragments once to check the CRC and again to
send them, and then clears those flags. A packet whose candidate is written
during its decode is still sent, but its flags are not cleared, because the
write has already cleared them for the new burst. The packet output is a
two-entry skid buffer, so every packet port output comes straight from a
register.

The decoder registers the write enable and the byte enables of every
demodulator write beside the fragment store macro that it goes to, so a write
reaches the macro one cycle after the demodulator issues it. The write's data
and address come from demodulator registers that hold for three cycles after
the request. A decoder read of that macro waits in the cycle of the write.

5 Memories
==========

Every macro stands behind bdet_sram_512x64, which has a read latency of two
cycles and byte write enables. The memories are listed in the following table.

=========  ============================================  ============================
Instance   Contents                                      Address
=========  ============================================  ============================
SLOT0..3   channels 4k to 4k+3, two halves of 256        {chan[1:0], half, word[5:0]}
           samples, four samples a word, sample j of a
           word in bits 16j+15 to 16j
COMB       16-bit sums of 64 hypotheses of 32            {cand[4:0], hyp[5:2]}
           candidates, hypothesis h in bits
           16 h[1:0] + 15 to 16 h[1:0]
FRAG0      fragments 0 and 1, eight words each           {cand[4:0], frag[0], word[2:0]}
FRAG1      fragments 2 and 3, eight words each           {cand[4:0], frag[0], word[2:0]}
=========  ============================================  ============================

Each slot SRAM runs a fixed four-cycle frame. Phase 0 is the lane read,
phase 1 the demodulator read, and phases 2 and 3 are sample writes. A read
returns its word two cycles later. The frame needs no arbitration.

6 Configuration
===============

The registers and ports are specified in the interface document. A candidate
is written by staging its seed, offset, Fc and Rc and then writing
CAND_COMMAND, whose write response comes once the core has taken the
candidate, so every entry is wholly old or wholly new.

7 Resets of one domain
======================

What a reset of one domain alone does to each unit is listed in the
following table.

==================  ==================================  ==================================  ==================================
Unit                core_rst_n alone                    axi_rst_n alone                     sample_rst_n alone
==================  ==================================  ==================================  ==================================
Sample FIFO         both sides flushed, smp_ready low   no effect                           write side reset, read side
                                                                                            flushed on a core_clk edge,
                                                                                            smp_ready low, the samples in the
                                                                                            FIFO lost
Slot writer         all slots closed, no channel open   no effect                           no effect; after the lost samples
                                                                                            it keeps in step with the stream
                                                                                            (section 4.2)
Candidate table     all candidates stopped              no command taken while the AXI      no effect
                                                        slave is in reset; a command
                                                        toggled by the reset is ignored,
                                                        and one that the core has not
                                                        yet taken is dropped
Claim queue, lanes  emptied                             no effect                           no effect
Combiner, demod     emptied, flags cleared              erases with MARGIN back at 0x0040   no effect
Decoder, output     emptied; pkt_valid low, a packet    no effect                           no effect
                    in flight is cut short
AXI slave           takes no request from the edges of  registers to reset values, no       no effect
                    section 2.2 until the core leaves   request taken
                    reset; a pending command is
                    answered OKAY and has no effect
Counters            cleared                             no effect                           no effect
==================  ==================================  ==================================  ==================================

A packet cut short by a core reset is followed by a word with pkt_first, so a
consumer can discard it.

8 Backpressure
==============

pkt_ready low stops the decoder. Completed packets then wait, their
candidates' next packets wait in the claim queue, the queue fills, the slot
writer waits for room, the sample FIFO fills and smp_ready falls. No claim is
lost. The lanes also stop the writer when samples come faster than real time.
A claim that carries a deferred part 0 can hold the writer at index 224 of a
slot (section 4.2). That claim is already queued, and it needs only the
lanes, the demodulator and the decoder, so the wait always ends.

9 Throughput
============

A test takes ceil(64 / LANES) x 256 cycles, 2,048 at 8 lanes, and tests follow
each other with no idle cycle. That is 57,600 tests a second at 8.47 ns against
50,000 at full load (32 candidates, two claims each a slot time). The counters
LANE_BUSY_CYCLES and TESTS_DONE give the figure test_cycles.

10 Floorplan
============

10.1 Size
---------

The core was sized once, from the frozen RTL's synthesized cell area at a
starting utilization of 52% with the buffers that synthesis leaves removed,
and the floorplan takes the outline by number since. Cells that later RTL
changes add raise the starting utilization instead, and the floorplan check
fails above 54%. The derivation is given in the following table (synthesis
of the frozen RTL, commit 90a41df, LANES = 8).

=============================  ==================================
Quantity                       Value
=============================  ==================================
Standard-cell area             1,360,056 um2 (92,272 cells)
Macro area                     7 x 784.48 x 191.34 = 1,050,717 um2
Core area at 52%               4,632,432 um2
Core, 1.4 : 1                  2,547.84 x 1,818.18 um
Die                            2,588.16 x 1,863.54 um
=============================  ==================================

The cell count is 2.8 times the plan's estimate of 32,000, which counted the
lanes alone. The queue, the candidate table and the combiner's per-candidate
state hold about 6,500 flops that the specification fixes.

10.2 Macros and regions
-----------------------

Every signal pin of the SRAM lies on one 784 um edge, and only Metal5 is free
above a macro, so no signal crosses a macro north to south. The macros are
placed in four corner blocks, as listed in the following table. The two
macros of a pair stand 80 um apart, every macro is flush with the core
edges, and the inner macro of each pair faces the middle band that holds
its logic.

==============  ==============================  ===================================
Block           Macros (orientation)            Neighbouring logic
==============  ==============================  ===================================
South-west      SLOT0 (MX) below SLOT1 (MX)     slot writer, read multiplexers
North-west      SLOT2 (R0) below SLOT3 (R0)     slot writer, read multiplexers
North-east      FRAG0 (R0) below FRAG1 (R0)     demodulator writes, decoder reads
South-east      COMB (MX, pins up)              combiner
==============  ==============================  ===================================

The outer macro of each pair (SLOT0, SLOT3, FRAG1) faces the channel, which
opens only at its end in the centre column. Each of its input nets and
output register nets is buffered at that mouth, so that the nets behind the
buffers stay inside the channel and no route has to cross the inner macro.
The first plan had both macros of a pair facing the channel. Its global
route left 23,415 overflow at zero capacity over the macros (run route-7),
and with the inner macros turned and the mouth buffers in place the global
route of the same netlist ends with 43 (run fp-1).

The SRAM output registers of each macro are fenced in front of its pins: an
outer macro's fence fills its channel, an inner macro's is a 30 um strip.
Every cell that drives only members of one such fence, or the macro itself
(repair buffers, tree buffers, the SRAM clock leaf buffer), joins that fence
before each legalization. Left outside, legalization put such buffers across
the inner macro from the channel, and the trial global route of that
placement left 3,039 overflow with 62 nets across macros (run gr-12); with
them joined it leaves none, and the route of the frozen netlist ends with no
overflow and no router violation (run route-12). A cell that the fence's
macro drives moves only as far as the fence and stays beside the pin, since
at the centre of its registers it left the SRAM output driving up to 158 fF
against its 64 fF (run eco-9).

The sample FIFO, slot writer, candidate table and claim queue sit in the west
band between the west pairs. The lanes and the lane sequencer fill the centre
column with the AXI slave below the north pins, and the combiner, demodulator,
decoder and packet output sit in the east band. The centre column is the only
north-south passage, so no region is planned above 50% cell density, and the
flow reports each region's density after global placement.

10.3 Pins and layers
--------------------

Samples and sample_rst_n enter on the west edge, packets leave on the east
edge, and the AXI port, the clocks and the core and AXI resets sit on the north
edge, with core_clk near its middle and sample_clk at its west end. The test
ports are on the south edge. Signals use Metal1 to Metal5. The grid uses Metal1
rails, Metal5 horizontal straps, which also cross each macro's Metal4 supply
stripes, and TopMetal1 vertical straps, which are the block's supply pins.
TopMetal2 is left to the chip.

11 Clock tree and gating
========================

core_clk enters at the middle of the north edge. A trunk on Metal4 and Metal5
with a double-width, double-spacing rule runs to the core centre and splits to
the four regions. The clock gates (bdet_clock_gate) are one or more per unit
and one per lane, placed at their units, so the gated branches stop most of
the tree when no claim is pending. Leaf clusters hold at most 8 sinks, the
Liberty fanout limit. The SRAM clock pins hang on the register tree. axi_clk
has its own tree from the north edge, balanced to core_clk at the crossing
registers. The insertion budget at the slow corner is listed in the following
table.

=====================  =======
Segment                Budget
=====================  =======
Root to the gates      1.0 ns
Through a gate         0.4 ns
Leaf tree              1.1 ns
Total (limit 2.7 ns)   2.5 ns
=====================  =======

With no claim pending, only the control registers that decide the gates
keep a running clock. The sample FIFO's storage, the slot writer's channel
state, the AXI registers and the packet output clock only when they take or
hold data, the candidate table's entries only on commands, claim matches and
slot ends, and a slot SRAM's gate opens only for an access to it and for its
read return.

12 Scan
=======

All flops are scanned except the first stage of each synchronizer. Eight
chains keep one clock domain each: chains 0 to 5 on core_clk, balanced, chain
6 on axi_clk and chain 7 on sample_clk. The scan ports stand in the RTL with
scan_out tied low. Scan flops are swapped in after the floorplan and stitched
by location after global placement.

13 Timing plan
==============

The binding path is the SRAM read. Clock to A_DOUT is 6.4 to 6.6 ns at the
slow corner, so each output bit goes straight into the wrapper's register
beside its pin. The claim match, the combiner's add and compare, and each lane
multiply are one stage each. No multicycle path is used. Every crossing
between sample_clk and core_clk is bounded by set_max_delay of one core period
(8.47 ns) with its hold check cut. Placed timing at the slow corner, with scan
flops, clock gates, 5% OCV and 250 ps setup uncertainty, must be within about
5% of the period (-0.42 ns) before routing starts, and long paths are fixed in
the RTL.

14 RTL freeze
=============

The RTL is frozen at commit 90a41df, with the die outline of section 10.1
(2,588.16 x 1,863.54 um, core 2,547.84 x 1,818.18 um at 1.4 : 1 from the 52%
start). The last two changes were called for by the placement reports: the
demodulator registers its part's symbol bounds at the pass start, and the
combiner registers its erase decision one cycle ahead of the flags. A later
RTL change needs a reason from a report, a review finding or a failing test,
and is named in the commit message.

The changes after the freeze are listed in the following table.

=======  ===================================================  ==========================================
Commit   Change                                               Reason
=======  ===================================================  ==========================================
e1f3c7c  The decoder neither releases nor clears the flags    Failing test: the bench's rewrite run
         of a packet whose candidate is written during its    writes candidate 2 during its packet, and
         decode (sections 4.8 and 4.9)                        the block hung with smp_ready low
97cffa3  The demodulator sends the claim queue its scan       Timing report, clean-2's clock tree
         index from flops of its own, binary and one-hot,     database: -0.109 ns from u_demod.scan_index
         and the queue's push bypass compares a binary push   and -0.897 ns from push_select[58] into
         index instead of reducing the one-hot push select    u_claim_queue.scan_entry[30]
97cffa3  The test pointer's stale copy takes each entry's     Timing report, clean-2's clock tree
         own candidate write compare                          database: -0.045 ns on next_select[62] to
                                                              u_claim_queue.test_stale
97cffa3  The demodulator stores the saved boundary byte one   Timing report, run rtl-3's clock tree
         cycle after its part's last write                    database: -0.060 ns into 223
                                                              u_demod.saved_bits flops through the
                                                              candidate write compare
9760d96  The lane read multiplexer has one select flop for    Timing report, run eco-17's routed
         each sample of the word                              database: u_slot_buffer.lane_select[3]
                                                              to u_lane_seq.shift_data[45] through an
                                                              inv_1 left with 409 fF
4de7efb  The decoder registers the write enable and byte      Timing reports, runs eco-10 and eco-12:
         enables of each demodulator write beside its         FRAG0 and FRAG1 A_BM and A_WEN missed by
         fragment store macro (section 4.9)                   up to 0.556 ns from u_demod.write_word
4de7efb  The decoder's clock gate opens in the cycle after a  Timing report, clean-2's clock tree
         request is entered or after done_seq moves, instead  database: -0.135 ns from done_seq[6] to
         of on its 32 sequence compares                       the gate enable of u_erasure_dec
4de7efb  The combiner's erase decision no longer compares     Timing report, clean-2's clock tree
         the erased candidate with a candidate write, which   database: -0.286 ns from top_strength[1]
         its written terms already exclude                    to erase_pending
64f2f72  The candidate write enters the claim queue's scan    Timing report, run rtl-4's clock tree
         register stale bit after the 64-way selection        database: -0.115 ns from cmd_ack_toggle
                                                              through cand_write into scan_entry[30]
674aa30  The decoder's clock gate opens on cand_command, a    Timing reports, runs rtl-4 and rtl-5:
         command toggled and not yet taken, instead of on     -0.105 and -0.715 ns from
         cand_write                                           u_cand_table.state to the gate enable
132d08d  The running best is held through a packet's part 0   Failing test: the bench's offsets run
         of fragment 0 when that part cannot choose a         (late_offsets case) and the model's own
         hypothesis (section 3.8)                             tests at o = 241 and 230 lost packets
bd2b1e6  In a burst's first packet at o >= 224 a short part   Failing test: late_offsets lost the
6d7d504  0 is carried by part 1's claim and written at its    first packets at offsets 240 and 245,
         hypothesis, and the slot writer keeps its samples    whose short parts took the centre
         (sections 3.10, 4.2)                                 hypothesis
02decea  The demodulator's scan restarts at the queue head    Failing test: the bench's back_to_back
         on every change of eligibility (sections 4.4, 4.7)   run (demod_order case) lost packet 1
ebcaebf  The AXI slave's readies are held off from the core   Failing test: the bench's reset_core run
ad52777  reset synchronizer's second stage, and the core      took requests inside the core reset
         enters reset on its seventh stage (section 2.2)
7221b9d  The core takes no command from the AXI slave's       Reading of the reset-launched paths:
ad52777  clears, MARGIN and the staging registers reset on    timing analysis does not follow a clear,
         a clock edge (sections 2.2, 7)                       and the core's commit read them
2a3ddf7  The packet port is closed on a clock edge at c3      Same reading: the port's outputs changed
         (interface document, section 1.2)                    through clears toward the consumer
f93ac3f  The slot writer ends each slot time itself, opens a  Failing test: the bench's reset_sample run
         slot whose start was lost at index 1 and closes      hung or lost a slot time after a sample
         short slots at the end of their slot time            reset
         (sections 4.2, 4.3)
6e97e72  The sample FIFO's read side is flushed on a          Reading of the sample reset's paths into
         core_clk edge and STATUS[1] is synchronized          core_clk logic that it does not reset
         (section 4.1)
bae693c  The table's lowest-pending clear and last select     Timing report, run rtl-7's placement:
126edd8  use OR trees instead of the index decode             -0.658 ns from u_cand_table.pending[11]
                                                              to select_last
8cb7c91  The FIFO's read word is selected by a one-hot ring   -0.373 ns from read_bin[2] to
                                                              u_slot_writer.wr_chan[2]
058d8f3  The slot writer registers the half it waits for,     -0.700 ns from wr_half to
8e8d63f  and its own logic reads a copy of close_chan         other_half_busy
e3bc1b4  CAND_COMMAND loads a one-hot select and a copy of    -0.539 and -0.425 ns from
         the index for the claim queue                        u_axi_regs.cmd_index[3] into the claim
                                                              queue and the table
90d8e4e  The demodulator looks up whether the scanned entry   -1.234 ns from u_demod.scan_cand[1] to
         is writable a cycle ahead, and its restart is a      the 64 scan_one_hot flops, -0.687 ns
         register, so a restart after the decoder moves       from scan_index[0] into the claim queue
         comes one cycle later (sections 4.4, 4.7)
=======  ===================================================  ==========================================

The changes from 132d08d to 6d7d504 mend defects of the frozen RTL, and
those from bae693c on shorten the paths that the mends lengthened, with no
cycle moved but the demodulator's restart. Together they add about 420 flops
and change the resets' edges, so no layout figure in the run records comes
from them until the next full build.

The first change (e1f3c7c) adds one register and an AND term on the
release and the flag clear. Every layout figure up to run eco-16, place-9
aside, comes from the netlist of the frozen commit. Run clean-2 sized its
core from the changed RTL's area, 1.44 um narrower than the frozen outline
(2,546.40 x 1,818.18 um). Later runs take the frozen outline by number
(section 10.1).

The timing changes of commits 97cffa3 to 674aa30 add 1,819 logic cells
(91,966 in all, run rtl-6), which start at 52.26% utilization in the frozen
core. None of these changes moves a cycle that this specification named
before them: the combiner still updates the best in cycle 3 after the last
lane result, and a test still takes 2,048 cycles. The fragment store write
now reaches its macro one cycle after the demodulator issues it, which
section 4.9 gives.
