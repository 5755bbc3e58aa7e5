============================================
Runs rtl-3 to rtl-6: paths that need the RTL
============================================

clean-2's clock tree database read -0.838 ns of setup at the slow corner in
its stage report, and its worst paths ran through logic that the repair could
not shorten: the claim queue's 64-way entry reads, the combiner's erase
decision and the decoder's clock gate enable. Its routed rounds added two
more classes, the lane select broadcast to the lanes (eco-17) and the
demodulator's nets into the FRAG byte-mask and enable pins (eco-10, eco-12).
Runs rtl-3 to rtl-6 changed the RTL at each cause and rebuilt synthesis,
floorplan, placement and the clock tree with ``make cts NUM_CORES=3`` in the
branch's own build folder, from the flow files of commit 708865f. None of
them was routed.

1 Reading the databases
=======================

Each database was read twice. The first figure is the stage's own report
(reports/4_cts.rpt, "Slack after repair"). The second comes from an OpenROAD
session, not part of the flow, that sourced flow/common.tcl, opened
4_cts.odb with the clock tree marked built, so that flow/bdet.sdc propagates
the clocks, estimated placement parasitics and reported the worst path into
each class's endpoints at the slow corner. The session reads clean-2's
database at -0.897 ns where its stage report says -0.838 ns; the difference
was not traced. Every class figure below is the session's.

2 Results
=========

The worst slack of each class is listed in the following table, in ns at the
slow corner on the clock tree database with placement parasitics.

=====================================  =======  =======  =======  =======  =======
Class                                  clean-2  rtl-3    rtl-4    rtl-5    rtl-6
=====================================  =======  =======  =======  =======  =======
Claim queue scan read (scan_entry)     -0.897   -0.727   -0.115   -0.194   -0.077
Test pointer copy (test_stale)         -0.045   +0.033   +0.482   +0.230   +0.067
Test pointer copy (test_claim)         +0.025   -0.067   +0.053   +0.168   +0.049
FRAG A_BM                              +1.524   +6.404   +6.700   +6.414   +6.463
FRAG A_WEN                             +1.138   +5.624   +5.691   +5.419   +5.534
FRAG A_MEN                             +0.898   +4.509   +4.574   +4.009   +2.727
FRAG A_DIN                             +6.470   +6.171   +6.227   +6.366   +6.440
Lane read into shift_data              +1.916   +3.200   +3.522   +2.978   +3.342
Combiner erase_pending                 -0.286   +0.705   +0.861   +2.724   -0.047
Decoder clock gate enable              -0.135   +0.196   -0.105   -0.715   > +0.6
Demodulator saved_bits                 +0.954   -0.060   +1.419   +0.708   > +0.6
Worst of the session, all groups       -0.897   -0.727   -0.337   -0.715   -0.162
Stage report, setup WNS                -0.838   -0.614   -0.033   -0.653   -0.104
Stage report, setup TNS                -2.570   -2.078   -0.080   -2.067   -0.239
Stage report, hold WNS (slow, fast)    +0.048   +0.059   +0.063   -0.154   +0.033
                                       +0.027   +0.015   +0.013   -0.043   +0.019
Endpoints under +0.6 ns                514      412      435      486      461
=====================================  =======  =======  =======  =======  =======

The runs are listed in the following table.

=====  ========  ==========================================  ===============  ==========
Run    Commit    RTL                                         Cell area (um2)  Run time
=====  ========  ==========================================  ===============  ==========
rtl-3  draft     push index, stale copy, lane select          1,362,411        15 min
                 copies, FRAG write stage, a decoder gate
                 term that held the gate open (not kept)
rtl-4  4de7efb   as committed in 97cffa3, 9760d96, 4de7efb    1,370,262        16 min
rtl-5  draft     rtl-4 with the scan index registered in      1,361,584        15 min
                 the queue instead of the one-hot copy
rtl-6  674aa30   rtl-4 with the candidate write after the     1,369,965        15 min
                 scan selection and cand_command at the
                 decoder's gate
=====  ========  ==========================================  ===============  ==========

Placement moves from run to run by more than some of the gains: the
decoder's gate enable read -0.105 ns in rtl-4 and -0.715 ns in rtl-5 with
the same logic ahead of it, and sample_rst_n into the sample FIFO's reset
synchronizers read +0.287 ns in clean-2 and -0.337 ns in rtl-4.

3 Causes and fixes
==================

3.1 Claim queue scan read
-------------------------

The demodulator walks the queue through scan_index, and the queue registers
the selected entry in scan_entry. In clean-2 the bypass of a push into the
scanned entry reduced the 64 bits of push_select before the multiplexer's
select::

    0.957    3.275 v u_claim_queue.push_select[58]$_DFF_PN0_/Q
    0.906    4.181 v fanout12262/X (sg13g2_buf_2)
    ...
    0.861   10.479 v _207004_/Y (sg13g2_a22oi_1)
                    -0.897   slack (VIOLATED)

A binary push index (push_index, registered with push_select) now makes the
bypass a 6-bit compare. The next worst path (-0.109 ns in clean-2, -0.727 ns
in rtl-3) ran from the demodulator's scan_index flop in the east band through
the 64-way decode beside the queue. The demodulator now sends its own copies
of the scan pointer, binary and one-hot, each a flop of its own marked keep,
so that no decode stands ahead of the selection (rtl-4: -0.013 ns from
scan_one_hot). rtl-4's worst path into scan_entry then came from the
candidate write strobe, which reaches every unit and arrives at 6.7 ns, through
the 64-way reduction of each entry's stale bit (-0.115 ns). rtl-6 ANDs the
write into the stale bit after the selection, and its worst path into
scan_entry starts at scan_one_hot again (-0.077 ns).

rtl-5 tried a pipeline stage instead: the queue registered scan_index beside
its entries and the demodulator decided three cycles after its pointer. It
read -0.194 ns, because placement put the new register and scan_entry in the
centre column (read_index at x = 1,286 um, scan_entry at 1,028 um, the
queue's entries near 790 um), and the selection's last gate drove the wire to
the register (a221oi_1 with 63 fF and two wire buffers). rtl-6 goes back to
the copies of rtl-4.

3.2 Test pointer copy
---------------------

test_stale took the stale bit of the entry after the test pointer through the
64-way selection and then compared the selected candidate with a candidate
write (-0.045 ns on next_select[62] in clean-2). Each entry's own compare now
enters before the selection (rtl-4: +0.482 ns). test_claim keeps its 64-way
selection. In rtl-4 its register sat at x = 2,010 um, in the east band, 1.2 mm
from the entries, and the selection's output crossed the core through three
wire buffers (+0.053 to +0.168 ns).

3.3 Lane select broadcast
-------------------------

eco-17's worst path ran from u_slot_buffer.lane_select[3] through an inv_1
left with 409 fF to u_lane_seq.shift_data[45]. One select flop drove 64
multiplexer gates along its bank's channel. Each sample of the word now has
its own copy (16 flops), marked keep so that synthesis does not merge them.
The class has margin on every tree database (+1.9 to +3.5 ns); whether the
routed nets stay short was not run.

3.4 FRAG write pins
-------------------

The demodulator's byte enables are a compare of write_word with the boundary
byte, and its write enable carries the candidate write compare, both from the
east band into 64 byte-mask pins, A_WEN and A_MEN of FRAG0 and FRAG1 (-0.43 to
-0.556 ns after route in eco-10 and eco-12). The decoder now registers the
write enable and byte enables of each write beside its macro, one copy for
each macro, and the write reaches the pins a cycle later. The data and address
come from demodulator flops that hold for three cycles after the write
request, so they are not registered again. A_BM, A_WEN and A_MEN now start
at decoder flops (+4.0 to +6.7 ns on the tree databases). A_DIN still comes
straight from the demodulator's bits register, one flop to two pins.

3.5 Combiner erase and decoder gate
-----------------------------------

The erase decision compared the erased candidate with a candidate write after
the strength compare had chosen it (-0.286 ns in clean-2). The written terms
of the decision already exclude that candidate, so the compare is dropped
(rtl-4: +0.861 ns). The decoder's clock gate opened on its 32 sequence
compares against done_seq (-0.135 ns in clean-2). A slot becomes combined
only in the cycle after a request is entered or after done_seq moves, so the
gate now opens on those two pulses (done_seq_new from the combiner, one flop
on the free clock). The gate enable's next worst input was cand_write at the
end of its fan-out (-0.105 ns in rtl-4, -0.715 ns in rtl-5). rtl-6 opens the
gate on cand_command, which is high from the command's toggle until the table
takes it and so covers every cand_write. The decoder's gate is then not
among rtl-6's 461 endpoints under +0.6 ns, and the claim queue's gate, which
still takes cand_write, has the worst path of the session (-0.162 ns from
u_cand_table.state[1]). In rtl-6 erase_pending read -0.047 ns on the margin
compare of the finish cycle (second_strength to erase_pending).

3.6 Saved boundary byte
-----------------------

In rtl-3 the enable of the 384 saved_bits flops came through the candidate
write compare (-0.060 ns). The byte is now stored one cycle after its part's
last write, from the write's flops, which still hold then (rtl-4: +1.419 ns).

4 A repair margin at the tree stage
===================================

flow/cts.tcl repairs setup with a margin of 0, so every path that the repair
can mend ends near 0 and no RTL change alone brings the database to +0.5 ns.
A trial session (not part of the flow, nothing saved) ran the stage's setup
repair again on rtl-4's database with ``-setup_margin 0.5``. It ended at
+0.142 ns with no negative endpoint and 68 endpoints under +0.5 ns, in the
classes listed in the following table.

=====================================================  ==========  =========
Class                                                  Worst (ns)  Endpoints
=====================================================  ==========  =========
Claim queue scan read (scan_one_hot, cmd_index)        +0.142      5
Lane multipliers (mul_i, mul_sin, mul_cos to prod_*)   +0.192      3
Demodulator multiplier (select_first to product2)      +0.242      2
FRAG0, FRAG1 read (A_DOUT to rdata)                    +0.245      35
Test pointer copy (next_select to test_claim)          +0.372      2
Configuration reads (cfg_index to cfg_a_rate,          +0.396      2
freq_config)
SLOT0, SLOT2, SLOT3 and COMB read (A_DOUT to rdata)    +0.371      18
Combiner sum (new_sum to entry_sum)                    +0.473      1
=====================================================  ==========  =========

The same trial on rtl-5 ended at -0.240 ns on the decoder's gate enable. The
SRAM reads are fixed by the macro's clock to A_DOUT and the skew between A_CLK
and the output registers, not by the RTL. The lane multiply is one stage by
the timing plan (section 13 of the specification).

5 Function checks
=================

Every run of the sign-off command below used ``--only
lock,design,bench,coverage,mutants -j 3``. Their results are listed in the
following table.

=========  =======  ===================================================================
Run        Commit   Result
=========  =======  ===================================================================
so-rtl-4   4de7efb  lock FAIL, design, bench, coverage and mutants PASS; bench 17 of 17,
                    98.61% of lines, 98.01% of branches, 26 of 30 mutants over all
                    modules and 19 of 20 in control logic caught
so-rtl-6   674aa30  lock FAIL, design, bench, coverage and mutants PASS; bench 17 of 17,
                    98.61% of lines, 98.01% of branches, 27 of 30 mutants over all
                    modules (one more proved equivalent) and 19 of 20 in control logic
                    caught; size (on rtl-6's netlist) PASS with 91,966 logic cells
=========  =======  ===================================================================

lock fails because signoff/bdet.limits.toml lacks the die-area goal that the
locked copy now holds (``max = 4823140``, the outline fixed at RTL freeze);
the file was not changed here. The mutant draw moved with the edits: mutant
29 is now the lane sequencer's return_valid without reset, which survives
in both runs. return_valid loads issue_valid, which its own reset holds at 0,
on every clock, so the lost reset shows only before the first edge in reset.
The other survivors (6, 14, 112, and 19 in so-rtl-4) are those of rtl-2; in
so-rtl-6 mutant 19 (the combiner's end_parity without reset) was proved
equivalent. The survivor needs its reason in the testbench notes, which
belong to the testbench and were not edited here.

6 Open and not run
==================

The target of +0.5 ns on the tree database was not reached. Also open:

- the die outline: with the core sized from the synthesized area, rtl-6's
  cells give a die of 2,593.44 x 1,867.32 um against the frozen 2,588.16 x
  1,863.54 um; inside the frozen core they start at 52.26%;
- sample_rst_n into the sample FIFO's reset synchronizers (-0.337 ns in
  rtl-4), which depends on where placement puts those flops;
- fast hold after the tree stage in rtl-5 (-0.043 ns), on scan shift paths.

Not run on any of these databases: global and detailed route, gate-level
simulation, equivalence, power and idle power, clock insertion and the
floorplan rules check. The margin trial of section 4 was not repeated on
rtl-6.

What follows from these runs: a setup margin in the tree stage's repair; a
placement region that keeps the claim queue's and the candidate table's
registers in the west band, where the plan puts them (in rtl-5 read_index,
scan_entry[26] and cand_table.state[0] sat at x = 1,286, 1,028 and 1,635 um,
in the centre column, and in rtl-4 test_claim[2] sat at 2,010 um); and the
claim queue's clock gate on cand_command like the decoder's.

7 The mended RTL: rtl-7, place-15, so-rtl-7 and so-rtl-8
========================================================

The RTL of commits 132d08d to ad52777 and bd2b1e6 to 6d7d504 mends six
defects of the frozen RTL (specification section 14). Run rtl-7 is ``make
place check-floorplan early`` at df54818 with NUM_CORES 4, in an empty build
folder. Probe place-15 read clean-15's placement of the RTL before the mends
with the same report script (flow/report_place.tcl), so that the two compare.

==================================  =====================  =====================
Figure                              rtl-7 (df54818)        place-15 (4806b9c)
==================================  =====================  =====================
logic cells (size check)            94,985                 91,966
utilization at the start            53.18% (limit 54%)     n/a
region density after repair         0.537 / 0.494 / 0.541  n/a
setup at placement, no repair       -1.234 ns              -0.517 ns
endpoints under 0, worst pair       65 (u_demod to         1 (u_lane_array)
                                    u_demod)
hold at placement, no repair        -0.439 ns              -0.430 ns
floorplan rules, early sign-off     PASS, PASS             n/a
==================================  =====================  =====================

The worst path of rtl-7 runs from u_demod.scan_cand[1] through the compare
that detects a change of the decoder's busy candidate, the restart of the
scan, and a tree of buffers into all 64 u_demod.scan_one_hot flops (9.10 ns
against 7.86 ns). The next unit pairs are u_lane_array to itself (-0.975
ns), u_lane_array to u_cand_table (-0.857 ns), u_slot_writer (-0.700 ns),
u_demod to u_claim_queue (-0.687 ns), u_cand_table (-0.658 ns) and
u_axi_regs to u_claim_queue (-0.539 ns). These figures come before any
repair, at placement estimates. The flow's tree and global-route repairs were
not run on rtl-7.

so-rtl-7 ran ``signoff run signoff/bdet.toml --only
lock,design,size,bench,coverage,mutants -j 6`` at 2ee5d75, and so-rtl-8 the
same at 798d0b7, whose only change is a longer late_offsets case with a
candidate whose second packet lies four bins from its first:

=========  =======  ===================================================================
Run        Commit   Result
=========  =======  ===================================================================
so-rtl-7   2ee5d75  all six PASS; bench 17 of 17 (the runs took 52 s), 98.69% of lines,
                    97.91% of branches, 26 of 30 mutants over all modules (one proved
                    equivalent) and 19 of 20 in control logic; size 94,985 logic cells
so-rtl-8   798d0b7  all six PASS; bench 17 of 17 (49 s), coverage as so-rtl-7, 27 of 30
                    mutants over all modules and 19 of 20 in control logic
=========  =======  ===================================================================

Survivor 26 of so-rtl-7 held the combiner's running best through part 1 of
a packet whose earlier tests were held; the longer case catches it through
CAND_STATUS. The survivors 6, 14, 30 and 112 are those of the earlier draws
(the testbench notes, section 5). Sign-off notes that the bench's runs now
take over 40 s, which slows its gate-level simulation and mutants.

8 Timing of the mended RTL: rtl-8, gp-9 and so-rtl-9
====================================================

The paths of rtl-7 that the mends had lengthened were shortened without
moving a cycle, except the demodulator's restart after a decoder move
(specification section 14, bae693c to 90d8e4e). Run rtl-8 is ``make place
check-floorplan early`` at 73eb815 with NUM_CORES 4.

The global placer stopped on this netlist with GPL-0307 (divergence) at
iteration 370, and did so again when run a second time in the same session
after its start state was restored. Probe gp-9 ran the stage in a new
session with ``-max_phi_coef 1.03``, which converged at iteration 938. The
Makefile now runs the stage again in a new session with that setting when
the first session ends on GPL-0307 (2a8219f); in rtl-8 the retry converged
at iteration 942. The two retries differ only in the build folder's path, so
the placement also depends on the environment that the session starts in.

=================================  =====================  =====================  =====================
Figure                             rtl-8 (73eb815)        rtl-7 (df54818)        place-15 (4806b9c)
=================================  =====================  =====================  =====================
logic cells (size check)           94,572                 94,985                 91,966
utilization at the start           53.28% (limit 54%)     53.18%                 n/a
region density after repair        0.537 / 0.495 / 0.541  0.537 / 0.494 / 0.541  n/a
setup at placement, no repair      -0.306 ns              -1.234 ns              -0.517 ns
setup TNS at placement             -5.1 ns                -130.9 ns              -13.7 ns
hold at placement, no repair       -0.389 ns              -0.439 ns              -0.430 ns
global placement                   retry, 942 iterations  first session          first session
=================================  =====================  =====================  =====================

so-rtl-9 ran the function checks at 73eb815 (``--only
lock,design,size,bench,coverage,mutants -j 6``): all six PASS, bench 17 of
17 (the runs took 58 s), 98.71% of lines and 98.05% of branches, 26 of 30
mutants over all modules and 19 of 20 in control logic. The draw moved with
the RTL. Survivors 6, 14 and 111 (112 before) are those of the testbench
notes, section 5. Survivor 19 (the combiner's end_parity without reset) was
proved equivalent in so-rtl-6 to so-rtl-8 and was not here. Survivor 9 is
new: the slot writer's flag that channel 2 has had a slot since the core
reset, inverted.

so-rtl-10 ran the same checks at 6645212, after a test for survivor 9
(SLOT_ERRORS checks in reset_core and reset_sample): all six PASS, 98.98%
of lines and 98.36% of branches, 27 of 30 mutants over all modules and 19
of 20 in control logic. Survivors 6, 14, 19 and 111 are those of the
testbench notes, section 5.
