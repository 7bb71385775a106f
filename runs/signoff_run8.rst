==========================================================
Whole sign-off run 8: ECO stage, spare cells, outline goal
==========================================================

1 Run
=====

Run 8 rebuilt the block from an empty build folder with ``make signoff
THREADS=10 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record`` on commit ``a5408ad``
(RTL frozen at ``8ebe774``), on 2026-12-22. Against run 7 the flow gained
three things: spare cells placed before detailed placement
(``flow/spares.tcl``, ``runs/spares.rst``), the ECO stage between routing and
fill (``flow/eco.tcl``, ``runs/eco_demo.rst``), and the proof of the routed
netlist against the RTL among the own checks. The configuration gained the
frozen check of the finished layout against the routed database, and the
locked limits gained the die-area goal of 24,450 to 24,460 um2.

The sign-off command took 643 s and gave::

   PASS  frozen       5 of 5 items passed, 108 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 132 s
   PASS  rtl          7 of 7 items passed, 636 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ovd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Not applicable: antenna (the kit has no antenna rules), rebuilt, levels (one
level, no hardened block inside), faults, and record, whose figures were
written to ``runs/signoff.csv`` by ``--record``. A run of the same flow
files into another build folder half an hour earlier, before the proof of
the routed netlist was committed and without ``--record``, gave the same
sign-off figures.

2 ECO stage
===========

The ECO stage timed the routed database at SS and FF, one corner a session,
found no miss at its margins and changed nothing. Sign-off's frozen check
agreed: 0 cells added, removed, resized or moved, 0 nets rerouted. From
``build/layout/reports/eco.rpt``::

   setup func SS worst (ps)           21.58       21.58
   hold func FF worst (ps)            10.24       10.24
   hold shift FF worst (ps)           10.24       10.24
   The ECO stage changed nothing: no miss at the margins and no change listed.
   PASS: no miss at the margins after the ECO

The stage took 36 s of the layout's 106 s. Its repair on a block with misses
is shown in ``runs/eco_demo.rst``.

3 Figures against run 7
=======================

The table compares the main figures of run 8 with those of run 7, from
``report.json`` and the own checks of ``make signoff``.

=========================================  =====================  =====================
Figure                                     run7                   run8
=========================================  =====================  =====================
Setup slack, func SS                       +25.7 ps               +22.8 ps
Setup slack, shift SS                      +2,465 ps              +2,456 ps
Hold slack, func FF                        +8.2 ps                +12.6 ps
Hold slack, shift FF                       +8.0 ps                +13.0 ps
Worst hold at any corner                   +8.0 ps (shift FF)     +12.6 ps (func FF)
Port register skew, func SS, clk, clk_axi  7.6 ps, 4.2 ps         5.9 ps, 5.5 ps
Clock skew, clock slew at TT               16.5 ps, 23.8 ps       15.4 ps, 23.1 ps
Slew, capacitance                          0 pins over            0 pins over
Placed cells (sign-off count)              42,700                 43,136
Hold buffers, repair buffers               3,025, 2,635           3,148, 2,430
Spare cells                                none                   390 (39 groups)
Cell area                                  6,539.2 um2            6,623.2 um2
Die area (goal 24,450 to 24,460 um2)       24,456.7 um2           24,456.7 um2
Wire length                                368,130 um             370,721 um
IR drop VDD, VSS                           0.518%, 0.428%         0.450%, 0.421%
Power at the workload (SS, estimate)       59.4 mW                59.6 mW
Routing, DRC, LVS                          pass                   pass
Mutants, control mutants                   28 of 30, 19 of 20     28 of 30, 19 of 20
Clock insertion clk at SS (own)            248.9 ps               251.2 ps
Port register spread SS, FF (own)          8.3 ps, 9.4 ps         5.4 ps, 7.5 ps
SLVT share (own)                           4.85%                  5.01%
Abutment setup SS, hold FF (own)           +435.2 ps, +49.8 ps    +435.0 ps, +52.0 ps
Views against extraction SS, TT, FF (own)  18.4, 13.5, 10.2 ps    17.6, 12.4, 9.6 ps
=========================================  =====================  =====================

Setup lost 2.9 ps. The worst path moved from the MAC array to the west halo
receive path ``west_rx_valid`` to ``u_west_rx.port_data[13]``, where setup
repair placed one more buffer on the enable fan-out after the spare cells had
taken room near it; ``runs/spares.rst`` gives the trials. Hold at FF gained
4.6 ps, since hold repair came out differently on the halo receive paths.

4 Own checks
============

``make signoff`` ran the own checks after the sign-off command::

   PASS views from sign-off's extraction
   PASS check-clocks
   PASS check-vt
   PASS check-xprop
   PASS check-scan
   PASS check-abutment
   FAIL check-views
   PASS floorplan-check
   PASS equivalence-routed

``check-scan`` shifted all 16 chains of 539 and 540 flops on the final
netlist (``8634 flops in 16 chains of 539 to 540, 39 spare flops off the
chains``). ``equivalence-routed`` proved the routed netlist, spare cells
included, equal to the RTL in 8.2 s of checker time (``Verdict: EQUIVALENT
(exit 0)``).

``check-views`` is the open item of ``signoff/pending``. At SS the views read
seven AXI4-Lite inputs more than 10 ps pessimistic::

   hold            470     17.6  s_axi_wdata[21]
     s_axi_wdata[21] hold: view 124.8 ps, block 107.2 ps
     s_axi_awvalid setup: view 209.8 ps, block 196.6 ps
   view-compare: FAIL: 12 port figures differ by more than 10 ps or lack a path at ss

TT misses by up to 12.4 ps at five of them, and FF now passes with 9.6 ps.
The cause is unchanged from ``runs/signoff_run6.rst``: the router's timer,
which writes the views, times the AO32x1 capture mux of these inputs faster
than OpenSTA. No fourth attempt was made.

5 Not checked
=============

The SRAM timing and power figures rest on typical-only views and are
estimates. A metal-only change on the spare cells has not been tried. The
flop mutant survivors 5 and 7 are not proved equivalent
(``runs/mutants.rst``).
