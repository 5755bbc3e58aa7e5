=======================
bdet integration notes
=======================

1 Design
========

bdet is delivered to the chip as one hard block on IHP SG13G2. It holds
94,572 logic cells (so-28's size check, buffers and ties aside) and seven
RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs,
runs its core at 118 MHz (8.47 ns) and has three clocks, three resets, a
sample port on the west edge, a packet port on the east edge, an AXI4-Lite
slave on the north edge and eight scan chains on the south edge. The ports and
registers are specified in the interface document, and the function in the
specification.

The figures below come from the final database of run clean-17
(eco_clock), unless a table names another run. clean-17 is ``make
signoff`` of the current flow from a clean checkout, and its sign-off run
so-28 passed every check that applies (SIGNOFF PASS). The runs are listed
in the following table.

=========  =======  ==============================================================
Run        Commit   What it made
=========  =======  ==============================================================
clean-17   bf7d048  ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
                    through the three ordinary and two closing ECO rounds
                    (eco_best, a copy of 11_eco) and the clock stage eco_clock
                    on eco_best, which gives the final database; its global
                    route ran at d876180, which differs from bf7d048 in a
                    comment only
so-28      bf7d048  ``signoff run signoff/bdet.toml -D final=eco_clock``, the
                    sign-off run on clean-17's final database
integ-10   bf7d048  scripts/integration_figures.sh on clean-17's eco_clock.odb
                    and its slow, typical and fast extraction, one corner a
                    session, one thread
handoff-6  bf7d048  ``make views`` and ``make views-check`` in the same clone
                    after clean-17
=========  =======  ==============================================================

The own checks of ``make own-checks`` were run one by one on clean-17.
check-floorplan, xcheck, clock-gates, sky130, sky130-bench and ref-compare
ran beside the route and the first ECO round, and clock-insertion,
idle-power and scan-shift ran on the final database, the first two with
so-28's extraction. All nine passed.

No sign-off miss is open on clean-17, and signoff/pending holds no row.
The README lists the design's known limits, and a later build will move
the figures of this document. The figures are made again by running the script on a later
database, which writes build/integration/figures.txt::

    scripts/integration_figures.sh build/flow

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the south-west corner of the
die. Its outline and the SRAM placements are listed in the following table
(run integ-10, coordinates in um).

=============  ===========  ==============================  ================
Object         Orientation  Lower left to upper right       Role
=============  ===========  ==============================  ================
Die                         (0, 0) to (2,588.16, 1,863.54)
Core                        (20.16, 22.68) to               rows
                            (2,568.00, 1,840.86)
SLOT0          MX           (20.16, 22.68) to               slot buffer
                            (804.64, 214.02)
SLOT1          MX           (20.16, 294.84) to              slot buffer
                            (804.64, 486.18)
SLOT2          R0           (20.16, 1,375.92) to            slot buffer
                            (804.64, 1,567.26)
SLOT3          R0           (20.16, 1,648.08) to            slot buffer
                            (804.64, 1,839.42)
FRAG0          R0           (1,783.20, 1,375.92) to         fragment store
                            (2,567.68, 1,567.26)
FRAG1          R0           (1,783.20, 1,648.08) to         fragment store
                            (2,567.68, 1,839.42)
COMB           MX           (1,783.20, 22.68) to            metric store
                            (2,567.68, 214.02)
=============  ===========  ==============================  ================

The SRAM instances are u_slot_buffer.u_slot{0..3}.u_macro,
u_erasure_dec.u_frag{0,1}.u_macro and u_lane_array.u_combiner.u_comb.u_macro.

2.2 Pins by edge
----------------

The block has 221 signal pins (104 inputs, 117 outputs) and the two supply
pins of section 3. Every signal pin is a 0.72 x 0.20 um rectangle at the die
edge, on Metal3 on the west and east edges and on Metal4 on the north and
south edges. The pins by edge are listed in the following table (run
integ-10). Positions are the pin centres along the edge, in um from the
south-west corner.

=====  ======  =====================================  ====  =====================
Edge   Layer   Ports                                  Pins  Position
=====  ======  =====================================  ====  =====================
West   Metal3  smp_valid, smp_ready, smp_i[7:0],      24    y 922.32 to 941.64
               smp_q[7:0], smp_chan[3:0],
               smp_slot_start, sample_rst_n
East   Metal3  pkt_valid, pkt_ready, pkt_data[63:0],  68    y 903.84 to 960.12
               pkt_first, pkt_last
North  Metal4  sample_clk                             1     x 824.64
North  Metal4  core_rst_n                             1     x 1,269.12
North  Metal4  axi_rst_n                              1     x 1,293.12
North  Metal4  core_clk                               1     x 1,294.08
North  Metal4  axi_clk                                1     x 1,338.24
North  Metal4  s_axi_* except the nine below          97    x 1,246.08 to 1,342.08
North  Metal4  s_axi_wdata[31:24], s_axi_wstrb[3]     9     x 1,745.28 to 1,752.96
South  Metal4  scan_in[7:0], scan_out[7:0]            16    x 815.04 to 829.44
South  Metal4  scan_en                                1     x 1,293.12
South  Metal4  test_mode                              1     x 1,294.08
=====  ======  =====================================  ====  =====================

The bits of a bus are not in index order along the edge, because the pin
placer orders them by their connections inside. The PIN lines of integ-10's
figures.txt give the edge, layer and position of every pin, and the hand-off
includes a pin-order file (section 11). s_axi_wdata[31:24] and
s_axi_wstrb[3] have no load inside the block, because no register has a
writable bit above bit 23, but the chip must still drive them. Along the south edge the scan pins run in
chain order, scan_in[k] at 815.04 + 1.92 k um and scan_out[k] 0.96 um east
of it.

2.3 Port cells
--------------

Every output is driven by an sg13g2_buf_1, and every input that has a load
enters one buffer or delay cell. The nine inputs without a load (section
2.2) enter no cell. The cells behind the pins are listed in the following
table (run integ-10, ports read from eco_clock.v).

========================  =====================================================
Cell                      Pins
========================  =====================================================
sg13g2_buf_16             core_clk, sample_clk
sg13g2_buf_4              axi_clk
sg13g2_dlygate4sd3_1      scan_in[1], scan_in[2]
sg13g2_buf_1              90 other inputs with a load, and all 117 outputs
sg13g2_antennanp          diodes on scan_in[0], scan_in[2] and scan_in[5]
                          (two each)
========================  =====================================================

3 Power
=======

3.1 Supply pins and grid
------------------------

The block has one supply, VDD at 1.2 V with VSS, which feeds the standard
cells and the SRAMs' VDD! and VDDARRAY! alike. Its supply pins are the
vertical TopMetal1 straps of its grid, each running nearly the full height
of the die. They are listed in the following table (run integ-10, x in um).

===  =================================  ===========  ===================
Net  Shapes                             Width        y
===  =================================  ===========  ===================
VDD  17 straps, x 132.46 to 2,551.66    2.2 um       8.68 to 1,854.86
     at a pitch of 151.2 um
VDD  ring sides at x 6.16 and 2,577.00  5.0 um       8.68 to 1,854.86
VSS  17 straps, x 56.86 to 2,476.06     2.2 um       8.68 to 1,854.86
     at a pitch of 151.2 um
VSS  ring sides at x 13.16 and          5.0 um       15.68 to 1,847.86
     2,570.00
===  =================================  ===========  ===================

Below the pins the grid holds Metal1 rails along the rows, Metal5 straps
2.0 um wide every 75.6 um over the SRAMs, which cross the SRAMs' Metal4
supply stripes, and the north and south sides of the core ring on Metal5.
TopMetal2 holds no shape of the block, and signals are routed on Metal1 to
Metal5 only (so-28 found no net above Metal5 and none above TopMetal1).
The chip connects its TopMetal2 grid to the block with TopVia2 onto the
TopMetal1 straps, anywhere along their length, and should reach every strap
of both nets. so-28 computed the
drop with ideal supplies on all 19 shapes of each net, so a chip grid that
leaves straps unconnected gives a larger drop inside the block than the
figure below.

3.2 IR-drop share
-----------------

The drops of the chip grid and of the block add, so the limit is shared.
The block's share is the specification's limit of 3% per rail (36 mV at
1.2 V), from its TopMetal1 pins to its cells. The chip's own grid, up to
those pins, must fit in what the chip's limit leaves after that 3%. The
block's figures are listed in the following table (run so-28, static
analysis with ideal supplies at the pins).

====================  ===========================================
Figure                Value
====================  ===========================================
Power, workload       34.22 mW (typical corner, func mode, bench
                      run +test=workload)
Drop, VDD             1.13 mV (0.094%)
Drop, VSS             1.00 mV (0.083%)
====================  ===========================================

The power figure uses activity from a zero-delay simulation, so it leaves
out glitch power.

4 Clocks
========

4.1 Clocks at the pins
----------------------

The block takes three clocks, which are listed in the following table.

==========  ==========  ========  ==============================================
Clock       func        shift     Source and relation
==========  ==========  ========  ==============================================
core_clk    8.47 ns     40 ns     chip clock
axi_clk     16.94 ns    40 ns     core_clk divided by 2 outside the block,
                                  rising edges aligned at the pins
sample_clk  25.0 ns     40 ns     channelizer, asynchronous to both
==========  ==========  ========  ==============================================

Every path between axi_clk and core_clk is timed as a synchronous path, with
no synchronizer. The constraints declare axi_clk as a generated clock of the
core_clk pin, divided by 2, with no offset between the two pins. Every
rising edge of axi_clk must therefore reach its pin together with a rising
edge of core_clk at the core_clk pin. An offset between the two pins is not
in the block's analysis and comes out of the slack of the crossing paths
(section 4.2).

4.2 Core and AXI crossing
-------------------------

The worst slack of the paths between core_clk and axi_clk is listed in the
following table (run integ-10, func mode, in ns, uncertainty included).

===========================  ======  ======  ======
Paths                        slow    typ     fast
===========================  ======  ======  ======
core_clk to axi_clk, setup   3.004   5.092   6.284
core_clk to axi_clk, hold    0.714   0.443   0.284
axi_clk to core_clk, setup   0.277   3.648   5.339
axi_clk to core_clk, hold    0.496   0.265   0.132
===========================  ======  ======  ======

An axi_clk edge that arrives late against core_clk costs the core-to-AXI
hold paths and the AXI-to-core setup paths. One that arrives early costs
the core-to-AXI setup paths and the AXI-to-core hold paths. On this
database the chip may let axi_clk arrive at most 0.132 ns early (fast
corner, AXI-to-core hold) and at most 0.277 ns late (slow corner,
AXI-to-core setup). The late bound is set by the path from
cmd_queue_index[1] of the AXI slave to scan_entry[31] of the claim queue,
and the early bound by the path from cmd_toggle of the AXI slave to
cmd_ack_toggle of the candidate table.
A divider that launches axi_clk from a core_clk edge must have its delay
balanced against the core_clk path to the block.

4.3 Insertion delay
-------------------

The delay from each clock pin to the block's register and SRAM clock pins
is listed in the following table (run integ-10, late rising arrival, func
mode, in ns). The reference is the mean arrival at the registers, midway
between early and late and without the SRAMs, from which the port budgets
of section 6 count.

==========  ======  ======  ========  =====  ======  =========
Clock       Corner  Sinks   Earliest  Mean   Latest  Reference
==========  ======  ======  ========  =====  ======  =========
core_clk    slow    13352   1.449     1.959  2.228   1.866
axi_clk     slow    174     1.849     1.999  2.067   1.904
sample_clk  slow    358     1.348     1.477  1.492   1.407
core_clk    typ     13352   0.970     1.290  1.475   1.229
axi_clk     typ     174     1.164     1.276  1.320   1.215
sample_clk  typ     358     0.874     0.956  0.971   0.911
core_clk    fast    13352   0.682     0.901  1.036   0.858
axi_clk     fast    174     0.791     0.869  0.898   0.828
sample_clk  fast    358     0.594     0.652  0.665   0.621
==========  ======  ======  ========  =====  ======  =========

For its clock balancing the chip should take the reference as the block's
insertion delay at each pin, so that the chip's registers on the block's
ports are clocked together with the block's mean register. On clean-17's
final database core_clk's latest sink reads 2.228 ns at the slow corner on
the clock stage's own extraction (integ-10), and the own check
clock-insertion reads 2.259 ns on so-28's extraction, within the
specification's 2.7 ns.

4.4 Port skew
-------------

The clock arrivals at the registers that capture from an input or launch to
an output are listed in the following table (run integ-10, midway between
early and late, in ns). The skew is the largest distance of such a register
from the reference of section 4.3.

==========  ======  =========  ========  ======  =========  =====
Clock       Corner  Registers  Earliest  Latest  Reference  Skew
==========  ======  =========  ========  ======  =========  =====
core_clk    slow    82         1.640     2.018   1.866      0.226
axi_clk     slow    172        1.761     1.969   1.904      0.143
sample_clk  slow    348        1.284     1.421   1.407      0.123
core_clk    typ     82         1.088     1.301   1.229      0.141
axi_clk     typ     172        1.109     1.257   1.215      0.106
sample_clk  typ     348        0.832     0.924   0.911      0.079
core_clk    fast    82         0.758     0.884   0.858      0.100
axi_clk     fast    172        0.753     0.855   0.828      0.075
sample_clk  fast    348        0.566     0.633   0.621      0.055
==========  ======  =========  ========  ======  =========  =====

Every skew is within the bounds of sign-off's clocks check in func mode
(0.5 ns for core_clk, 0.508 ns for axi_clk, 0.75 ns for sample_clk), which
passed in so-28. The register farthest from the reference at the slow
corner is u_lane_array.u_combiner.u_comb.rdata[14] for core_clk,
u_axi_regs.cmd_toggle for axi_clk and u_sample_fifo.storage[277] for
sample_clk.

5 Resets
========

Each clock domain has its own active-low reset. The specification defines
what a reset of each domain alone does, so the three need no order. A port
takes no transfer while any domain behind it is in reset. The resets are
listed in the following table.

============  ==========  =================================  ======================================
Pin           Clock       Assertion and release              Effect of this reset alone
============  ==========  =================================  ======================================
core_rst_n    core_clk    both on a core_clk edge, through   every core unit emptied and every
                          a seven-stage synchronizer         candidate stopped, counters cleared,
                                                             sample FIFO flushed with smp_ready
                                                             low, pkt_valid low and a packet in
                                                             flight cut short, no AXI request
                                                             taken
axi_rst_n     axi_clk     both on an axi_clk edge, through   AXI slave and its registers to their
                          a two-stage synchronizer           reset values and no request taken,
                                                             while the core runs on
sample_rst_n  sample_clk  asserted asynchronously, released  write side of the sample FIFO reset
                          through a two-stage synchronizer   with smp_ready low, read side flushed
                                                             on a core_clk edge, the samples in
                                                             the FIFO lost, while the core runs on
============  ==========  =================================  ======================================

core_rst_n and axi_rst_n are sampled on their clock, which must therefore
run while the reset is low. The core enters reset on the seventh core_clk
edge counted from the first that samples core_rst_n low (c1), and leaves it
on the seventh counted from the first that samples it high (r1). A shorter
pulse or gap reaches the core with its own length, seven edges late, and the
ports stay closed from c3 until the core has left reset. The AXI slave
enters reset on the second axi_clk edge counted from the first that samples
axi_rst_n low, and leaves it on the second counted from the first that
samples it high. A packet cut short by a core reset
is followed by a header word with pkt_first, so the consumer can discard it.
STATUS bit 1 reads 1 while the sample FIFO's write side is in reset, two or
three core_clk edges late.

smp_ready falls without a sample_clk edge, at once when sample_rst_n falls and
just after the core_clk edge on which the core enters reset, because the port
must be closed while either domain is in reset. In the sample_clk cycle in
which it falls, the channelizer's register that samples smp_ready can go
metastable and must settle before it is used, and a sample offered in that
cycle may be counted as taken and is then lost with the FIFO's contents.
smp_ready rises on the third rising sample_clk edge after sample_rst_n is high
and the core has left reset. sample_rst_n may be asserted with sample_clk
stopped, but smp_ready rises only once sample_clk runs.

The AXI port takes no request while the core is in reset. Its ready outputs
stop rising at least five core cycles before the core enters reset, so that a
transfer already readied completes, and any read of a core register is
captured at least one core cycle before the edge that clears the core's
registers. The edges at the AXI and packet ports
are listed in the following table, in core_clk edges from the first that samples
core_rst_n low (c1) or high (r1). The first of two edges holds when c1 or r1
is also an axi_clk edge.

=======================================  ==========
Event at the AXI and packet ports        Edge
=======================================  ==========
last ready output raised                 c1 or c2
last request accepted                    c3 or c4
packet port closed                       c3
core enters reset                        c7
core leaves reset                        r7
first ready output raised                r9 or r8
first request accepted                   r11 or r10
=======================================  ==========

A request that is not readied by c1 or c2, one offered in the first cycle
after release included, is held until r11 or r10. The packet port is closed on c3, on a
clock edge, so its outputs never change through a register's clear (the
interface document, section 1.2). The AXI outputs reach their reset values
through the clears of their registers, shortly after the edge on which the
AXI slave enters reset. The AXI master
must be in reset while axi_rst_n is low, as the AXI protocol requires, and
must not rely on these outputs in that cycle. The specification's section on
resets of one domain lists the effect on each unit. In the shift mode
(test_mode = 1) the synchronizers are bypassed, and each reset pin resets its
domain's flops directly.

6 Port budgets
==============

The budgets are the share of each clock period that the chip's logic may
use outside the block. An input budget is the latest arrival at the pin
after the clock edge at the block's reference register (section 4.3), and
an output budget is the time the chip needs after the pin before its own
capturing edge. Every minimum is 0 ns. The budgets are listed in the
following table (flow/bdet.sdc, in ns).

==================================  ==========  ========  =========  =========
Ports                               Clock       func in   func out   shift
                                                                     in, out
==================================  ==========  ========  =========  =========
smp_*                               sample_clk  10.0      10.0       12.0
pkt_*                               core_clk    3.4       4.2        12.0
s_axi_*                             axi_clk     7.6       7.6        12.0
core_rst_n, scan_en, test_mode      core_clk    4.2                  12.0
axi_rst_n                           axi_clk     4.2                  12.0
sample_rst_n                        sample_clk  4.2                  12.0
scan_in[k], scan_out[k], k = 0..5   core_clk    4.2       4.2        12.0
scan_in[6], scan_out[6]             axi_clk     4.2       4.2        12.0
scan_in[7], scan_out[7]             sample_clk  4.2       4.2        12.0
==================================  ==========  ========  =========  =========

Every input is assumed to be driven by an sg13g2_buf_4, and every output to
carry 10 fF. In the func mode sample_rst_n is also bounded to one core
period (8.47 ns) into the block with its hold check cut, as the sample
FIFO's crossings are, and scan_en and test_mode are held at 0 by case
analysis. so-28 passed its check of these budgets against the
specification's (sdc PASS), and its worst setup and hold paths lie inside
the block.

7 Scan
======

The block has eight scan chains, each of one clock domain. Every flop is
scanned except the first stage of each synchronizer, and the SRAM arrays are
not in any chain. The chains are listed in the following table (lengths from
clean-17's own check scan-shift on the final database, pins from integ-10).

=====  ==========  =====  ==========  ===========  ======
Chain  Clock       Flops  Input       Output       x (um)
=====  ==========  =====  ==========  ===========  ======
0      core_clk    2223   scan_in[0]  scan_out[0]  815.04
1      core_clk    2223   scan_in[1]  scan_out[1]  816.96
2      core_clk    2223   scan_in[2]  scan_out[2]  818.88
3      core_clk    2223   scan_in[3]  scan_out[3]  820.80
4      core_clk    2223   scan_in[4]  scan_out[4]  822.72
5      core_clk    2223   scan_in[5]  scan_out[5]  824.64
6      axi_clk     173    scan_in[6]  scan_out[6]  826.56
7      sample_clk  352    scan_in[7]  scan_out[7]  828.48
=====  ==========  =====  ==========  ===========  ======

The x column gives scan_in[k], and scan_out[k] lies 0.96 um east of it.
Shifting takes scan_en = 1 and test_mode = 1, with all three clocks driven
from one 25 MHz (40 ns) tester source, rising edges together. test_mode
forces every clock gate open and bypasses the reset synchronizers.
Functional operation takes scan_en = 0 and test_mode = 0. The constraints
time two modes, func and shift, so capture cycles (scan_en = 0 with
test_mode = 1) are not timed as a mode of their own. The own check scan-shift
on clean-17 shifted a pattern through all eight chains of the final
database.

8 SRAM test and delay pins
==========================

The SRAMs' BIST port is not used, and the SRAMs have no test access of their
own at the block's pins. Their tie-offs are listed in the following table
(run integ-10, pins over all seven macros).

===============================================  =====  ============  ========
Pins                                             Level  Cell          Count
===============================================  =====  ============  ========
A_BIST_EN                                        0      sg13g2_tielo  7
A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN   0      sg13g2_tielo  7 each
A_BIST_ADDR[8:0]                                 0      sg13g2_tielo  63
A_BIST_DIN[63:0], A_BIST_BM[63:0]                0      sg13g2_tielo  448 each
A_DLY                                            1      sg13g2_tiehi  7
===============================================  =====  ============  ========

A_BIST_EN = 0 selects the functional port (A_ADDR and its controls). A_DLY
= 1 is the kit's recommended setting of the SRAM's internal timing.

9 Antennas
==========

The SRAM's LEF (the kit's RM_IHPSG13_1P_512x64_c2_bm_bist.lef, which the
flow reads) carries ANTENNAGATEAREA and ANTENNAMAXAREACAR on every one of
its 284 input pins and ANTENNADIFFAREA on each of its 64 outputs, so an
antenna check that reads it judges the nets into the SRAMs and credits the
diffusion of their outputs. The values are listed in the following table,
read from that file.

=================================  =====================  ======  =================
Pins                               ANTENNAGATEAREA (um2)  Layer   ANTENNAMAXAREACAR
=================================  =====================  ======  =================
276 other inputs                   0.20085                Metal2  4.5 to 70.2
A_ADDR[2,3,8], A_BIST_ADDR[2,3,8]  0.20085                Metal3  7.8 to 20.9
A_DLY                              0.3367                 Metal2  18.5
A_BIST_EN                          50.4075                Metal3  3.2 (Metal2),
                                                                  17.9 (Metal3)
A_DOUT[63:0]                       diffusion 0.988        Metal2
=================================  =====================  ======  =================

The highest ANTENNAMAXAREACAR is 70.2 on A_ADDR[5]. so-28's antenna check
finds no net over its rule on the final database, the nets into the SRAMs
included. The stricter antenna deck (the kit's deck without the credit for
a diode that only a higher metal joins, read by ``make antenna-strict`` on
the GDS with the SRAMs' own layout) was not run on clean-17, so no figure of
it is given for this database.

For the chip's own nets, every input pin ends on the gates of section 2.3
(sg13g2_buf_1 input 0.1807 um2, sg13g2_buf_4 0.3146 um2, sg13g2_buf_16
1.4508 um2 and sg13g2_dlygate4sd3_1 0.1092 um2 of gate area on Metal1, from
the kit's cell LEF), and every output is driven by an sg13g2_buf_1 with
0.7086 um2 of diffusion. The LEF view of handoff-6 carries ANTENNAMODEL on
every input and 224 ANTENNAGATEAREA or ANTENNADIFFAREA statements on the
signal pins, the diffusion of the diodes on scan_in[0], scan_in[2] and
scan_in[5] included, so a chip check that reads it sees the gates and
drivers behind them.

10 Estimates
============

The following figures rest on models that are not complete, and are
estimates:

- The sky130 reference is synthesized only and timed with ideal clocks, no
  wires and the typical Liberty view of sky130_sram_2kbyte_1rw1r_32x512_8 at
  every corner, because that SRAM has typical views only. Its setup slack at
  12.5 ns in clean-17's own check sky130 is 2.085 ns (ss_100C_1v60), 2.394 ns
  (tt_025C_1v80) and 2.429 ns (ff_n40C_1v95). Its packet output equalled
  the IHP netlist's cycle for cycle on the workload (clean-17's ref-compare,
  75 words), and all 24 bench runs passed on it (clean-17's sky130-bench).
- The IHP SRAM has slow, typical and fast views, but its fast view is
  characterized at -55 C and the cells' at -40 C. The fast corner pairs the
  two.
- Power and the IR drop of section 3 leave out glitch power, and the IR
  drop assumes ideal supplies at the block's pins.
- The hand-off Liberty is an abstract of the block at one extraction per
  corner (write_timing_model), so the chip's timing with it is only as
  exact as that extraction.

11 Hand-off views
=================

The hand-off views are built by ``make handoff`` from the flow's last
database (eco_clock), one Liberty view a corner in a session of its own.
Run handoff-6 built them from clean-17's final database with ``make views``,
and ``make views-check`` read each one back. Every read-back passed. The
deliverables are listed below, in build/flow/views/.

- bdet.gds: the block merged with the SRAMs' own layout. KLayout read it
  back with 216 cells and the outline (0, 0) to (2,588.16, 1,863.54) um,
  compared its 223 pins with the LEF's, and found Metal1 to Metal5 and
  TopMetal1 obstructed. so-28's LVS found no macro that differs from its
  own GDS.
- bdet.lef: the outline of section 2.1, the 221 signal pins of section 2.2
  with their antenna values, the supply pins of section 3.1 on TopMetal1,
  obstructions over the whole outline on Metal1 to Metal5 and over 91.7%
  of it on TopMetal1 (the straps left open), nothing on TopMetal2.
- bdet_slow.lib and bdet_fast.lib: the block's timing at the slow and fast
  corners, written from an SDC without set_driving_cell. OpenSTA read both
  back (pkt_valid clock to output 2.442 ns slow, 1.051 ns fast). A typical
  view is not among the deliverables.
- bdet.v: the gate netlist, fill cells removed.
- bdet_slow.spef, bdet_typ.spef and bdet_fast.spef: the extraction at each
  corner. Each was read with the netlist and the hand-off SDC in func and
  shift mode, and every one of the 221 ports was found constrained.
- bdet.sdc: the stand-alone SDC. It sources no file of the sign-off tool or
  of the flow and gives every clock, generated clock, case analysis and port
  delay by number in both modes.
- bdet_pins.txt: the pin order, generated by flow/handoff/pin_order.tcl
  from eco_clock.odb and the hand-off SDC, with every port's edge, order,
  layer, position and clock.
- bdet_sky130.v: the sky130 reference netlist, which OpenSTA read back
  with the sky130 cells.
