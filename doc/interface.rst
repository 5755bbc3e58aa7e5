=======================
bdet interface
=======================

1 Ports
=======

Every input reaches its first register through a short path, and every output
comes straight from a register. The ports are listed in the following table.

================  =====  ======  ==========  ==================================================
Port              Dir    Width   Clock       Function
================  =====  ======  ==========  ==================================================
core_clk          in     1                   core clock, 118 MHz
axi_clk           in     1                   AXI clock, core_clk / 2, rising edges aligned
sample_clk        in     1                   sample clock, 40 MHz, asynchronous
core_rst_n        in     1       core_clk    core reset, active low
axi_rst_n         in     1       axi_clk     AXI reset, active low
sample_rst_n      in     1       async       sample reset, active low
smp_valid         in     1       sample_clk  sample valid
smp_ready         out    1       sample_clk  sample ready
smp_i             in     8       sample_clk  I, two's complement
smp_q             in     8       sample_clk  Q, two's complement
smp_chan          in     4       sample_clk  channel index
smp_slot_start    in     1       sample_clk  first sample of a slot on this channel
pkt_valid         out    1       core_clk    packet word valid
pkt_ready         in     1       core_clk    packet word ready
pkt_data          out    64      core_clk    packet word
pkt_first         out    1       core_clk    header word
pkt_last          out    1       core_clk    last word of a packet
s_axi_*           both           axi_clk     AXI4-Lite slave, 12-bit address, 32-bit data,
                                             no prot signals
scan_en           in     1       each chain  scan shift enable
test_mode         in     1       static      test mode
scan_in           in     8       each chain  scan chain inputs, chain k on its own clock
scan_out          out    8       each chain  scan chain outputs
================  =====  ======  ==========  ==================================================

Chains 0 to 5 are clocked by core_clk, chain 6 by axi_clk and chain 7 by
sample_clk.

1.1 Sample port
---------------

A sample is transferred on a rising edge of sample_clk with smp_valid and
smp_ready both high. smp_ready is low while the sample FIFO is full and while
the FIFO's write side is in reset. The samples must follow the channel order
of the specification, with smp_slot_start on the first sample of each slot.

The write side enters reset without a sample_clk edge, at once when
sample_rst_n falls and just after the core_clk edge on which the core enters
reset, so smp_ready can fall at any point of a sample_clk cycle. The write
side leaves reset on the second rising sample_clk edge after sample_rst_n is
high and the core has left reset, and smp_ready rises on the third, so the
fourth edge can take a sample. The samples held in the FIFO when the write
side enters reset are lost.

1.2 Packet port
---------------

A word is transferred on a rising edge of core_clk with pkt_valid and
pkt_ready both high. pkt_data, pkt_first and pkt_last are stable while
pkt_valid is high and pkt_ready is low, and hold the last word sent since
the last core reset while pkt_valid is low. A core reset clears them to 0.
A packet is 25 words, a header with
pkt_first and 24 payload words, the last with pkt_last.

A core reset closes the port on a core_clk edge four edges before the core
enters reset, on the third edge counted from the first that samples
core_rst_n low. pkt_valid,
pkt_data, pkt_first and pkt_last go to 0 on that edge, even with pkt_ready
low, and stay 0 until the core has left reset. A packet cut short by a core
reset is followed by a header word with pkt_first.

The decoder reads, rebuilds and sends the payload one word at a time. With
pkt_ready high a word leaves every 4 core cycles, every 7 for the words of a
rebuilt fragment, and one cycle later when the decoder's read meets a
demodulator write, so 4 to 8 cycles in all. A consumer must not rely on
words in consecutive cycles.

2 Registers
===========

The registers lie in the AXI4-Lite space at the byte addresses of the
following table. Every access is 32 bits wide, and byte strobes select the
bytes that a write changes. A write to a read-only register or a read-only
field has no effect. A write to a read-only register answers SLVERR, and an
access to an address with no register or not a multiple of 4 answers DECERR
with read data 0.
Counters are 32 bits, wrap at 2^32 and are cleared by a core reset.

=======  ==================  ======  =============  ========================================================
Address  Name                Access  Reset          Fields
=======  ==================  ======  =============  ========================================================
0x000    ID                  RO      0x4244_0100    block identifier and version
0x004    MARGIN              RW      0x0000_0040    [15:0] collision margin
0x008    STATUS              RO      (see below)    [0] reads 0, [1] sample domain in reset,
                                                    [2] candidate command pending
0x010    CAND_SEED           RW      0              [15:0] hop seed
0x014    CAND_OFFSET         RW      0              [7:0] slot offset o
0x018    CAND_FREQ           RW      0              [23:0] frequency center Fc, signed
0x01C    CAND_RATE           RW      0              [15:0] rate center Rc, signed
0x020    CAND_COMMAND        RW      0              [4:0] candidate, [8] enable; a write commits the
                                                    staged candidate
0x040    TESTS_DONE          RO      0              fragment tests completed
0x044    LANE_BUSY_CYCLES    RO      0              cycles in which a pass runs
0x048    PACKETS_SENT        RO      0              packets sent
0x04C    PACKETS_ERASED      RO      0              packets dropped with two or more erasures
0x050    PACKETS_CRC_FAILED  RO      0              packets dropped for a failed CRC
0x054    CLAIMS_STALE        RO      0              claims dropped after a candidate write
0x058    CLAIMS_QUEUED       RO      0              claims pushed into the claim queue
0x05C    SLOTS_COLLIDED      RO      0              collided slots
0x060    SLOT_TIME           RO      0              slot times ended
0x064    SLOT_ERRORS         RO      0              samples dropped because their channel has
                                                    opened no slot since the core reset
0x068    PACKETS_REBUILT     RO      0              packets sent with one data fragment rebuilt
0x100    CAND_STATUS[0..31]  RO      0              at 0x100 + 4c: [15:0] best sum, [21:16] best
                                                    hypothesis, [22] active, [24:23] fragment,
                                                    [25] packet parity
=======  ==================  ======  =============  ========================================================

STATUS reads 0 while all three domains run. No request is taken while the
core is in reset, so STATUS[0] always reads 0. STATUS[1] is the reset of the
sample FIFO's write side seen through a two-stage core_clk synchronizer. It
rises on the second or third core_clk edge after the write side enters reset
and falls on the second or third edge after it leaves reset (section 1.1), so
it also reads 1 briefly after a core reset.

CAND_STATUS of a candidate that is not active reads the fields that a
candidate write left: fragment and packet parity 0, and the running best's
sum and hypothesis as they stood, until the new burst's first scored test
resets them (specification section 3.8).

3 Where requests meet
=====================

The outcome wherever two requests meet on one address or resource is listed
in the following table.

======================================  ============================================================
Case                                    Outcome
======================================  ============================================================
AXI write and read accepted in the      The write and the read are independent channels. A read
same cycle, same address                accepted in the cycle a write is accepted returns the value
                                        before the write.
AXI write address and data              The slave waits for both and accepts them in one cycle. The
                                        order of AW and W is free.
Write to CAND_COMMAND while a command   The new command is not accepted (AWREADY and WREADY low)
is pending                              until the core has taken the pending one.
Counter update against an AXI read      The read returns the counter's value at one core_clk edge,
                                        either the old or the new value, never a mix of bits.
Candidate write against queued claims   Every queued claim of the candidate becomes stale. Tests,
                                        combining and demodulation of those claims are dropped,
                                        and the new burst starts in the next slot time.
Candidate write against a test under    The test completes, its sums land in the candidate's words,
way                                     and the new burst's first test restarts them. Its
                                        demodulation is dropped.
Candidate write against a packet under  A packet that the decoder has started is finished. A ready
decode                                  packet not yet started is dropped.
Slot writer against lane and            Fixed frame: phase 0 lanes, phase 1 demodulator, phases 2
demodulator reads                       and 3 writes. A half is never written while it has claims.
Decoder reads against demodulator       The demodulator's write goes first, and the decoder's read
writes on the fragment store            waits one cycle.
======================================  ============================================================
