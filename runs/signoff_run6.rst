===========================================
Signed-off ovd: whole sign-off runs 5 and 6
===========================================

1 Runs
======

Both runs rebuilt the block from the RTL of commit ``8ebe774`` (the frozen
RTL, see ``runs/freeze.rst``) with ``make signoff THREADS=10
LAYOUT_THREADS=8 SIGNOFF_FLAGS=--record``, on 2026-12-22. ``make signoff``
builds synthesis, layout to GDS and the views, runs ``signoff run
signoff/ovd.toml`` on them and then the project's own checks.

=====  ========  ==========================  =====================================
Run    Flow      Build folder                Sign-off verdict
=====  ========  ==========================  =====================================
run5   0e769e8   build folder run5           SIGNOFF OPEN, 27 passed, open:
                                             electrical (on its pending row)
run6   3db472a   build folder run6           SIGNOFF PASS, 28 passed
=====  ========  ==========================  =====================================

The sign-off command took 590 s in run5 and 660 s in run6. Not applicable in
both: frozen (no ECO), antenna (the kit has no antenna rules), rebuilt,
levels (one level, no hardened block inside), faults, record (figures
written to ``runs/signoff.csv``).

2 Run 5: the scan enable tree
=============================

Run 4 had failed on the slew of ``scan_en`` at its 16 stripe buffers
(0.5485 ns at SS against 0.32 ns), since the port drove them without a
buffer of its own. Run 5 had one root buffer (BUFx12f) ahead of the stripe
buffers. Its electrical check still failed, one level down::

    fail slew/func/SS: 197 pins over; worst scan_enable_leaf_1873343/A
    0.4967 ns (at most 0.32)
    fail slew/func/TT: 7 pins over; worst scan_enable_leaf_1873343/A
    0.3456 ns (at most 0.32)

Each stripe buffer (BUFx4f) sat at mid-height and drove its 17 leaf buffers
over the full 292 um height of the die, so the wire alone was about 290 um
of M2 to M4 per stripe. The enable tree in ``flow/scan.tcl`` now splits each
stripe at mid-height: a buffer for each half-stripe drives its 8 or 9 leaves
over at most 146 um, one BUFx12f for each half of the die drives its 16
half-stripe buffers across the 83 um width, and the root BUFx12f at the
middle drives the two. ``signoff run --only electrical`` on that layout
passed before run 6 was started.

The own checks of run 5 ran after its layout folder had been rebuilt up to
placement for that change, so only its sign-off verdict is kept.

3 Run 6: figures
================

The table gives the main figures of run 6, from ``report.json`` and the own
checks in ``make signoff``.

===================================  ================================================
Figure                               run6
===================================  ================================================
Setup slack, func SS                 +25.7 ps (``u_mac_array.product[5][0][0]`` to
                                     ``u_mac_array.sum[5][16]``)
Output setup slack, func SS          +101.2 ps (``east_tx_valid``)
Hold slack, func FF                  +8.2 ps (``east_rx_data[60]`` to
                                     ``u_east_rx.port_data[60]``)
Hold slack, shift FF                 +8.0 ps (same path)
Setup slack, shift SS                +2,465 ps
Port register skew about the mean    7.6 ps SS, 7.9 ps TT, 8.2 ps FF for ``clk``
                                     (894 registers, window 46.9 ps); 4.2 ps for
                                     ``clk_axi`` (114 registers, window 93.8 ps)
Clock slew at TT                     23.8 ps (limit 60)
Slew, capacitance                    worst 0.2114 ns (limit 0.32), 12.06 fF
                                     (limit 23.04); 0 pins over in either mode
Synthesized cells                    36,055 (sign-off count 36,038, buffers and
                                     ties aside)
Cell area                            6,539.2 um2
Die, core                            24,456.7 um2, 23,635.6 um2
Wire length                          368,130 um
Routing                              0 opens of 45,970 nets, 0 shorts, 0 rule
                                     violations, nothing above M7
DRC                                  258 rules run on 54 of 270 windows; 25,802
                                     markers in 12 rules that stock blocks break
                                     too, not judged by the command
LVS                                  0 opens, 0 shorts, 734 port labels
Power (``test=workload``, SS)        59.4 mW (estimate: SRAM power from the
                                     typical views only)
Static IR drop, SS                   0.518% on VDD (3.27 mV), 0.428% on VSS
                                     (2.69 mV), limit 3%
Coverage                             100% of 760 lines, 100% of 332 branches
Mutants                              28 of 30 (bar 85%), 19 of 20 control (bar 70%)
Throughput                           54.35 cycles a voxel x 4 = 217.39 (goal 220)
===================================  ================================================

Both SRAM views are typical only, so every slack that touches an SRAM is an
estimate; the command says so in its note on the slack check.

The mutant survivors are those of earlier runs: the flop of
``u_regs.weight_host_wdata[1]`` and bit 21 of the MAC holding register,
each inverted, and bit 7 of the record row counter stuck at 0, which only a
frame of 129 rows or more can show.

4 Run 6: own checks
===================

==================  ======  ===================================================
Check               Result  Figures
==================  ======  ===================================================
check-clocks        pass    ``clk`` insertion 233.3 to 248.9 ps at SS (limit
                            350), skew 15.6 ps (limit 80), port registers
                            8.3 ps about their mean (target 25); FF 146.4 to
                            164.0 ps, skew 17.6, spread 9.4 ps. ``clk_axi``
                            242.7 to 251.4 ps at SS (limit 420), spread 4.5 ps
check-vt            pass    2,069 SLVT of 42,700 cells, 4.85% (limit 35%)
check-xprop         pass    11 control outputs known in all 200 cycles after
                            reset
check-scan          pass    16 chains of 539 to 540 flops, 96 bits shifted
                            through each on the final netlist
check-abutment      pass    worst halo link at SS: setup +488.1 ps, hold
                            +152.4 ps; at FF +685.9 ps and +81.7 ps
check-views         FAIL    see section 5
floorplan-check     pass    every rule; 57.0% placed, bands 13.1 to 50.4%
==================  ======  ===================================================

After run 6 the abutment check was changed to time the views with a
propagated clock and the 5% derate. With an ideal clock, OpenSTA takes each
view's own tree delay back out of its arcs, which had read 25 to 35 ps
better than the arcs as written. On the views that ``make signoff`` now
writes from sign-off's extraction it gives a worst setup slack of
+435.2 ps at SS and a worst hold slack of +49.8 ps at FF
(``westbound``/``eastbound_data``), and it fails at a period of 300 ps.

The clock figures are read from the sign-off extraction at SS and FF. The
port-register spread of 8.3 ps at SS meets the target of 25 ps; run 4's
30.2 ps had been read with estimated wires before routing.

5 Views against extracted timing
================================

``check-views`` compares, port by port, the setup and hold of every input
and the longest and shortest clock-to-output of every output, between the
Liberty view and the routed netlist with sign-off's extraction, timed in
OpenSTA at each corner. The limit is 10 ps. A positive figure is a view more
pessimistic than the block. In run 6 the views were still written from the
flow's extraction, and the check gave::

    ss  setup 19.1 (s_axi_awvalid)  hold 19.6 (s_axi_wstrb[2])
        output_max -7.2 (east_tx_valid)  output_min -6.9 (east_tx_valid)
        15 port figures over 10 ps
    tt  setup 12.6  hold 13.1  output_max -6.3  output_min -5.6
        7 port figures over 10 ps
    ff  setup 9.3  hold 8.8  output_max -6.3  output_min -6.1   pass

Three attempts were made on the misses, each on run 6's layout (run 5's for
the first):

1. The flow's extraction counted vias as shorts. With the platform's via
   resistances on the cut layers (``set_cut_resistances`` in
   ``flow/setup.tcl``), outputs came within 7.4 ps; the rest is the
   difference between the router's extraction and sign-off's, which the
   block alone shows with both (7.4 ps at ``east_tx_valid``, 10.2 ps at
   ``feat_data[149]``).
2. The views written from sign-off's own extraction, as ``make signoff``
   now does::

       ss  setup 13.2 (s_axi_awvalid)  hold 18.4 (s_axi_wdata[23])
           output_max 0.6  output_min -1.5   11 port figures over 10 ps
       tt  setup 8.5  hold 13.5  output_max 0.4  output_min -1.2   5 over
       ff  setup 5.9  hold 10.2  output_max 0.3  output_min -1.0   1 over

   Every output and every input of ``clk`` is then within 10 ps. The misses
   are seven AXI4-Lite inputs (``s_axi_awvalid``, ``s_axi_arvalid``,
   ``s_axi_wdata[17]``, ``[18]``, ``[21]``, ``[23]``, ``s_axi_wstrb[2]``).
   The router writes the views with its own timer, and that timer, run on
   the block with the same netlist and extraction, agrees with the views
   within 9.7 ps at every port. Against OpenSTA it differs at these inputs:
   on the hold path of ``s_axi_wdata[23]`` in run 6's layout, both timers
   see the AO32x1 capture mux ``_46558_`` with 97 ps of slew at its pin A2
   and 0.48 fF of load, and the router's timer gives the falling arc from A2
   to Y 34.2 ps where OpenSTA gives 52.1 ps. Read from the SS Liberty, the
   cell's fastest state-dependent arc (``A1 * A3 * !B1 * !B2``) gives
   54.8 ps at that slew and load (below the tables' smallest load of
   0.72 fF, so extrapolated), and 0.95 of it is OpenSTA's figure. The
   router's 34.2 ps lies below every entry of the cell's tables at that
   slew, so its timer does not take the arc at the slew it reports. Its
   views are pessimistic there, which is the safe side for a chip.
3. The SS view written by OpenSTA's ``write_timing_model`` from the same
   database, extraction and constraints had no arcs for the AXI4-Lite ports
   (62 inputs, 41 outputs) and read 17 to 24 ps off at the inputs of
   ``clk``, since it leaves the 5% derates out of its arcs.

A combinational definition of ``clk_axi`` for the views changed nothing.
The target stays open in ``signoff/pending`` under ``check-views`` with its
best figure, 18.4 ps at SS, from the second attempt.

The check was seen to fail on a bad input: the SS view against the FF
block's figures fails with 204 ps at ``s_axi_rdata[26]``, and a figure file
with a line that is no number stops it.

6 Run 7: the final flow from an empty build folder
==================================================

Run 7 repeated ``make signoff THREADS=10 LAYOUT_THREADS=8
SIGNOFF_FLAGS=--record`` on commit ``3b2c142`` in an empty build folder
(``build folder run7``), with the views written after the sign-off run from
its extraction, the abutment check on a propagated clock, and the testbench
that takes up to 200 rows. The sign-off command took 637 s and gave::

    SIGNOFF PASS ovd: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Its 19 recorded figures equal run 6's (``runs/signoff.csv`` is unchanged),
so the flow rebuilds the same layout. The own checks gave the same results
as above: views from sign-off's extraction written, check-clocks,
check-vt, check-xprop, check-scan, check-abutment (setup +435.2 ps at SS,
hold +49.8 ps at FF) and floorplan-check pass, and check-views fails with
18.4 ps at SS, 13.5 ps at TT and 10.2 ps at FF, as in section 5, attempt 2.
