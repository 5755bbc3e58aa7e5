=====================
bdet function records
=====================

1 The hang after a candidate write during decode
================================================

A probe of the testbench (a copy of the bench, not committed) rewrote
candidate 4 of the light case when its first packet header came out. The
frozen RTL (commit 90a41df) hung: the watchdog fired after 400,000 core
cycles with smp_ready low. The write had set the demodulator's owner parity
of the candidate to 0, and the release of the packet that the decoder was
still sending then flipped it to 1. The new burst's claims carry parity 0,
so none of them became eligible, their slot halves were never freed and the
slot writer stopped taking samples. The interface document (where requests
meet) says that the started packet is finished and that the new burst
starts in the next slot time.

Commit 3f4836d adds the case to the bench's rewrite run: candidate 2 is
written while the decoder sends its first packet, the started packet must
come out whole, the new burst's packet must equal the model's with its
parity started again at 0, and no sample may wait more than 262,144 core
cycles. On the frozen RTL the run fails::

    BENCH FAIL rewrite at 3685352.1 ns, core cycle 435106: smp_ready low for
    262144 core cycles with sample 28702 offered, 3 packets since candidate 2
    was written during its packet at core cycle 115301

Commit e1f3c7c gives the decoder one register that marks a packet whose
candidate was written during its decode. Such a packet is still sent, but
its end neither releases the owner parity nor clears the erasure flags,
which the write has already set for the new burst. The specification's
sections 4.8 and 4.9 say so (commit 85cd2c9). The rewrite run then reads::

    CHECK   rewrite during packet    ok candidate 2 answered at word 3, 1 of 1
    new packets exact, longest sample wait 2320 core cycles

2 Runs of the function checks
=============================

Both runs used the sign-off command with --only on commit 85cd2c9 (RTL of
e1f3c7c), beside the flow runs of this pass.

=====  =======================================  ============================================
Run    Checks                                   Result
=====  =======================================  ============================================
rtl-1  lock, design, bench, coverage            PASS; bench 17 of 17 items, coverage 98.57%
                                                of lines and 97.83% of branches
rtl-2  lock, design, bench, coverage, mutants   PASS; 27 of 30 mutants over all modules and
                                                19 of 20 in control logic caught, bench runs
                                                31.5 s in all
=====  =======================================  ============================================

The four survivors (6, 14, 19 and 112 of the default draw) change nothing at
the ports, for the reasons that tb/README.rst gives. Gate-level simulation,
equivalence and every layout check were not run on the fixed RTL.

3 The sky130 reference on every bench run
=========================================

The exit criterion asks the sky130 netlist, synthesized at 80 MHz, to pass
the block testbench. Until now only the workload ran on it, in the packet
comparison. The own check ``make sky130-bench`` (scripts/ref_bench.sh) now
runs every run of the bench's sign-off entry on the fanout-buffered reference
netlist (build/own/sky130/bdet_sky130.v, 103,828 cells), each from an
all-zero and an all-one start, at the IHP clock periods. ``make ref-compare``
keeps the cycle-for-cycle comparison on the workload and now reads the same
buffered netlist (it read the synthesized netlist before buffering). Both
share one Verilator build of each netlist.

The first attempt (tests-1) simulated the kit's own sky130_fd_sc_hd
functional models. Every run with claims hung::

    BENCH FAIL workload at 7234426.0 ns, core cycle 854123: watchdog: no
    transfer on any port for 400000 core cycles (12309 samples sent,
    smp_valid 1, smp_ready 0, 0 packets, pkt_valid 0, pkt_ready 1)

The cause is the simulator, not the netlist. Those models build each flop
from a sequential primitive, and Verilator 5.046 updates a primitive's
output at once. A shift register of two sky130_fd_sc_hd__dfrtp_1 cells moved
a bit through both flops on one edge (b = 1 one ns after the first edge, 0
with the Liberty models). The check therefore keeps the cells that Yosys
writes from the kit's typical Liberty, as the comparison did before, with
the clock gates of scripts/scan_shift_cells.v. Icarus, which schedules such
primitives as written, was not tried on the full netlist.

4 The surviving mutants
=======================

The four survivors of rtl-2 were traced to the specification. Only one of
them changes specified behaviour: mutant 6 (the decoder's clock-gate test
pin inverted) runs the decoder's clock in every idle cycle and leaves the
gate closed in test mode, against the specification's clock gating (section
11) and its rule that test_mode opens every gate (section 2.3). The bench
cannot show it, because sign-off holds the bench to the ports and the
decoder's ports behave the same. The own check ``make clock-gates``
(scripts/clock_gates.sh) runs the bench's idle and axi_order runs on the RTL
with an edge counter bound into every bdet_clock_gate. On a copy of the RTL
with the decoder's test_en inverted, as mutant 6 does, it fails::

    CLOCK_GATES clock_gates_tb.bench.dut.u_erasure_dec.u_gate gave 315033 edges in idle
    CLOCK_GATES clock_gates_tb.bench.dut.u_erasure_dec.u_gate passed 21 of 52864 edges in test mode
    CLOCK_GATES FAIL: 2 problems over 26 gates

Mutants 14, 19 and 112 change nothing that the specification states or
that a port shows, for the reasons in tb/README.rst. The bench and the
design were left as they were, so sign-off's count is rtl-2's.

5 Runs of the reference and survivor checks
===========================================

The runs of this work are listed in the following table. tests-1 ran on a
draft of the scripts, and the others on the commits named. The reference
netlist was synthesized from the RTL of commit e1f3c7c and is identical to
clean-2's.

=======  =======  ===========================================  ==============================================
Run      Commit   What ran                                     Result
=======  =======  ===========================================  ==============================================
tests-1  draft    sky130-bench with the kit's functional       FAIL, stopped: workload and overload hung
                  models                                       after 12,309 samples (idle passed, 92 s a run)
tests-2  8f54825  ``make sky130-bench``                        PASS, 24 of 24 runs, 184 s for the runs,
                                                               338 s for the build
tests-3  2c0f8a7  ``make clock-gates``                         PASS, 14 of 26 gates still in idle, 26 open in
                                                               test mode, 110 s with the build
tests-4  2c0f8a7  clock-gates on a copy of the RTL with the    FAIL as intended: 315,033 idle edges and 21 of
                  decoder's test_en inverted (mutant 6)        52,864 test-mode edges at the decoder's gate
tests-5  8f54825  ``make ref-compare``                         PASS, 75 words equal cycle for cycle, 349 s for
                                                               the IHP build
tests-6  2c0f8a7  ``signoff run --only                         PARTIAL, all four pass: bench 17 of 17 items
                  design,bench,coverage,mutants -j 3``         (runs 27.0 s), coverage 98.57% of lines and
                                                               97.83% of branches, mutants 27 of 30 and 19
                                                               of 20 caught, 16.4 min
tests-7  2c0f8a7  sky130-bench and ref-compare on a reference  FAIL as intended: 20 of 24 runs failed (idle
                  netlist with one gate changed                and axi_order passed), no packet word
tests-8  440ccae  ``make sky130 sky130-bench ref-compare       PASS, 2.043 ns setup slack at the slow corner
                  clock-gates``                                (estimate), 24 of 24 runs in 163 s, 75 words
                                                               equal, clock gates as in tests-3
tests-9  faaf70e  ``make sky130-bench clock-gates``            PASS, 24 of 24 runs in 162 s, clock gates as
                  after a tidy of ref_bench.sh                 in tests-3
=======  =======  ===========================================  ==============================================

The changed gate of tests-7 is the sky130_fd_sc_hd__o21ai_0 cell _128778_,
which drives the D pin of the decoder's CRC register bit 3, made a
sky130_fd_sc_hd__a21oi_1 with the same pins. Every packet then fails its CRC
and is dropped, so the bench reports each one as missing::

    REF_BENCH test-workload_zeros: ERROR   8766150.3 ns: packet 1 of candidate 13 never came
    REF_BENCH FAIL: 20 of 24 runs failed on build/bad/bdet_sky130_gate.v
    REF_COMPARE FAIL: bench failed on sky130_zeros, bench failed on sky130_ones,
    sky130_zeros packet words differ, sky130_ones packet words differ (75 IHP packet words on +test=workload)

The figures before and after this work are compared in the following table.

================================  =======================  ==========================
Item                              Before (clean-2, rtl-2)  After (tests-6, tests-8)
================================  =======================  ==========================
Bench runs on the sky130 netlist  workload only, 2 starts  all 12, 2 starts each
Netlist simulated and compared    synthesized, unbuffered  buffered reference netlist
Survivor 6 shown failing          no                       by clock-gates (own check)
Mutants caught, all modules       27 of 30                 27 of 30
Mutants caught, control logic     19 of 20                 19 of 20
Bench runs on the RTL, in all     31.5 s                   27.0 s
================================  =======================  ==========================

The bench itself is unchanged, so the shorter run time comes from the
machine's load.

Not run: gate-level simulation of the IHP netlists and equivalence, which
belong to sign-off's gatesim and equiv checks, and the sky130 runs at the
reference's own 12.5 ns period. The mutant figures hold for the RTL of
commit e1f3c7c, on which the draw was made, and must be taken again on any
later RTL. Survivor 6 still counts as a survivor in sign-off, because the
edge counts live in an own check and not in the bench.
