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
