=========================
bdet design review record
=========================

1 Findings on the plan
======================

The plan was reviewed against the requirements before design work started.
Each finding below gives its failing case, severity, the fix in the design
and the test or run that covers it. Run names are those of the block
testbench (``+test=NAME``).

===  ========  ==============================================  ================================================  ===============================================
ID   Severity  Failing case                                    Fix                                               Covered by
===  ========  ==============================================  ================================================  ===============================================
R1   serious   The single COMB port reads a pass's two to      Words of a pass are read during the pass after    Assertion in the combiner on every pass of every
               four words after the last lane result, so the   the previous pass's writes, so only add, compare  run; ``workload``
               best is final in cycle 6 to 8 (limit 5)         and update remain (3 cycles)
R2   serious   Above about 3.7 Msps a slot time's 64 claims    The slot writer closes a slot only when the       Assertion in the claim queue; ``overload`` with
               arrive while the previous ones are queued and   queue has room for all its claims, otherwise      every packet checked
               overflow the 64-entry queue                     smp_ready falls
R3   serious   A candidate rewritten with claims queued gets   A write marks the candidate's queued claims       ``rewrite``
               the old burst's metrics and symbols             stale; stale claims are dropped; sums restart
                                                               with the new burst's first test
R4   serious   axi_rst_n clears the command strobe             Core and AXI resets are asserted and released on  ``reset_axi`` with axi_rst_n in each axi_clk
               asynchronously while the core samples it        their own clock's edge. The core takes no         phase around a command
                                                               command while the AXI synchronizer's output,
                                                               read as data on a timed path, is low, and
                                                               MARGIN is reset on a clock edge, so no core
                                                               decision depends on an AXI register's clear
R5   serious   A core reset after 10 payload words makes the   pkt_first on the header word                      ``reset_core``
               consumer join two packets
R6   serious   A candidate's next fragment 0 overwrites the    The demodulator writes a packet only when its     ``back_to_back`` with a long pkt_ready stall
               previous packet's fragment 0 before decode      parity owns the candidate's fragment places
R7   serious   A fragment boundary while the candidate table   Channels advance on the always-clocked slot end;  ``workload`` (offsets 128 and 10), ``offsets``
               is gated uses the old channel pair              claims carry their fragment
R8   serious   Parts meeting inside a byte overwrite three     Part 0 saves the boundary byte, part 1 merges it  ``offsets`` (offsets 100 to 103)
               symbols of the other part
R9   serious   The decoder rebuilds from a fragment that the   The decoder waits until the slot of the last      ``collisions`` (order case)
               last slot's collision decision then erases      part is fully combined (slot sequence)
R10  serious   The centre column holds most logic and all      Candidate table and claim queue move to the west  Floorplan rules check after global placement;
               north-south traffic                             band; no region above 50% at synthesis            global route without overflow
R11  serious   Other-domain scan ports timed against core_clk  Each chain's ports are timed against its clock;   Sign-off timing in func at both corners
                                                               scan_en and test_mode by case analysis
R12  minor     Idle writes keep the slot buffer's clocks       The slot SRAM clocks open only for an access or   Idle power ratio script, slot buffer share
               running                                         a read return
R13  minor     pkt_ready loads about 66 flops, not one         Budget stated; skid buffer with registered        ``pkt_backpressure``
                                                               outputs
R14  minor     Kit views compared at different clocks          Both netlists simulated zero-delay at the same    Reference comparison script on ``workload``
                                                               periods; wrapper register loads only on return
===  ========  ==============================================  ================================================  ===============================================

2 Findings of the second review
===============================

A second reading of the plan raised the cases in the following table. Each
one held for the plan as written and is fixed in the specification.

===  ========  ==============================================  ================================================  ===============================================
ID   Severity  Failing case                                    Fix                                               Covered by
===  ========  ==============================================  ================================================  ===============================================
S1   serious   A new packet's fragment 0, queued ahead of the  Claims stay in the queue until demodulated, and   ``back_to_back`` (next fragment 0 on a lower
               old packet's fragment 3, waits for the decoder  the demodulator takes the oldest entry that it    channel in the same slot time)
               and blocks it, so the design stops              may write, passing entries that wait
S2   serious   The saved boundary byte is replaced by the      Two saved bytes a candidate, chosen by the        ``offsets`` (offset 130, next fragment on a
               next fragment's when channels close out of      fragment's low bit                                lower channel)
               fragment order
S3   serious   Metric sums are never restarted, so 16-bit      Sums restart at part 0 of fragment 0, and the     ``back_to_back`` (three packets, header
               words overflow after about 16 packets           running best at the packet's first test that      hypothesis and CAND_STATUS sums)
                                                               can choose (specification section 3.8)
S4   serious   A collision on the next packet's fragment 0     Erasure flags for each packet parity              ``collisions`` (packet waiting while the next
               changes the flags of the packet still waiting                                                     fragment 0 collides)
S5   serious   A demodulation under way survives a candidate   Stale flag checked before each fragment write     ``rewrite``
               rewrite and hands old data to the decoder       and before the decode request; the demodulator
                                                               does not write a candidate that the decoder is
                                                               reading
===  ========  ==============================================  ================================================  ===============================================

3 Changes to the architecture
=============================

The changes made to the plan's architecture while the design was written are
listed in the following table, each with the case that called for it and the
run that covers it.

===  ==============================================  ================================================  ===============================================
ID   Case                                            Change                                            Covered by
===  ==============================================  ================================================  ===============================================
C1   A one-bit generation wraps when a candidate is  A write marks the candidate's queued claims       ``rewrite``; CAND_STATUS compared at the end
     written twice while its claims are queued       stale in the queue, in place of the generation    of every case run
C2   A test that picks the hypothesis next to the    The demodulator takes its phase from the two      ``offsets`` with ``late_offsets``,
     true one turns the phase half a cycle over a    pilots around each symbol, and clean bursts       ``back_to_back``; the reference model's own
     fragment, and 10 to 15% of clean bursts         that failed fell to 1.2-3.0%, all at o >= 224.    tests of two packets at offsets 240 (six
     failed. A part 0 of under three pilots          A packet whose part 0 has under three pilots      frequency steps off, no noise) and 230 (weak
     (o >= 224) cannot choose a hypothesis, and      holds the running best until part 1 of            burst)
     with pilot 0 alone (o >= 240) all 64 metrics    fragment 0, and its held tests take the
     are equal and hypothesis 0 wins                 previous packet's best. In the first packet
                                                     after a write these short parts are deferred
                                                     and written with part 1 of their fragment at
                                                     its hypothesis (specification sections 3.8 and
                                                     3.10)
C3   The design is 90,524 logic cells, 2.8 times     LANES stays at 8; the core grows to 2,541 x       Synthesis record synth_lanes.rst; floorplan
     the planned 32,000, since the queue, table and  1,814 um at 52%; the insertion budget is held     rules check
     per-candidate state hold about 6,500 flops      by a stronger root and trunk
C4   An AXI request readied before the slave can     The core reset synchronizer has seven stages,     ``reset_core`` (60 requests raised from c1 to
     see a core reset completes after the core has   the readies are held off from its second, and     c8, both axi_clk phases, and requests held over
     entered reset (5 of 45 requests in a sweep)     the last read of a core register is captured      the release)
                                                     a cycle before the clears (specification 2.2)
C5   A sample reset in mid-traffic loses a slot's    The slot writer ends each slot time itself,       ``reset_sample`` (sample resets in a slot, at a
     samples, so the slot closes in the next slot    closes short slots at its end, opens a slot       slot-time boundary, with the next slot time's
     time against the wrong channels, or loses the   whose start was lost at index 1, and ends a       starts in the FIFO, and at core_clk edges)
     slot starts, so the block hangs or SLOT_TIME    slot time when a channel opens twice
     falls one behind for good                       (specification 4.2, 4.3)
C6   The demodulator takes a younger part of a       The scan restarts at the queue head on every      ``back_to_back`` (``demod_order`` case);
     packet before an older one when an entry        change of eligibility (specification 4.4, 4.7)    assertions on per-packet order and on the
     becomes writable behind the scan pointer, and                                                     hand-over to the decoder
     the shared byte is corrupted
C7   Timing analysis does not follow a register's    The core reads the AXI reset from its             A reading of the RTL for every register that
     clear, yet the core's commit, MARGIN, the       synchronizer as data, MARGIN and the staging      one reset clears and another logic reads;
     packet port and the sample FIFO's read side     registers reset on a clock edge, the packet       ``reset_core``, ``reset_axi``, ``reset_sample``
     depended on clears of another domain or of      port closes on a clock edge at c3, and the        and the smp_ready edge monitor in every run
     the consumer's side                             read side is flushed on a core_clk edge
===  ==============================================  ================================================  ===============================================

4 Reading of the changes after the freeze
=========================================

The RTL changes made for timing after the freeze (commits 97cffa3, 9760d96,
4de7efb, 64f2f72 and 674aa30, specification section 14) were read against
the specification and the requirements. The reading covered the
specification's sections 3.10, 4.3 to 4.9, 5, 7, 9, 11 and 14, the interface
document's sections 1.2 and 3, the record of runs rtl-3 to rtl-6 and the RTL
difference from the frozen commit 90a41df. It looked for a cycle, latency,
throughput figure, reset behaviour, port behaviour or bound that these
documents name and that a change moves. No port changes. Every new flop
resets to the value of the register that it copies or to an idle value (no
write, no pulse), so the resets of section 7 act as listed. The only cycle
that moves is the one in which a demodulator write reaches its fragment store
macro, which the specification did not name before and now gives in section
4.9. Its text matches the RTL. The changes are listed in the following table
with what was checked, the finding and the runs that cover them. Run
so-rtl-6 (commit 674aa30) passed the bench with 17 of 17 items, and an
assertion in a unit fails the run it fires in (testbench notes, section 5).

===  ================================  ========================================================  =======  ============================================
ID   Change                            What was checked                                          Finding  Covered by
===  ================================  ========================================================  =======  ============================================
T1   The decoder registers the write   The write reaches its macro one cycle after the           none     Runs offsets, collisions, back_to_back and
     enable and byte enables of each   demodulator issues it, with the address and data of the            rewrite in so-rtl-6, every packet compared
     fragment store write (4de7efb)    issue cycle, because bits, write_word, cand and frag               with the model. The sky130 bench and packet
                                       hold for three more cycles. The kill term and the stale            comparison (tests-8, tests-9) ran before the
                                       check still act in the issue cycle. A decoder read of              change.
                                       that macro waits in the cycle of the registered write,
                                       as the interface document states (section 3). The
                                       request that hands a packet to the decoder comes at
                                       least four cycles after its part's last write, and the
                                       first read of the packet at least seven cycles after the
                                       request. The ownership rules of section 4.8 keep every
                                       other write off the candidate that the decoder reads.
                                       Writes to one macro still come at least four cycles
                                       apart, so a word's reads meet at most one write, as
                                       before.
T2   The decoder's clock gate opens    The 32 sequence compares change only when a request is    none     Runs collisions (order case) and rewrite in
     on done_seq_new and the entered   entered, which request_entered covers in the next cycle,           so-rtl-6. The own check clock-gates
     request (4de7efb), and on         or when done_seq and done_seq_valid move, which                    (tests-3) and the idle power ratio were not
     cand_command instead of           done_seq_new covers in the same cycle. ready_seen                  run on the changed RTL, so the idle clocking
     cand_write (674aa30)              therefore takes each change in the cycle it did before,            rests on this reading.
                                       and a decode starts in the same cycle. cand_command is
                                       high in every cand_write cycle, because a command is
                                       taken only while cmd_toggle differs from seen. The extra
                                       clocks while a command waits reload only pulses and
                                       unchanged copies. With no claim and no command none of
                                       the new terms rises, so the gate stays shut in idle
                                       (section 11).
T3   Claim queue reads: scan index     scan_index and scan_one_hot load from scan_pointer_next   none     Assertions a_scan_one_hot, a_scan_copy and
     copies in the demodulator,        and reset with the pointer, so they equal the former               a_test_copy of the claim queue and run
     binary push index, each entry's   scan_index in every cycle, and the pointer takes the               rewrite, on the bench runs of so-rtl-6.
     write compare in test_stale,      same steps in every state. push_select is non-zero
     candidate write after the scan    exactly when push_load is high, and then at push_index.
     selection (97cffa3, 64f2f72)      The stale terms of scan_entry and of test_stale are the
                                       same functions of the entry's stale bit and the
                                       candidate write compare wherever the copy is valid. No
                                       cycle moves.
T4   The saved boundary byte is        The store takes cand, frag and bits, which still hold in  none     Run offsets (offsets 100 to 103 and 130) in
     stored one cycle after part 0's   that cycle, and its enable is decided in the write cycle           so-rtl-6.
     last write (97cffa3)              with the same kill term as before. The byte is read only
                                       in CONFIG of a later part of that candidate, which
                                       cannot come before the store.
T5   The combiner's erase decision     Every branch of erase already carries the written term    none     Assertion best_in_time of the combiner and
     drops the candidate write         of the candidate that it erases (top_written_now or                run collisions, on the bench runs of
     compare (4de7efb)                 this_written), so erase_pending is the same function.              so-rtl-6.
                                       The add, compare and best update (cycle 3 of section
                                       4.6, limit 5) are not touched.
T6   One lane select flop for each     The four copies reset to bank 0 and load on lane_go as    none     Run workload in so-rtl-6. No run record
     sample of the word (9760d96)      the single select did, so every sample comes from the              gives the test_cycles figure of the changed
                                       same bank in the same cycle, and a test still takes                RTL.
                                       2,048 cycles at 8 lanes (section 9).
===  ================================  ========================================================  =======  ============================================

The run records show no run of the following on the changed RTL: the sky130
reference bench and packet comparison, the own check clock-gates, the idle
power ratio, equivalence and gate-level simulation. Commit e1f3c7c, the
functional fix after the freeze, was read in the difference and matches
sections 4.8 and 4.9, but is not listed above. Of the testbench only its run
list and the workload's throughput check were read, and the flow scripts were
not read.
