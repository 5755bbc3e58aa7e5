====================================
Runs cts-1 to cts-4: clock insertion
====================================

The clock tree is built by flow/cts.tcl. The specification limits the
insertion at every register clock pin to 2.7 ns at the slow corner, and plans
1.0 ns from the root to the clock gates. Insertion is the latency midway
between the early and late arrival, as the port budgets use it, with
placement parasitics.

1 Results
=========

The runs are listed in the following table. Times are in ns at the slow
corner (1.08 V, 125 C), fast corner figures in parentheses.

=======  =======  ===============  =======================  ======  ===========  ===========
Run      Flow     Placed database  core_clk min/mean/max    Skew    Clock gates  SRAM A_CLK
=======  =======  ===============  =======================  ======  ===========  ===========
cts-1    6e739d0  07d6d9e          2.379 / 2.641 / 2.865    0.486   1.08 - 2.07  2.55 - 2.86
                                   (1.131 / 1.386 / 1.591)
cts-2    b498371  07d6d9e          2.013 / 2.408 / 2.676    0.663   0.90 - 1.86  2.19 - 2.58
                                   (1.039 / 1.208 / 1.441)
cts-3    b498371  ddf20db          1.981 / 2.341 / 2.592    0.611   0.86 - 1.82  2.22 - 2.70
                                   (1.027 / 1.180 / 1.456)
=======  =======  ===============  =======================  ======  ===========  ===========

axi_clk (2.62 ns at most) and sample_clk (1.21 ns at most) stay inside the
limit in these three runs. The SRAM clock pins are macro pins and do not count
toward the limit.

2 cts-1
=======

The tree of the earlier flow put core_clk 0.17 ns over the limit. A full
clock path to the latest register shows where the time went::

    0.21    0.21 ^ core_clk (in)
    0.22    0.43 ^ delaybuf_26_core_clk/X (sg13g2_buf_16)
    ...
    0.11    1.30 ^ delaybuf_34_core_clk/X (sg13g2_buf_16)
    0.11    1.40 ^ clkbuf_regs_0_core_clk/X (sg13g2_buf_16)
    ...
    0.40    2.94 ^ clkbuf_leaf_87_core_clk_regs/X (sg13g2_buf_16)

The tree builder balances the register tree and each gated branch against the
deepest gated branch (the combiner, 1,563 sinks under one gate, eight buffer
levels). It did so with chains of buf_16 delay cells: nine at the root of the
ungated register tree and up to nine in front of the slot-bank gates, about
1.0 ns each. The slot-bank gates were late for that reason and not because
of their distance from the root. The padding overshot, so every branch ended
above the combiner's own 2.37 ns. The builder's -delay_buffer_derate 0 did
not remove the chains on this version.

The port itself was a second cause. The SDC drives it with sg13g2_buf_4, and
it carried 900 um of wire to the gate tree's first buffer at the core centre
(0.59 ns to that buffer's output).

The SRAM clock pins hung on the nearest existing leaf net with room, up to
347 um away, which gave -0.6 ns of hold at the SRAM address pins at global
route. Setup repair was left out of this run, and setup stood at -15.74 ns.
Its worst path is the demodulator's state decode through eight buf_1 fanout
buffers of 0.6 to 0.9 ns each (26.09 ns arrival at u_demod.frag[0]), a
placement and RTL matter rather than a clock one.

3 cts-2
=======

The fix has four parts in flow/cts.tcl:

* the builder's delaybuf chains are removed right after the tree is built
  (35 buffers),
* a buf_16 root buffer sits just inside the north edge below the clock pin,
* each early branch (a clock gate, or the ungated register tree) gets buf_4
  stages in front of it until its latest register is within 0.1 ns of the
  latest register overall, with the target fixed before the first round,
* each SRAM clock pin gets its own buf_8 leaf beside the pin, driven from the
  parent of the nearest leaf buffer of its own branch.

With the chains gone the gates are reached at 0.97 to 1.20 ns and the tree
tops out at 2.75 ns before the root buffer. Balancing added 69 stages. The
figures in the table are from a fresh session on the saved database.

The stage's own report (4_cts.rpt) read every core_clk arrival about 0.25 ns
later than a fresh session on the same database (2.301 / 2.652 / 2.923 ns).
That is the port's delay before the root buffer (0.29 ns against 0.03 ns in
the fresh session), so the session most likely keeps the port net's old load
after the odb edit that moves its loads to the root buffer. A test that
removed and re-inserted a balance buffer inside the tree gave identical
figures in one session, so the other edits are read correctly. The offset is
uniform and does not change the core_clk balancing, which is relative, but
the axi_clk balancing compares against core registers and so gives axi_clk
about 0.25 ns too much delay (2.60 ns). The root buffer should go in through
insert_buffer, which keeps the timer's view of the port net current.

Not checked in this run: setup and hold repair, which were left out to judge
the tree alone.

4 cts-3
=======

cts-3 is the same flow through make (make cts) on the placed database of the
second RTL timing round, which was synthesized after commit ddf20db (92,605
cells, placed WNS -7.17 ns). It took 978 s on 4 threads, most of it in the
two rounds of balancing and in setup repair. The builder inserted 32 delay
buffers, which were removed, and balancing added 59 stages. Setup repair
after the tree, at both corners, and hold repair to a 30 ps margin gave the
following result.

======  ==================  ==================  =================
Corner  Setup WNS (ns)      Setup TNS (ns)      Hold WNS (ns)
======  ==================  ==================  =================
slow    -7.319 to -2.306    -1,102.8 to -13.2   0.071
fast    2.763               0                   -0.031
======  ==================  ==================  =================

Hold repair inserted 586 buffers. The worst hold path before repair was at
the SLOT3 data input (-0.654 ns), the macro that ended farthest from a leaf
of its own branch: the parent net of its new leaf buffer is 1,114 um away,
and its A_CLK arrives at 2.70 ns. The fast corner keeps 31 ps of hold
violation on five endpoints (TNS -0.15 ns), which the repair at global route
takes up. At the end of the stage the session and a fresh session agree on
every figure. axi_clk registers average 2.56 ns against 2.35 ns for the core
registers that they exchange data with, the 0.2 ns left from the offset
described under cts-2.

5 cts-4
=======

A third placed database (third RTL timing round) landed during the global
route of cts-3, and make ran the tree again on it. The stage stopped after
the tree was built::

    Error: cts.tcl, 197 no leaf parent of u_slot_buffer.g_bank\[1\].u_gate.gclk
        has room for u_slot_buffer.u_slot1.u_macro/A_CLK

Every leaf buffer of the slot bank 1 branch had a parent net with eight
sinks. The SRAM leaf buffer now climbs the branch to the first tree net with
room, and make cts ran again on that database (about 13 minutes). The same
figures came from the stage report and from a fresh session, as listed in
the following table.

==========  =====================  =====================  ===========
Clock       Slow min/mean/max      Fast min/mean/max      Slow skew
==========  =====================  =====================  ===========
core_clk    2.287 / 2.545 / 2.731  1.139 / 1.268 / 1.512  0.443
axi_clk     2.499 / 2.949 / 3.057  1.081 / 1.305 / 1.387  0.557
sample_clk  1.054 / 1.617 / 1.663  0.623 / 0.885 / 0.909  0.608
==========  =====================  =====================  ===========

Setup after repair is -0.358 ns (TNS -0.77 ns) at the slow corner and met at
the fast one. Hold is -0.010 ns at the slow corner and -0.037 ns at the fast
one.

core_clk misses the limit by 31 ps and axi_clk by 0.36 ns. This round has 26
clock gates instead of 18, among them two in the AXI registers and three in
the slot writer, reached at up to 2.08 ns, and the balancing target followed
the latest of them. axi_clk now runs through gates of its own and was already
0.38 ns behind the core registers that it exchanges data with, yet its root
balancing still added three delay cells. Both need work before routing: the
axi_clk delay loop must compare fresh latencies, and the late gates must sit
closer to the trunk.

6 cts-5 to cts-7
================

The earlier trees were built and balanced on the kit's default clock wire
RC (2.49 ohm/um), while the tree nets above the leaves are routed on Metal4
and Metal5 (about 0.66 ohm/um). The same tree measured 2.57 ns on the
Metal4/Metal5 RC and 3.23 ns on the default. The clock estimate now takes
the Metal4/Metal5 RC, and the builder spaces its buffers 400 um apart, which
drops one or two buf_16 stages on every long segment. The clock gates are
reached at 0.79 to 0.85 ns before balancing, because the builder places each
gate at its branch centre. The late gates of cts-4 were late because of the
balance buffers in front of them.

SLOT3 sits 1 mm from the registers of its bank. Its leaf buffer hung on the
gate output, and the gate cell drove the 1 mm stub for its whole branch
(2.46 ns). A buf_16 now goes beside the parent's driver whenever the stub is
longer than 150 um. The root buffer goes in through insert_buffer. The
ungated axi_clk registers are balanced to its gated ones, and its root delay
compares fresh latencies. A second setup pass follows hold repair, since
hold buffers and legalization took setup from -0.29 to -0.52 ns.

The three runs used the placed database of place-6 (commit 8144df1) with
flow/cts.tcl as committed in be59a9b for cts-7. The results are listed in
the following table. Times are in ns at the slow corner with placement
parasitics, and each figure was also read in a fresh session on the saved
database.

======  ====================================  =====================  =====================  ==========  ======  =========  ============
Run     Change                                core_clk min/mean/max  axi_clk min/mean/max   sample max  Skew    Setup WNS  Hold slow/fast
======  ====================================  =====================  =====================  ==========  ======  =========  ============
cts-5   Metal4/5 RC, 400 um, SRAM stub,       1.544 / 1.815 / 2.005  1.686 / 1.841 / 1.885  1.360       0.460   -0.522     0.048 / 0.020
        axi_clk branches
cts-6   sample_clk balanced, second setup     same                   same                   1.741       0.460   -0.335     0.048 / 0.020
        pass
cts-7   sample_clk balancing out              1.544 / 1.815 / 2.005  1.686 / 1.841 / 1.885  1.360       0.460   -0.335     0.048 / 0.020
======  ====================================  =====================  =====================  ==========  ======  =========  ============

The latest late arrival at any register or macro clock pin of cts-7 is
2.105 ns for core_clk, 1.979 ns for axi_clk and 1.428 ns for sample_clk. On
the kit's default clock RC the same database gives 2.613, 2.047 and 1.746 ns.
The ungated sample_clk registers and the storage gate share the buf_16 under
the port, so the balance buffers of cts-6 delayed both branches by 0.38 ns,
and sample_clk is left unbalanced. The worst setup path is 8.3 ns of
demodulator logic into u_demod.step_count[6], the path that commit df5f3ba
takes out of the RTL.

The project's clock insertion script counts the SRAM clock pins as sinks,
which is stricter than the earlier sections of this record assumed. Not
checked in these runs: the insertion on global-route or routed parasitics.
A global route of the cts-5 database did not finish within 25 minutes.

7 cts-10 to cts-13
==================

The insertion check failed on clean-2 at 2.890 ns for core_clk, and
sign-off failed its sample_clk port skew at 0.848 ns. On clean-2's routed
database the 26 latest sinks were all fragment-store read registers, behind
a tree net of the erasure decoder that fed leaf buffers on both sides of
FRAG0. The tree builder had grouped them as if a wire could cross the macro
north to south, and the routed net came to 0.46 pF against 0.19 pF on the
tree's estimate (0.263 ns of wire against 0.046). The tree's wire estimate
was also half the extraction's capacitance (runs/correlation.rst), so
every branch came out later after the route than the balancing had seen.

Three changes were made to flow/cts.tcl. A tree buffer that its driver
reaches only around a macro moves to the driver of the same level and
branch with the shortest route to it. The ungated sample_clk registers get
their delay on their own leaf nets, below the buffer that they share with
the storage gate. The latest core_clk branch moves up the trunk, one level
at a time, while that gains more than 20 ps, before the branches are
balanced. The wire values of flow/parasitics.tcl replace the Metal4/Metal5
clock estimate.

The runs are listed in the following table. Times are in ns at the slow
corner with placement parasitics after the stage's repair. cts-10 to
cts-12 start from clean-2's placed database, cts-13 from that of grt-1,
whose tree stage ran with the first two changes only.

=======  ======================================  ======================  =============  =========  ==============
Run      Change                                  core_clk min/mean/max   sample spread  Setup WNS  Hold slow/fast
=======  ======================================  ======================  =============  =========  ==============
clean-2  (reference, kit's estimate)             1.707 / 1.897 / 2.133   0.697          -0.838     0.048 / 0.027
cts-10   every buffer to its nearest driver,     1.705 / 2.352 / 2.804   0.185          -0.988     -0.140 / -0.036
         sample_clk leaves
cts-11   buffers around a macro only             stopped for cts-12      n/a            n/a        n/a
cts-12   as cts-11, fitted wire values           2.063 / 2.319 / 2.543   0.214          -1.338     0.171 / 0.007
grt-1    as cts-12, grt-1's placement            2.056 / 2.428 / 2.680   0.251          -1.206     -0.011 / -0.026
cts-13   latest branches lifted                  1.691 / 2.120 / 2.370   0.251          -1.346     0.073 / -0.007
=======  ======================================  ======================  =============  =========  ==============

Moving every buffer to its nearest driver (cts-10) also moved the trunk's
loads and slowed it by 0.35 ns at every gate, so only buffers that their
driver reaches around a macro move (8 in cts-12, 10 in grt-1, all in the
erasure decoder's branch, 4,070 and 6,247 um of route saved). The latest
late arrival at any register or SRAM clock pin, which the insertion check
reads, was 2.670 ns in cts-12, 2.814 ns in grt-1 and 2.488 ns in cts-13. In
cts-13 eight lifts took the combiner's branch from 2.914 to 2.252 ns (three
levels up, onto the root buffer's net), the erasure decoder's from 2.704 to
2.340 ns and the lane sequencer's, the demodulator's and the candidate
table's by 0.17 to 0.33 ns. The mean arrival, which the port budgets count
from, fell from 2.428 to 2.120 ns.

A pass that removes a tree level wherever every driver above it could take
that level's loads within the fanout limit and a 400 um span was tried on
cts-12's tree and removed nothing: the builder's upper levels span 430 to
1,760 um, and its leaf drivers already carry eight registers each.

Not checked in these runs: the insertion on routed parasitics (grt-1's
route), and sample_clk's port skew as sign-off measures it.
