=====================================
Runs route-1 to route-4: global route
=====================================

flow/route.tcl routes the clock-tree database of run cts-3 (92,605 cells,
second RTL timing round) on Metal2 to Metal5. The global route must end with
no overflow, which the router only reports once its congestion iterations
are over. Each layer's adjustment reserves that share of its tracks for the
detailed router.

1 Results
=========

The runs are listed in the following table.

=======  =================================  ==========  ========================  ========
Run      Adjustment Metal2 / 3 / 4 and 5    Iterations  Result                    Time
=======  =================================  ==========  ========================  ========
route-1  0.65 / 0.50 / 0.15                 37 of 100   stopped, overflow left    13 min
route-2  0.50 / 0.35 / 0.10                 15          no overflow               5.5 min
route-3  0.50 / 0.35 / 0.10                 15          no overflow, repair slow  5.1 min
=======  =================================  ==========  ========================  ========

2 route-1
=========

The first run, through make, kept two thirds of Metal2 and half of Metal3 in
reserve::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal2     Vertical      1044470        347281          66.75%
    Metal3     Horizontal    1230558        586357          52.35%

The router was still removing overflow in its 37th extra iteration after
13 minutes, at about three iterations a minute, and was stopped. The overflow
it had left is not known, because the router prints it only at the end.

3 route-2
=========

A global route alone, in a scratch session on the same database, with
0.50, 0.35 and 0.10 cleared the overflow in 15 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          490539        261653           53.34%             0 /  0 /  0
    Metal3          787273        454850           57.78%             0 /  0 /  0
    Metal4          907284        153982           16.97%             0 /  0 /  0
    Metal5         1069898        176486           16.50%             0 /  0 /  0
    Total          3254994       1046971           32.17%             0 /  0 /  0

The wire length is 9.87 m with 918,314 vias. flow/route.tcl and flow/eco.tcl
now use these adjustments. Metal4 and Metal5 stay below a fifth of their
capacity, so the reserve on Metal2 could move further up if the detailed
route needs it.

4 route-3
=========

route-3 is make route on the database of cts-3 with the new adjustments. The
global route again ended with no overflow, in 5.1 minutes and with the same
wire length. Its slack on global-route parasitics is listed in the following
table.

======  ==============  ==============  =============
Corner  Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
======  ==============  ==============  =============
slow    -1.802          -124.8          -0.168
fast    3.062           0               -0.449
======  ==============  ==============  =============

Setup is 0.5 ns better than after the tree, and the fast corner lost 0.42 ns
of hold to the routed clock wires. The repair that follows ran inside an
incremental global route. There every batch of repair moves legalized the
whole block and routed it again (111,371, then 111,402 and 111,414 cells),
and electrical repair had not finished after 20 minutes on one core. The run
was stopped.

The repair now works on the global-route parasitics outside an incremental
route, followed by detailed placement and a second full global route, which
costs about 5 minutes.

5 route-4
=========

route-4 ran the changed script on the same database in a scratch build
folder. The global route gave the same result as route-3 in 4.95 minutes.
Electrical repair on global-route parasitics was still running after 10
minutes, with a full legalization pass in it as before, so the change did not
cure the slow repair. The run was stopped to leave the cores to make route on
the third round's placement (cts-4), which was running when this record was
written. No run has reached antenna repair or the detailed route, and the
overflow after repair, the DRC count and the GDS are not known.

6 route-5
=========

route-5 ran flow/route.tcl without repair at global route (commit df5f3ba)
on the database of cts-4. The global route was still removing overflow in
its 19th extra iteration after 40 minutes and was stopped. A two-iteration
global route of the same database with -allow_congestion left 91,839
overflow and 19.5 m of wire. The congestion report put the overflow in the
west half of the centre column and in the pair channels of the slot
macros, on buffer nets of the placement repair, the claim queue's entry and
select nets, and the candidate table's fields. The placement study that
followed is in place.rst (place-7 and place-8).

7 route-6
=========

route-6 is make route (commit 62e861c) on the tree of cts-8, with the
reserve cut to 0.30 on Metal2, 0.20 on Metal3 and 0.05 above, timing left
out of the congestion iterations, and the detailed route bounded at 30
iterations. The global route took 20.9 minutes and stopped after its 40
congestion iterations with overflow left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          694518        363862           52.39%             0 /  5 / 5907
    Metal3          939414        593316           63.16%             9 /  1 / 3876
    Metal4          976631        167506           17.15%             1 /  5 / 3298
    Metal5         1138378        227424           19.98%             9 /  1 / 650
    Total          3748941       1352108           36.07%            19 / 12 / 13731

The centre column is clear. Of the 13,731 overflow, 12,848 lie at zero
capacity over the slot and fragment macros, on 447 nets that cross a macro
between its pin channel and the band beyond it: synthesis and repair nets
into the SRAM inputs, the slot read data, and three SRAM clock leaf nets.
Metal4 and Metal5 stay below a fifth of their capacity. The slack on
global-route parasitics fell to -6.48 ns setup (TNS -695.7 ns) at the slow
corner and -2.01 ns hold at the fast one, against -0.64 ns and 0.010 ns
after the tree.

8 route-7
=========

route-6's antenna repair rerouted its 1,426 nets inside the congested global
route, and the first round had not ended after 36 minutes, so that run was
stopped. route-7 repeats the global route with 20 congestion iterations and
no antenna repair before the detailed route (10.2 minutes, 24,495 overflow,
23,415 of it at zero capacity over the macros), and then runs the detailed
router for its first iterations only, to see how far the overflow carries::

    [INFO DRT-0199]   Number of violations = 142307.
    [INFO DRT-0267] cpu time = 05:07:23, elapsed time = 00:45:01

That is the count after iteration 0 on seven threads. Iteration 1 brought it
to 52,874 in another 41 minutes (95 minutes for the detailed route in all),
as listed in the following table.

=================  ======  ======  ======  ======
Violations         Metal2  Metal3  Metal4  Metal5
=================  ======  ======  ======  ======
Short              18,737  2,437   9,373   9,687
Metal spacing      9,260   158     2,084   1,133
=================  ======  ======  ======  ======

Of the 20,005 markers in the router's report, the north-west block around
SLOT2 and SLOT3 (x 400 to 800 um, y 1,400 to 1,800 um) holds about 4,000,
and the rest spread over the west band and the centre column at 100 to 400
in each 200 um square, where the cut reserve of 0.30 on Metal2 leaves the
router less room. The database after iteration 1 is the route-7 picture,
runs/bdet_route7.png.

The cause is the floorplan rather than the router settings. In each west
pair the inner macro (SLOT1, SLOT2) faces its pins away from the west band
that drives them, and the pair channel opens only to the east. Every net
between the west band and a slot SRAM therefore has to leave the channel at
its east mouth and turn around the macro's end: about 85 input nets and 64
output nets for each SRAM, some 300 for each pair, through a mouth 80 um
high. The global router instead leaves such nets straight across the macro,
where no vertical track exists below TopMetal1. Fencing the A_DOUT loads into
the channel (place-8) did not change this, because the register built by
synthesis is a hold mux and a flop, and only the mux was fenced. Fencing the
flop too (a script state kept outside the repository) left the zero-capacity
overflow at global placement at 6,060, since the write data and byte enables
from the slot writer cross the macros the same way.

The next fix needs the pins to face the logic that drives them, for example
the slot writer and the read multiplexers placed in the channels and at
their mouths, or the west pairs turned so that the inner macro's pins face
the west band, with section 10.2 of the specification changed to match.

9 Sign-off of the route-7 database
==================================

The route-7 database went through the fill stage (182,869 fill cells) and
was streamed to GDS, and a sign-off run with --only judged its layout and
timing checks (so-route7, on the synthesized netlist of 90a41df). It left out
the ECO, which has not run on any routed database. The results are listed in
the following table.

==============================  ========  =============================================
Check                           Result    Figure
==============================  ========  =============================================
placement, grid, macros         pass
clocks                          pass      built tree, clock slew, port skew
corners, parasitics             pass      extraction from the kit's nominal rules
antenna                         fail      737 nets, no diodes yet
electrical                      fail      1,487 slew, 251 capacitance, 5 fanout misses
slack, func setup, slow         fail      -11.32 ns, 1,445 endpoints
slack, func hold, fast          fail      -0.452 ns, 65 endpoints
slack, shift recovery, slow     fail      -11.17 ns, 379 endpoints
==============================  ========  =============================================

The worst setup path runs from SLOT2's read_return flop to its 64 fenced
output registers, a net with 64 loads along the channel that no repair has
buffered since the fence moved its loads. The worst hold paths end at SRAM
address and data pins, and the shift-mode recovery misses come from
core_rst_n through the test-mode reset bypass into unbuffered reset nets.
All three are ECO and placement matters for the next run. The routing check
was still running when this record was written.

10 fp-1: floorplan with the inner macros turned
===============================================

route-7 showed that the overflow over the macros came from nets that had to
leave a pair channel at its one open end. In fp-1 the inner macro of each
pair (SLOT1, SLOT2, FRAG0) is turned to face its middle band, and the outer
macro's nets are buffered at the channel mouth (flow/global_place.tcl). The
synthesized netlist of 90a41df was placed globally and routed globally with
scripts/grt_map.tcl (no clock tree, no detailed placement), once with one
congestion iteration and then with 20. scripts/congestion_map.py summed the
congestion reports; it stops on a report that it cannot parse, as tried on
a broken line.

The results are listed in the following table.

==================================  ==============  ==========  ==============  ========
Variant                             Adjustment      Iterations  Overflow        At zero
                                    M2 / M3 / M4,5                              capacity
==================================  ==============  ==========  ==============  ========
inner macros turned                 0.30/0.20/0.05  1           8,080           8,053
turned, mouth buffers               0.30/0.20/0.05  1           5,338           5,338
turned, mouth buffers               0.30/0.20/0.05  20          43              43
turned, mouth buffers               0.45/0.30/0.10  20          61              46
turned, mouth buffers               0.65/0.50/0.15  20          2,472           2,471
==================================  ==============  ==========  ==============  ========

After one iteration the router still crossed the inner macros with the
shared write data and byte enables and with the nets from the mouth
buffers to the read multiplexers. The congestion iterations then found the
routes through the centre column, which the old floorplan did not offer.
What is left after 20 iterations lies at FRAG0's west end, where the global
placement had left a few cells over the macro's edge (for example _254868_
at x 1,956 um, y 1,404 um) before legalization. The flow takes 0.45 / 0.30
/ 0.10. With the buffers stacked on one point inside a fence, the global
placement stopped with GPL-0307, so they are fixed on rows before it.

11 route-8: the north-east channel
==================================

route-8 ran the flow of f05c042 (the turned floorplan of fp-1) through the
clock tree and the global route. Detailed placement ended at -0.351 ns with
ideal clocks, and the tree at -0.334 ns setup and 0.024 ns hold (fast), with
the latest core_clk arrival at 2.13 ns. The global route then left 1,102
overflow after 40 iterations, 1,046 of it at zero capacity, and all of it
in the north-east block::

    Total          3329374       1165340           35.00%             9 /  5 / 1104
    global         slow       -8.251   -118.390     -0.468

The nets that crossed FRAG0 ran from cells in the north-east channel to the
east band below the macro, for example _254745_ at x 2,116 um, y 1,584 um
driving _254772_ at y 1,259 um. The channel is 60 um wide inside the halos,
and the register strip in front of FRAG1 takes only half of it, so the
global placement had put erasure decoder and demodulator cells into the
other half. The detailed route was stopped after a few minutes. A placement
blockage over the free half of each outer channel made the global placement
diverge (GPL-0307 at db705b1), so the fence of the outer macro's registers
now fills its whole channel (d726d4c).

12 route-9: tie cells at the channel mouths
===========================================

route-9 ran the flow of d726d4c, in which the fence of each outer macro's
output registers fills its channel. Detailed placement ended at -0.576 ns
with ideal clocks and the tree at -0.743 ns setup (TNS -3.13 ns) and
0.029 ns hold. The global route was worse than route-8's::

    Total          3329374       1239686           37.23%            12 /  7 / 6265

5,808 of the overflow lay at zero capacity, now around SLOT0, SLOT3 and
FRAG1 as well as FRAG0, and the channels themselves were full (capacity 26,
usage 27 and 28 in the gcells near the mouths). The registers behind the
outer macros have no reset, so each has a tie-high cell on its reset pin,
and those ties were not fenced. With the channel closed to other cells they
were legalized at the mouth (for example the tie of SLOT0's rdata[18] at x
852 um against its register at x 708 um), and their 64 nets a channel ran
along it with the register outputs and the mouth buffers' nets. The route
was stopped at the start of the detailed route, and the ties now join their
registers' fence (cfb73df).

13 route-10: read multiplexers beside the pairs
===============================================

With the ties fenced (cfb73df), the trial global route of the
scan-stitched placement (scripts/grt_map.tcl, 20 iterations, 0.45 / 0.30 /
0.10) still left 653 overflow, all at zero capacity, over SLOT1 and at the
north-west block. The nets were those from SLOT0's mouth buffers to the
read multiplexers in the west band above SLOT1 (for example
SLOT0_mouth_net1558 at x 648 um, y 360 um) and the read enables of the
channel registers. The global router seldom finds the way round the inner
macro's end when a straight one exists across it. The first cells behind
the output registers of the slot macros and of the fragment macros are
therefore fenced (inclusive) into a 100 um column beside their pairs
(3d975ce). The same trial on that global placement left 176 overflow, all
at cells that the global placement had left over FRAG0's west edge, which
detailed placement moves off the macro. The run of 3d975ce is route-11.

14 route-11: the route of 3d975ce
=================================

route-11 ran the flow of 3d975ce. Detailed placement ended at -0.255 ns
with ideal clocks (6 endpoints), and the tree at -0.120 ns setup (TNS
-0.88 ns) and 0.006 ns hold at the slow corner, 0.019 ns at the fast one,
with the latest core_clk arrival at 2.09 ns (placement parasitics). The
global route took 8.9 minutes and left 1,670 overflow after 40 iterations,
1,495 of it at zero capacity::

    Total          3329374       1271192           38.18%             8 /  6 / 1670
    global         slow       -3.023   -194.715     -2.099
    global         fast        2.181      0.000     -2.112

Most of it lies in the north-east block (x 1,600 to 2,400 um, y 1,400 to
1,800 um), on the erasure decoder's store registers and the nets from
FRAG1's mouth buffers, with about 270 at SLOT0's channel mouth. The west
pairs, which carried route-7's overflow, are otherwise clear. The detailed
router (eight threads) reported these counts::

    [INFO DRT-0199]   Number of violations = 47679.     (iteration 0, 24 minutes)
    [INFO DRT-0199]   Number of violations = 16866.     (iteration 1)

route-7 had 142,307 and 52,874 at the same points. The run was stopped in
iteration 2 to leave time for a whole sign-off run, and the detailed route
was run again from the saved global route with flow/detail_route.tcl for
three iterations on 14 threads (route-11b), without antenna repair.

15 route-11b: bounded detailed route
====================================

route-11b ran flow/detail_route.tcl on route-11's global route (5_1_grt.odb
and its guides) for three router iterations on 14 threads, 50 minutes in
all::

    [INFO DRT-0199]   Number of violations = 47828.
    [INFO DRT-0199]   Number of violations = 16796.
    [INFO DRT-0199]   Number of violations = 15140.
    [INFO DRT-0199]   Number of violations = 1178.

The last line is the count after iteration 2, which the router's log lists
as follows.

===============  ======  ====  ======  ======  ======
Violations       Metal2  Via2  Metal3  Metal4  Metal5
===============  ======  ====  ======  ======  ======
Short            183     1     29      583     27
Metal spacing    212     0     6       73      54
Cut spacing      0       2     0       0       0
Recheck          8       0     0       0       0
===============  ======  ====  ======  ======  ======

In 400 um squares of the marker report, 427 markers lie at x 2,000 to
2,400 um, y 1,200 to 1,600 um and 181 at x 1,600 to 2,000 um in the same
rows, which is the global route's overflow round FRAG0. No antenna repair
ran, and check_antennas then found 545 nets in violation. finish.tcl placed
177,025 fill cells and flow/gds.py streamed the GDS with every port label
on its pin. The picture is runs/bdet_route11.png. The ECO stage has not run
on this database.

16 so-11b: whole sign-off run on route-11b
==========================================

so-11b is the first whole sign-off run, in both modes at the slow, typical
and fast corners, on the route-11b database with its own extraction
(signoff run with -D final pointing at the route-11b database, --record).
It wrote runs/signoff.csv. Its failing checks are listed in the following
table.

============  ==============================================================
Check         Figure
============  ==============================================================
slack         func setup -5.43 ns (u_demod.write_word[2] to FRAG1 A_MEN,
              1,224 endpoints), recovery -0.80 ns on the core reset tree
              (345 endpoints), hold -1.23 ns at SRAM address pins (from
              u_lane_seq.rd_word[2] to SLOT0 A_ADDR[2]) in both modes
electrical    446 slew, 145 capacitance and 8 fanout misses at the slow
              corner, worst slew 5.82 ns at FRAG1 A_ADDR[2]
clocks        clock slew 604 ps at SLOT0's rdata[37] register, port skew
              0.57 ns at the same register
routing       173 shorts, most on the nets of FRAG1's mouth buffers round
              FRAG0
lvs           48 shorts between extracted nets, among them VDD with VSS
antenna       545 nets, no antenna repair ran
============  ==============================================================

The setup, slew and capacitance misses sit on the nets that the router left
round FRAG0 (FRAG1's mouth buffers, FRAG1 A_DOUT[54] at 592 fF) and on
SLOT0's channel. The hold misses at the slot macros' address pins come from
the SRAM clock pins, which the routed tree reaches late, and the own clock
insertion check reads 3.176 ns for core_clk at the slow corner on this
database against 2.09 ns after the tree with placement parasitics. The ECO
stage (repair_design, setup and hold repair, antenna diodes) has not run on
this database. The kit's DRC deck was still running when this record was written.

17 gr-12: cells evicted from the channel fences
===============================================

The build folder of route-11 was lost with the machine, so the flow of
17c6e65 was run again through detailed placement (same RTL, same scripts).
scripts/grt_map.tcl, which now also lists every net whose global-route
guides on Metal2 to Metal4 lie inside a macro's box, took a trial global
route of that placement (20 iterations, 0.45 / 0.30 / 0.10)::

    Total          3329374       1211749           36.40%            12 /  7 / 3039
    nets across macros: 62

2,988 of the overflow was at zero capacity, and 2,811 lay in the
north-east block (x 1,600 to 2,600 um, y 1,200 to 1,800 um). A script that lists, for each output fence, the drivers of its
members that lie outside it found the cause: repair_design and the tree
builder add buffers that join no group, and legalization moves a buffer
inserted among an outer macro's channel registers to the nearest free row,
which is often across the inner macro (fanout10419, a buf_1 driving SLOT3's
channel registers, at y 1,330 um against the channel at y 1,577 to 1,638
um; 46 to 109 such drivers a fence). The same held for the tree's leaf
buffers of the channel registers and for the SRAM clock leaf buffers, which
cts.tcl puts on the pin edge, inside the fence. That fits so-11b's late
SRAM clocks (hold -1.23 ns at SLOT0's address pins) and its 604 ps clock
slew at SLOT0's channel registers.

Since 8cb50eb, a cell that drives only members of one output fence, or its
macro, joins that fence and moves to the centre of its loads before each
legalization (join_output_fences in flow/common.tcl; mouth buffers and SRAM
clock stub buffers excepted). Joined after the placement repair, 1,789
cells moved; the trial global route of that placement left no overflow and
no net across a macro, but the tree stage started from -3.06 ns and ended
at -0.950 ns setup and -0.062 ns hold (run cts-9). Since 8abc19e the cells
join before the repair (1,215 cells, then 531 repair buffers, which move
only if they lie outside their fence). The trial global route of the cts-9
tree database left no overflow with 0.45 / 0.30 / 0.10 nor with 0.65 /
0.50 / 0.15, the second using 198,000 Metal2 units against 277,000 for 1.3%
more wire, so route.tcl and eco.tcl take the second.

18 route-12: the route of 8abc19e
=================================

route-12 ran the flow of 8abc19e (make with BUILD=build/flowC, 13 threads)
from detailed placement on. Detailed placement ended at -0.277 ns with
ideal clocks, and the tree at -0.447 ns setup (TNS -1.11 ns), 0.063 ns hold
at the slow corner and 0.017 ns at the fast one, with the latest core_clk
arrival at 2.036 ns (placement parasitics). The global route took 62 s and
left no overflow::

    Total          2769073       1155966           41.75%             0 /  0 /  0
    global         slow       -1.170    -24.159     -0.160
    global         fast        2.848      0.000     -0.094

The detailed router (13 threads) counted::

    [INFO DRT-0199]   Number of violations = 30612.
    [INFO DRT-0199]   Number of violations = 5765.
    [INFO DRT-0199]   Number of violations = 4874.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

repair_antennas then found 402 violations on the routed wires and placed
diodes, and the second detailed route went 8,528, 1,007, 742, 2, 0. Both
routes took 1,915 s. check_antennas still reports 45 nets (53 pins), the
worst ratio 233 against 200. finish.tcl placed the fill (54 s).

19 so-12a: sign-off subset on route-12 before the ECO
=====================================================

so-12a ran the routing, antenna, parasitics, slack, clocks and electrical
checks on route-12's 6_final database (signoff run with --only and -D
final pointing at it, 4 jobs). The results are listed in the following
table.

============  ==============================================================
Check         Figure
============  ==============================================================
routing       every rule item passes: no router marker, open or short; the
              check fails only because its pending row (route-11b) still
              stood
parasitics    PASS
antenna       45 nets, e.g. 233 at fanout9573/A on Metal3
slack         func setup -2.733 ns at the slow corner (u_demod.write_word[1]
              to FRAG0 A_MEN, 602 endpoints), recovery -0.131 ns (core
              reset tree, 32 endpoints), hold -0.011 ns slow, -0.092 ns
              typical, -0.126 ns fast (163 endpoints), the same in shift
electrical    106 slew, 143 capacitance and 9 fanout misses at the slow
              corner, worst slew 3.08 ns against 2.51 ns; the SRAM outputs
              over their 64 fF at the typical and fast corners (FRAG1
              A_DOUT[51], 130 fF typical)
clocks        20 of 22 items: 158.76 ps of clock slew at the typical corner
              at two register clock pins (u_lane_seq.take_freq[11]) against
              150 ps; port skew passes
============  ==============================================================

On the same database with so-12a's slow extraction, the own clock insertion
script (scripts/clock_insertion.tcl) read core_clk 2.577 ns, axi_clk 2.023
ns and sample_clk 1.906 ns, within 2.7 ns (route-11b: core_clk 3.176 ns).
The setup misses, the SRAM pin loads and the slew misses are on nets that
no repair has seen with routed parasitics, since route.tcl repairs nothing.

20 eco-2: ECO on route-12
=========================

flow/eco.tcl of 8abc19e extracted route-12's database and read -2.733 ns
setup and -0.126 ns hold, the same as so-12a. Its repair (repair_design,
then setup and hold repair on the extraction) inserted 184 buffers for 236
nets with slew, fanout and capacitance misses, resized 523 cells and took
setup to -0.045 ns, and inserted 224 hold buffers (0.030 ns). Its
incremental detailed route, which kept the wires of the untouched nets,
then counted 354,604 violations at 30% of the first iteration and 1,032,433
at 90%, so the run was stopped. Since ac055c5 the ECO loads the typical
corner as well and routes every signal net again from a fresh global route,
as route.tcl does.

21 eco-3: the ECO of ac055c5
============================

eco-3 ran flow/eco.tcl of ac055c5 on route-12's database. The extraction
read the following slack::

    before         slow       -2.733   -267.834     -0.011
    before         typ         1.892      0.000     -0.092
    before         fast        2.771      0.000     -0.126

The repair added 408 cells and resized 486, touching 1,849 nets, and all
111,705 signal nets were routed again: no global-route overflow, and the
detailed route went 29,237, 5,665, 4,934, 79, 0 in 17 minutes. Three rounds
of antenna diodes followed (211, 21 and 5 violations, each with its own
detailed route to 0), and check_antennas left 2 nets. Fill went in. The run
then destroyed every wire and started a global and detailed route again,
which eco.tcl of ac055c5 does not ask for: eco.tcl had been edited while
the run was going (the clock stub step of 0df304f, 55 lines ahead of that
point), and openroad reads its script as it runs, so it went on at the old
byte offset in the new text. The run was stopped before it wrote a
database. No script is edited while a run reads it since.

22 eco-4: the ECO of 0df304f
============================

eco-4 ran flow/eco.tcl of 0df304f on route-12's database (53 minutes, 13
threads). It put 37 buffers on register clock pins far out on branch nets,
added 499 cells and resized 486 in all (2,017 nets touched), and routed all
111,297 signal nets again with no router violation; the first antenna round
found 204 violations, and check_antennas ended with none. The report reads::

    before         slow       -2.733   -267.834     -0.011
    before         typ         1.892      0.000     -0.092
    before         fast        2.771      0.000     -0.126
    after          slow       -2.167   -180.067      0.065
    after          typ         1.997      0.000     -0.034
    after          fast        2.799      0.000     -0.075

The repair itself had ended at -0.045 ns setup and 0.030 ns hold. The worst
routed path runs from u_lane_seq.cfg_index[0] to u_cand_table.cfg_a_freq[8]
through fanout17383 and fanout17382, buf_1 cells that the repair added,
which drive 310 fF and 182 fF (1.95 ns and 1.15 ns of slew) to loads up to
740 um away. Without global_route -start_incremental (taken out in ac055c5)
the repair had no parasitic source for the nets it changed and saw them as
ideal wires. f962535 starts the incremental global route again before the
repair and ends it before every net is routed again (eco-5). The whole
sign-off run so-12b judges the eco-4 database (copied aside, so that eco-5
can run beside it). The picture of eco-4 is runs/bdet_eco4.png.

23 so-12b: whole sign-off run on eco-4
======================================

so-12b ran every check in both modes at the slow, typical and fast corners
on a copy of the eco-4 database and its GDS (signoff run with -j 10, -D
final pointing at the copy, --record), in 49 minutes, and wrote
runs/signoff.csv. The kit's main DRC rules took 32 minutes and found
nothing; the extra rules are left out (signoff/bdet.toml). Its verdict::

    SIGNOFF FAIL bdet (not signed off): 22 passed; failed: routing, antenna,
    drc, lvs, clocks, record; open: slack, electrical

Each of the six failed checks passed every item of its own and failed only
on its pending row, which still stood from so-11b; those rows are gone.
The open checks read the following figures.

============  ==============================================================
Check         Figure
============  ==============================================================
slack         func and shift setup -2.167 ns at the slow corner
              (u_lane_seq.cfg_index[0] to u_cand_table.cfg_a_freq[8], 348
              endpoints, -180.1 ns in all); hold -0.034 ns typical (1
              endpoint) and -0.075 ns fast (37 endpoints), from
              u_lane[6].s2_first to a claim-queue scan input
electrical    152 slew, 114 capacitance and 8 fanout misses at the slow
              corner; worst slew 2.92 ns at SLOT3 A_DIN[41] against 0.595
              ns, worst load 541 fF on fanout17353, an ECO buffer, against
              300 fF; fanout 16 on two SLOT0 mouth buffers against 8
============  ==============================================================

On the same copy with so-12b's extraction the own checks read: clock
insertion PASS (core_clk 2.519 ns, axi_clk 2.069 ns, sample_clk 1.865 ns),
scan shift PASS through all eight chains, idle power PASS (4.477 mW idle
against 31.405 mW on the workload, 14.3%, typical extraction).

24 eco-5 to eco-8: a parasitic source for the repair
====================================================

Each of these runs started flow/eco.tcl on route-12's database and was
ended by what the following table lists.

=====  =======  ==============================================  =================================
Run    Commit   Parasitic source for the nets the repair        End
                changes
=====  =======  ==============================================  =================================
eco-5  f962535  global_route -start_incremental alone           stopped after the repair, whose
                                                                figures equalled eco-4's exactly
                                                                (184 buffers, 524 resized,
                                                                -0.045 ns, 278 hold buffers)
eco-6  558e3a1  the same, and estimate_parasitics               signal 8 in insert_buffer at the
                -global_routing, before the clock stubs         first clock stub
eco-7  706a4d1  the same, after the clock stubs                 EST-0005: estimates for global
                                                                routing need a global route
eco-8  586902e  a whole global route, then the estimates        RSZ-0074 in repair_design: a
                                                                net's route reached 2 of its 3
                                                                pins (_164216_)
=====  =======  ==============================================  =================================

eco-9 (805588d) takes placement estimates (estimate_parasitics -placement)
as the repair's source, and the extraction is read again over them.

25 eco-9: placement estimates for the repair
============================================

eco-9 ran flow/eco.tcl of 805588d on route-12's database (80 minutes on 8
threads). With placement estimates for the nets it changes, the repair
found 750 setup endpoints to repair (612 in eco-4), ended at 0.003 ns
setup and 0.030 ns hold, added 562 cells and resized 328. Every net was
routed again (28,542, 5,644, 5,016, 52, 0 violations), three antenna
rounds followed (199, 20 and 2 violations, each routed to 0), and
check_antennas found none. The report reads::

    after          slow       -1.018    -67.293      0.051
    after          typ         1.889      0.000     -0.044
    after          fast        2.722      0.000     -0.085

Setup improved on eco-4 (-2.167 ns, TNS -180.1 ns) but still misses, and
hold at the typical and fast corners still misses by up to 85 ps. The
picture of eco-9 is runs/bdet_eco9.png.

26 so-12c: whole sign-off run on eco-9
======================================

so-12c ran every check in both modes at the slow, typical and fast corners
on the eco-9 database and its GDS (signoff run with -j 12, -D final
pointing at it, --record), in 40 minutes, and rewrote runs/signoff.csv. The
kit's main DRC rules found nothing. Its verdict::

    SIGNOFF OPEN bdet (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

============  ==============================================================
Check         Figure
============  ==============================================================
slack         func and shift setup -1.018 ns at the slow corner
              (u_claim_queue.push_select[38] to u_claim_queue.scan_entry[21],
              310 endpoints, -67.3 ns in all); hold -0.044 ns typical (1
              endpoint) and -0.085 ns fast (39 endpoints), from
              u_lane[6].s2_first to the scan input of a claim-queue register
electrical    77 slew, 95 capacitance and 8 fanout misses at the slow corner;
              worst slew 1.96 ns at SLOT0 A_DIN[24] against 0.595 ns, worst
              load 464 fF on u_demod.frag[0] against 300 fF, SRAM outputs
              over their 64 fF (SLOT1 A_DOUT[3], 158 fF), fanout 16 on two
              SLOT0 mouth buffers against 8
============  ==============================================================

On the eco-9 database with so-12c's extraction the own checks read: clock
insertion PASS (core_clk 2.538 ns, axi_clk 2.057 ns, sample_clk 1.956 ns),
scan shift PASS through all eight chains, idle power PASS (4.472 mW idle
against 31.405 mW on the workload, 14.2%).


27 eco-10: a second ECO round on eco-9's extraction
===================================================

eco-9's repair ended at +0.003 ns setup and +0.030 ns hold on its
estimates, and its routed result read -1.018 ns and -0.085 ns. Three causes
were read off the eco-9 database. Over every twentieth signal net, the slow
extraction's wire capacitance was 1.16 times the placement estimate (1.25 on
nets above 100 fF), most of it the corner scale of 1.12 that the estimate
leaves out. The repair ran to zero margin, so each error showed. And
repair_design kept nets of 16 loads, while buffers that join a fence were
moved to the centre of their loads: wire17415, which repair_design had put
on SLOT1 A_DOUT[3], sat 680 um from that pin beside its register, and
fanout17396 drove SLOT0 A_DIN[8] and A_DIN[24] from 317 um away, kept out of
the fence by antenna diodes left on its net.

flow/eco2.tcl (commit 3d9571c, stage 8_eco, run directly on build/flowC's
7_eco database with 7 threads while the clean-checkout run used 8) repairs
on eco-9's own extraction, which equals sign-off's, with the estimates for
changed nets scaled by corner (slow: capacitance 1.25, resistance 1.10),
margins of 0.15 ns setup and 0.10 ns hold, no buffer removal, and new cells
kept beside the macro pins they serve. It took 90 minutes (5,372 s), most
of them in detailed routing. From its report (build/flowC/reports/8_eco.rpt)::

    stage          corner  setup WNS  setup TNS   hold WNS
    before         slow       -1.018    -67.293      0.051
    repaired       slow       -0.119     -0.475      0.287
    repaired       fast        2.722      0.000      0.100
    after          slow       -0.536     -9.300      0.102
    after          typ         1.942      0.000      0.067
    after          fast        2.753      0.000     -0.001

The round added 1,045 cells, resized 379, and routed every net again to 0
router and 0 antenna violations. The repair could not pass -0.119 ns on the
FRAG1 read path (A_DOUT[54] to rdata[54]). After the route the worst paths
end at claim-queue scan_entry registers, each with one small gate driving
180 to 430 fF (1.1 to 2.9 ns of slew, _209681_ o21ai_1 to scan_entry[16]),
and at FRAG0 and FRAG1 byte-mask and enable pins (-0.43 ns). Nets of 16 to
27 loads were still there after the round (SLOT0_mouth1476 and wire8626,
each driving 16 byte-mask pins of one SRAM), so they were not caused by
buffer removal. These timing figures come from the round's own extraction
and an OpenSTA session on it; no sign-off run was made on eco-10.

28 eco-11: a wire-length limit, stopped after the repair
========================================================

eco-11 (commit 677acf2, stage 9_eco on eco-10) added a 400 um wire limit to
repair_design, 20% slew and load margins, and a split of every net over
eight loads (eight nets, 16 buffers). The limit put 4,634 buffers on 3,284
nets, setup repair then started at -1.046 ns and ended at -0.439 ns, against
-0.119 ns in eco-10, so the run was stopped before routing. Commit 5494cce
drops the limit and keeps the margins and the split.

29 eco-12: a third round, hold met and setup where it was
=========================================================

eco-12 (commit 5494cce, stage 9_eco on eco-10, 7 threads, run directly on
build/flowC) kept the margins, the 20% slew and load margins and the split
of nets over eight loads (eight nets, 16 buffers), without the wire limit.
From its report::

    stage          corner  setup WNS  setup TNS   hold WNS
    before         slow       -0.536     -9.300      0.102
    repaired       slow       -0.088     -0.244      0.294
    repaired       fast        2.691      0.000      0.100
    after          slow       -0.556    -10.552      0.241
    after          typ         1.980      0.000      0.120
    after          fast        2.785      0.000      0.038

Hold now passes at every corner. An OpenSTA session on the round's slow
extraction counted 41 slew and 8 capacitance misses against the Liberty
limits (sign-off counted 77 and 95 on eco-9, run so-12c); no sign-off run
was made on eco-12. Setup stayed where
eco-10 left it. The worst paths end at FRAG0 and FRAG1 byte-mask pins
(-0.556 ns from u_demod.write_word[1]) and claim-queue scan_entry registers
(-0.388 ns), and on each of them nets that the repair had left short come
back from the full route at 170 to 390 fF on single gates (_198871_
o21ai_1, 209 fF and 3.1 ns of slew). Each round routes every net again, so
the detours move from round to round, and the estimate of the repaired
database (-0.088 ns) and its route (-0.556 ns) part by about 0.45 ns, as in
eco-10. More rounds of this kind do not close setup. What is left for the
next flow run: the demodulator's fragment-write logic placed next to the
FRAG macros, or a register stage ahead of their byte-mask and enable pins;
the claim queue's push_select fan-out; and an ECO route that keeps the
untouched nets' wires.

30 clean-1 and so-13: make signoff from a clean checkout
========================================================

clean-1 cloned commit fe66436 into a new folder with an empty build folder
and ran ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record``,
while other runs shared the machine. It took 3 h 50 min (13,830 s): route
52 minutes, the ECO 85 minutes, sign-off run so-13 about 45 minutes and the
own checks about 50. Synthesis and the floorplan stages gave the same
databases as build/flowC, byte for byte; global placement with eight threads
gave another placement than route-12's thirteen, so every later figure
differs from route-12, eco-9 and so-12c. The global route had no overflow
(-1.266 ns setup on its estimates), the detailed route ended with no
violation, and the ECO read::

    stage          corner  setup WNS  setup TNS   hold WNS
    before         slow       -4.344   -391.306     -0.051
    before         fast        2.764      0.000     -0.176
    after          slow       -1.315   -111.466      0.137
    after          typ         1.823      0.000      0.006
    after          fast        2.729      0.000     -0.052

so-13's verdict::

    SIGNOFF FAIL bdet (not signed off): 25 passed; failed: antenna; open:
    slack, electrical; not applicable: lock, frozen, rebuilt, levels,
    faults, record

The antenna miss is dec_req_cand[3] on Metal3 at _223564_/B (ratio 385
against 200). The ECO's three rounds of diodes had found 224, 19 and 2
violations and check_antennas still listed this one net, which the
three-round limit left in place (commit 1bf3256 allows five). Slack and
electrical are in signoff/pending. lock reads N/A because the clone has no
lock beside it. The make target exits with an error, as it must while the
verdict is not a pass. The own checks all passed::

    XCHECK PASS: 13 control outputs known in all 899 core cycles after reset
    SCAN_SHIFT PASS: all 8 chains returned the pattern, lengths 2143 2144
      2144 2143 2144 2144 136 352
    IDLE_POWER PASS: idle 4.577 mW over workload 31.606 mW is 14.5% (limit 15%)
    CLOCK_INSERTION PASS: core_clk 2.666 ns, axi_clk 2.192 ns, sample_clk
      1.806 ns (limit 2.7 ns, slow corner)
    SKY130 PASS (estimate): 12.5 ns met at every corner, setup WNS
      ss_100C_1v60 1.997 ns, tt_025C_1v80 2.229 ns, ff_n40C_1v95 2.314 ns
    REF_COMPARE PASS: 75 packet words equal cycle for cycle on +test=workload

The sky130 script judges setup only. Its table also lists hold at -0.005
ns (typical) and -0.025 ns (fast) on the synthesized netlist, which has no
clock tree and no hold repair. runs/signoff.csv comes from so-13.

31 eco-13: the one ECO script, first round on route-12's database
=================================================================

Commit 1bf3256 folds both ECO scripts into flow/eco.tcl, with its
procedures in flow/eco_lib.tcl, so that the first round uses the later
rounds' recipe: estimates scaled by corner, 0.15 ns and 0.10 ns margins, no
buffer removal, nets of more than eight loads split, cells kept beside the
macro pins they serve (join_output_fences in common.tcl), and up to five
antenna rounds. eco-13 ran it directly on a copy of route-12's final
database (build/flowT, 7 threads, 78 minutes), the input of eco-9. From its
report::

    stage          corner  setup WNS  setup TNS   hold WNS
    before         slow       -2.733   -267.834     -0.011
    repaired       slow       -0.035     -0.040      0.286
    repaired       fast        2.771      0.000      0.100
    after          slow       -0.532    -14.901      0.198
    after          typ         1.890      0.000      0.106
    after          fast        2.716      0.000      0.018

It added 1,514 cells and resized 575. The route ended with no violation,
and the antenna rounds found 218, 14, 1 and then no violations, so the
fourth round, which the old limit of three did not allow, was needed.
One round of the new recipe reached what took eco-9 and eco-10 two
(-0.532 ns against -0.536 ns), with hold met at every corner. No sign-off
run was made on eco-13.

32 place-9: placement of the fixed RTL
======================================

place-9 ran ``make place check-floorplan`` on commit 83943c0 (RTL of
e1f3c7c) in a build folder of its own with eight threads, as ``make ci``
does. The netlist differs from the frozen one, so every stage from
synthesis on gave new databases. The floorplan and scan rules check failed
on one region::

    pass density: west_band at 0.538
    pass density: centre_column at 0.450
    FAIL density: east_band at 0.550, over 0.55
    CHECK FLOORPLAN FAIL: 1 failures

The east band read 0.508 after global placement and 0.549 on clean-1's
placement of the frozen RTL, so the placement repair leaves it at the limit,
and with the netlist of the fixed RTL (whose decoder lies in that band) it
ends just over it. A run with two threads gave the same figures. ``make ci`` runs this check, so CI fails on
it until the band's repair is made smaller or the band is given more room.

33 eco-14: second round of the one script, lost at its outputs
==============================================================

eco-14 ran flow/eco.tcl as the second round (ECO_INPUT=7_eco) on eco-13's
database in build/flowT with 13 threads. Its repair ended at -0.054 ns
setup and +0.100 ns fast hold on its estimates, and its detailed route
ended with no violation. Five antenna rounds found 131, 7, 1, 1 and 1
violations, so one net stayed over the limit after every round: diodes
alone do not mend it. The run then stopped 46 minutes in, at the slack
lines before its outputs::

    Error: eco.tcl, 103 can't read "repoport": no such variable

flow/eco.tcl had been edited and restored while the run read it, which
shifted the interpreter's place in the file. No database, extraction or
routed slack came from eco-14. The script that ran is the committed one.
