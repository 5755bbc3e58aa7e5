===================================================
Runs corr-1 to corr-3: estimates against extraction
===================================================

On clean-2 the route stage read -1.023 ns of setup at the slow corner on
global-route parasitics (5_1_grt.odb), and the first ECO round read -3.790 ns
on the extraction of 6_final (7_eco_before_slow.spef). The runs below
compare the two sources on one netlist and trace the step of 2.77 ns to its
parts. Every run reads clean-2's databases and extraction, which were not
changed. Unless stated otherwise, a figure is from run corr-1.

1 Method
========

scripts/correlation.tcl loads a database with the slow and fast corners as
the flow's stages do, then takes its parasitics from one source: a global
route with route.tcl's settings (on a routed database this returns the
guides stored in it), the placement estimate, or the extraction read per
corner. With CORR_NO_R it sets every wire and via resistance to almost zero
(the SPEF's resistance unit is scaled down), so that the share of
resistance can be taken out. It writes the slack, the worst path of each of
200 listed setup endpoints and the estimate's own SPEF. The 200 endpoints
are the worst of the extraction. The commands, from the worktree root with
build/flow holding links to clean-2's databases and SPEF files::

    export FLOW_BUILD=build/flow NUM_CORES=1
    F=build/flow; E=$F/corr/endpoints_x200.txt
    CORR_NAME=e5p CORR_DB=5_1_grt.odb CORR_SOURCE=route CORR_ENDPOINTS=$E \
      openroad -no_init -exit scripts/correlation.tcl
    CORR_NAME=e6p CORR_SOURCE=route CORR_ENDPOINTS=$E openroad -no_init -exit scripts/correlation.tcl
    CORR_NAME=en CORR_SOURCE=route CORR_NO_R=1 CORR_ENDPOINTS=$E openroad -no_init -exit scripts/correlation.tcl
    CORR_NAME=xp CORR_SOURCE=extract CORR_SPEF_SLOW=$F/7_eco_before_slow.spef \
      CORR_SPEF_FAST=$F/7_eco_before_fast.spef CORR_ENDPOINTS=$E \
      openroad -no_init -exit scripts/correlation.tcl
    (xn: as xp with CORR_NO_R=1; p6: CORR_SOURCE=placement;
     a6b, a5b: as e6p and e5p with CORR_RC=flow/parasitics.tcl)
    python3 scripts/correlation_split.py --before $F/corr/e5p/setup_paths.json \
      --estimate $F/corr/e6p/setup_paths.json --estimate-no-r $F/corr/en/setup_paths.json \
      --extract $F/corr/xp/setup_paths.json --extract-no-r $F/corr/xn/setup_paths.json \
      --endpoints $E --out $F/corr/split.txt
    python3 scripts/correlation_nets.py --def $F/6_final.def --guides $F/corr/e6/route.guide \
      --extract $F/7_eco_before_slow.spef --estimate e6=$F/corr/e6p/estimate_slow.spef \
      --estimate a6=$F/corr/a6/estimate_slow.spef --estimate p6=$F/corr/p6/estimate_slow.spef \
      --nets $F/corr/nets_x200.txt --out $F/corr/nets_slow.txt

The endpoint list is the 200 worst endpoints of run x (the same as xp
without a list), and the net list holds the nets of their paths. Each
OpenROAD run took 64 to 100 s on one thread, and each net comparison about
four minutes.

correlation_split.py splits each endpoint's difference between the estimate
and the extraction into four parts that add up to it: clock arrival (capture
minus launch), wire capacitance (the change in cell delays with no wire
resistance in either source), wire resistance (the change in the wire
delays between pins) and slew (the rest of the change in cell delays, which
the resistance makes through the slews, and the change in the setup time).

2 Results
=========

2.1 The netlist and its route
-----------------------------

route.tcl estimates right after the global route. The antenna repair that
follows the first detailed route inserted 632 diodes on 359 nets, and its
incremental global route gave 270 nets new guides, which the second
detailed route follows. Ten of them more than doubled, all long nets into
FRAG1 and the D net of u_cand_table.cfg_a_freq[17], which went from 511 um
to 2,138 um, out of the west band to the core's west edge and back::

    _143918_                  511 um guided at the route stage
                             2,138 um guided after the antenna repair
                             2,153 um routed (637 Metal2, 1,038 Metal3, 451 Metal5)

On 6_final the same global-route estimate therefore reads -2.352 ns, where
the route stage read -1.023 ns. Apart from this, the detailed route follows
its guides: the routed length over the guided length is 1.020 at the median
and 1.504 at the 99th percentile of 44,470 signal nets, and on the layers
1.089 (Metal2), 1.021 (Metal3), 0.998 (Metal4) and 0.994 (Metal5). No net
without a diode routes over twice its guide.

2.2 Split of the difference
---------------------------

The sum over the 200 endpoints is given in the following table (ns; route is
the estimate on 6_final minus that on the route stage's database, and the
four parts add up to the extraction minus the estimate on 6_final).

==============  ========  ========  ========  ========  ========  ========  ========
Sum of          Route     Total     Clock     Wire C    Wire R    Slew      Rest
==============  ========  ========  ========  ========  ========  ========  ========
200 endpoints   -11.835   -329.895  +0.816    -331.968  -15.453   +16.576   +0.135
==============  ========  ========  ========  ========  ========  ========  ========

The worst endpoints are listed in the following table (slack in ns: the
route stage's estimate, the estimate on 6_final, the extraction, and the
parts of the last difference).

=========================================  ======  ========  =======  ======  =======  ======  ======
Endpoint                                   Stage   6_final   Extr.    Clock   Wire C   Wire R  Slew
=========================================  ======  ========  =======  ======  =======  ======  ======
u_cand_table.cfg_a_freq[17]/D              0.762   -2.352    -3.790   -0.018  -1.449   0.195   -0.167
u_claim_queue.scan_entry[6]/D              0.043   0.045     -2.798   -0.183  -2.242   -0.424  0.004
u_claim_queue.test_claim[8]/D              -0.006  -0.135    -2.717   -0.019  -2.551   -0.094  0.085
u_claim_queue.scan_entry[29]/D             0.424   0.411     -2.614   -0.049  -2.881   -0.100  0.003
u_claim_queue.test_stale/D                 0.641   0.512     -2.314   -0.050  -2.747   0.000   -0.032
u_erasure_dec.state[2]/D                   -1.023  -1.157    -2.282   0.030   -1.103   -0.029  -0.021
u_erasure_dec.u_frag0.u_macro/A_MEN        -0.320  -0.521    -1.723   0.102   -1.263   -0.037  -0.012
=========================================  ======  ========  =======  ======  =======  ======  ======

Wire capacitance makes the whole difference. The clock's arrival, the
resistance and the slews nearly cancel. The slew at cfg_a_freq[17]'s D pin
is 5.09 ns in the extraction: an a21oi_1 drives the detoured net with 396
fF.

2.3 The worst nets and the layer values
---------------------------------------

The worst paths run through long fanout nets on Metal4 and Metal5, for
example (capacitance at the slow corner, fF)::

    net            routed  M2/M3/M4/M5 (um)   extracted  estimate, setRC
    net12830       1522    13/94/478/937      361.5      180.7
    net12900       1326    39/74/281/932      318.2      147.9
    _073302_       1407    45/184/555/623     330.5      194.4
    frag_wr_addr[2] 1731   308/927/10/486     356.2      265.3

A least-squares fit of the nominal extraction to the routed length per
layer, over the 44,470 signal nets above 20 um, gives the values in the
following table against the kit's setRC.tcl (the capacitance fit leaves 24%
rms, the resistance fit 0.5%).

=======  =========  =========  ==========  ==========
Layer    C extr.    C setRC    R extr.     R setRC
         (fF/um)    (fF/um)    (ohm/um)    (ohm/um)
=======  =========  =========  ==========  ==========
Metal2   0.164      0.169      0.44        2.54
Metal3   0.166      0.183      0.44        1.54
Metal4   0.170      0.166      0.43        0.63
Metal5   0.191      0.086      0.44        0.68
Via1-4   n/a        n/a        20 a cut    2 a cut
=======  =========  =========  ==========  ==========

So setRC.tcl's Metal5 capacitance is under half of the extraction's, and
the estimate leaves out the slow corner's scale of 1.12 on top. On the
slow corner, extraction over estimate for signal nets over 200 um is 1.40
in capacitance and 1.13 in resistance. The placement estimate of setRC.tcl
reads 1.19 in capacitance and 0.67 in resistance on the same nets.

The clock nets route 51% of their wire on Metal2 and Metal3 (88,354 and
130,171 um, against 95,286 and 118,301 um on Metal4 and Metal5), since
route.tcl keeps only the nets above the leaves on Metal4 and Metal5. Their
effect on the 200 endpoints sums to +0.8 ns, so the clock is not a cause.

3 Cause
=======

The step of 2.77 ns has two parts. The worst endpoint in the extraction,
cfg_a_freq[17], was at +0.76 ns at the route stage and lost 3.11 ns to the
antenna repair's new route of its D net, which no estimate sees, since the
stage estimates before that repair. Across the 200 worst endpoints the
difference is wire capacitance: Metal5 at 0.086 fF/um in setRC.tcl against
0.191 fF/um extracted, and the 1.12 of the slow corner, make the estimate of
a long Metal4 and Metal5 net about half of its extraction. The netlist
changes (632 diodes, fill), via resistance and Metal2 and Metal3
resistance are small or cancel.

4 Fix
=====

flow/parasitics.tcl sets the fitted values per layer and per corner, with
the corner scales of the extraction (1.12 slow, 1.0 typical, 0.88 fast), the
LEF's 20 ohm per via cut, and placement values per corner for signal and
clock nets. A first set (corr-2), with the plain fit and 3% more at the slow
corner, read 8% more capacitance than the extraction on long nets and
-4.510 ns; the capacitance was then trimmed by 3% and the extra 3% dropped
(corr-3). The result on one netlist, 6_final, with the route stage's
database for reference, is given in the following table.

================================  =========  ==========  ===========  ==========  =========
Source                            Database   Setup WNS   Setup TNS    Hold WNS    Run
                                             slow (ns)   slow (ns)    fast (ns)
================================  =========  ==========  ===========  ==========  =========
Global route, setRC.tcl           5_1_grt    -1.023      -14.338      -0.149      corr-1
Global route, parasitics.tcl      5_1_grt    -2.863      -724.402     -0.205      corr-3
Global route, setRC.tcl           6_final    -2.352      -18.323      -0.149      corr-1
Global route, first set           6_final    -4.510      -1,346.468   -0.214      corr-2
Global route, parasitics.tcl      6_final    -3.994      -706.080     -0.204      corr-3
Extraction (7_eco_before)         6_final    -3.790      -347.718     -0.136      corr-1
================================  =========  ==========  ===========  ==========  =========

The table of runs lists the extraction's figures under corr-1 and the
estimates on 6_final under corr-2 and corr-3.

On the 200 endpoints, the estimate minus the extraction was +1.649 ns on
average with setRC.tcl (no endpoint within 0.25 ns) and is -0.033 ns with
parasitics.tcl (median -0.057 ns, from -0.654 to +0.803 ns, 136 endpoints
within 0.25 ns). The new estimate errs on the pessimistic side in worst
slack (0.20 ns) and hold (0.07 ns), and reads twice the extraction's total
negative slack, because the capacitance fit's spread (24% rms) leaves
short nets overestimated.

To use it, a stage must source flow/parasitics.tcl right after
``source $::platform_dir/setRC.tcl`` in open_stage (flow/common.tcl) and in
eco_load_corners (flow/eco_lib.tcl), and the lines that it replaces must go:
``set_wire_rc -clock -layers {Metal4 Metal5}`` in flow/cts.tcl, which
averages the layers without the corner scale and would overwrite the
per-corner clock values, and the per-corner ``set_wire_rc -signal`` block
in flow/eco.tcl. scripts/clock_insertion.tcl, scripts/idle_power.tcl and
flow/views.tcl source setRC.tcl on their own. None of these edits is made
here.

5 Not done
==========

- No flow stage has run with flow/parasitics.tcl. Its placement values come
  from the ratios of run p6 and were not checked by a run of their own.
- The antenna repair's detours are not fixed. An estimate at the route
  stage cannot see them. Limiting the repair's incremental global route, or
  estimating after it, is open.
- Hold at the fast corner was compared by its worst slack only, without a
  split. The typical corner was not run.
- The resistance stays about 9% above the extraction on long nets.
- Run e, an estimate from 5_1_grt.guide read into 6_final with read_guides,
  gave over 1,000 warnings EST-0026 (missing route to pin) and -0.059 ns.
  It was discarded. The first try of e5p stopped with a Tcl error after
  the script was edited while the run was queued, and was run again.
