=================================
Run handoff-1: the hand-off views
=================================

``make handoff`` builds every view of the block from the flow's last
database (VIEW_SOURCE, by default the last ECO round, 9_eco) into
``build/flow/views/`` and reads each view back with the tool that would use
it. Run handoff-1 built them at commit 6dbc1f4 from clean-2's 9_eco, the
database that sign-off run so-14 judged, so its views carry so-14's open
misses (README section 1).

1 Run
=====

The build folder held copies of clean-2's 9_eco.odb, .def, .v, .sdc, .gds
and its three extractions, and none of the stages before them. The content
stamp of each flow stage hashes the database before it, so a plain ``make
handoff`` would have rebuilt the whole flow from synthesis. make's -o option
marks the two files of the eco target as old, which keeps their rules out of
the run while the hand-off rules still hash their content::

    make sky130-netlist
    make -j2 handoff NUM_CORES=1 -o build/flow/9_eco.odb -o build/flow/9_eco.gds

The sky130 reference netlist was built first on its own, because
scripts/own.mk gives its synthesis and buffering two threads (synthesis
110 s, buffering 30 s). In handoff-1 both were up to date. handoff-1 took
767 s on two threads, of which the six SDC measurements took 151 to 168 s
each, two at a time. Two complete runs with drafts of these scripts, one
with the bare synthesized sky130 netlist, gave the same LEF, SDC and pin
order byte for byte, and Liberty files that differ only in the order of
two timing groups of sample_rst_n. A second ``make handoff`` after one of
them rebuilt nothing.

A first attempt with a draft of the scripts stopped in the SDC writer, which
compared the six measurements with the session's object handles still in
them::

    Error: sdc.tcl, 406 sdc: Clocks in func mode differ between the slow and typ corners

The figures are now measured by flow/handoff/sdc_figures.tcl and written by
flow/handoff/sdc.tcl, and handles are dropped before the figures are saved.

2 Views
=======

The views and their read-back in handoff-1 are listed in the following
table. Every check passed.

=================  ==================================  ===========================================
File               Content                             Read back by, result
=================  ==================================  ===========================================
bdet.gds           9_eco.gds, SRAMs and cells merged   KLayout: outline, 223 pins and labels,
                   from the kit's GDS (flow/gds.py)    7 SRAMs, no TopVia2 or TopMetal2 shape
bdet.lef           abstract with cut obstructions      OpenROAD: size, pins against the pin
                   and antenna figures                 order, obstructions, antenna figures
bdet_slow.lib      timing models, slow and fast, one   OpenSTA: 221 pins and VDD, VSS; an
                   corner a session                    instance timed at both corners
bdet_fast.lib      as above                            as above
bdet.v             gate netlist without fill cells     OpenSTA, with the SPEF and SDC below
bdet_slow.spef     extraction with the capacitance     OpenSTA: 9 unannotated drivers, as on
                   scaled by 1.12                      the database
bdet_typ.spef      the same, scaled by 1.0             as above
bdet_fast.spef     the same, scaled by 0.88            as above
bdet.sdc           both modes, three corners           OpenSTA: every port's slack against the
                                                       flow's SDC on the database
bdet_pins.txt      221 ports by edge                   OpenROAD, against the LEF
bdet_sky130.v      sky130 reference netlist, buffered  OpenSTA: links to the kit's Liberty,
                   for fanout (sky130-netlist)         103,842 instances, 14 SRAM macros, the
                                                       same 221 ports
=================  ==================================  ===========================================

The GDS is the same file as clean-2's 9_eco.gds, and the netlist is the same
as clean-2's views. Each SPEF equals 9_eco's own extraction at its corner
(9_eco_after_*.spef) but for its date line. The slow Liberty differs from
clean-2's only in the supply pins, which are now pg_pin groups with a
voltage map, as the LEF has them.

3 SDC figures
=============

The flow's SDC counts each port budget from the clock's arrival at a port
register nearest the mean (a -reference_pin delay). The hand-off SDC gives
the same delays by number from the clock edge at the port: the budget plus
the reference register's late arrival for -max, or its early arrival for
-min, subtracted for an output. The arrivals of handoff-1 in func mode are
listed in the following table (ns). Shift mode chose the same registers and
reads the same arrivals.

==========  ==========  =========  =========  ========  ==========  =========
Clock       Slow early  Slow late  Typ early  Typ late  Fast early  Fast late
==========  ==========  =========  =========  ========  ==========  =========
core_clk    2.1361      2.3610     1.4012     1.5487    0.9753      1.0780
axi_clk     1.9175      2.1194     1.2065     1.3335    0.8097      0.8949
sample_clk  1.9763      2.1843     1.2630     1.3959    0.8549      0.9449
==========  ==========  =========  =========  ========  ==========  =========

At the slow corner in func mode, for example, the packet outputs get
``-max 1.8390`` (4.2 - 2.3610) and the sample inputs ``-max 12.1843``
(10.0 + 2.1843).

At every corner the reference registers are those in so-14's constraints as
read (its effective.sdc), core_clk's at the slow corner being
u_cand_table.g_cand[28].hop_state[9]. In each of the six read-backs every
port's worst setup and hold slack on the netlist, SPEF and hand-off SDC lay
within 1 ps of the flow's SDC on the database. The totals are listed in the
following table (ns). The func figures at the slow and fast corners are
those of so-14 (setup -0.714 ns, hold -0.029 ns).

=====  =======  =========  =========  =========  =========
Mode   Corner   Setup WNS  Setup TNS  Hold WNS   Hold TNS
=====  =======  =========  =========  =========  =========
func   slow     -0.7142    -4.8816    0.2088     0.0000
func   typ      1.7205     0.0000     0.0466     0.0000
func   fast     2.6222     0.0000     -0.0293    -0.0754
shift  slow     18.2830    0.0000     0.2089     0.0000
shift  typ      22.1767    0.0000     0.0466     0.0000
shift  fast     24.3226    0.0000     -0.0293    -0.0755
=====  =======  =========  =========  =========  =========

4 LEF
=====

The 221 signal pins are 0.2 x 0.72 um at the die edge, on Metal3 on the
west (24) and east (68) edges and on Metal4 on the north (111) and south
(18) edges. Obstructions cover Metal1 to Metal5 over the whole outline, less
each pin and the layer's spacing beside it along the edge, and TopMetal1
over 91.7% of it, less the VDD and VSS straps and their spacing. TopMetal2
carries nothing. Every input has an ANTENNAGATEAREA (0 on the nine unread
inputs s_axi_wdata[31:24] and s_axi_wstrb[3], 2.9016 um2 on sample_clk at
most) and every output an ANTENNADIFFAREA. Four scan inputs also carry the
diffusion area of their diodes.

5 Checks seen failing
=====================

Each read-back was run once by hand on a bad copy of a view. The results
are listed in the following table. Each exited with status 1.

==============  ==========================================  ==============================================
Check           Bad input                                   Message
==============  ==========================================  ==============================================
check_lef       Metal3 obstruction over the whole outline   an obstruction on Metal3 covers pin pkt_data[0]
                                                            (92 pins)
check_lef       smp_valid moved 5 um in the pin order       smp_valid: the pin order's Metal3 (0.360,
                                                            945.800) is off the LEF pin
check_lef       no LEF file                                 check_lef: cannot read build/flow/views/
                                                            missing.lef
check_liberty   the slow model named bdet_fast              pkt_valid clock to output 3.109 ns slow,
                                                            3.109 ns fast: the fast view's clock to output
                                                            on pkt_valid is not below the slow view's
check_gds       a TopMetal2 box added to the top cell       shapes on TopMetal2 (134/0)
check_timing    sample inputs' slow -max delay 1 ns short   port smp_valid: setup 6.307536, hold 2.713487
                                                            against 5.307500, 2.713490 (22 ports)
check_sky130    one cell renamed sky130_fd_sc_hd__buf_99    module sky130_fd_sc_hd__buf_99 not found.
                                                            Creating black box for _086466_.
==============  ==========================================  ==============================================

6 Not checked
=============

The LEF gives no partial metal areas of the block's own wiring. The GDS
check compares the outline, pins, labels and chip layers with the LEF, not
each shape of the layout with the obstructions. The Liberty check times an
instance of each model but does not compare the models with flat timing.
The sky130 netlist was read back, not simulated (the own checks do that).
The SPEF read-back compares the netlist's annotation and slack with the
database's under the same extraction, not with sign-off's own extraction.
``make handoff`` has not run on a build that also ran the flow before it.
