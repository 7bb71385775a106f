==================
Release 2.0 record
==================

Release 2.0 is a new synthesis and layout of the release 1.2 function at
release 1.2's footprint. Its sources are commit ``4b6fbe9``: release 1.1's
RTL and testbench folded into ``rtl/`` and ``tb/`` (``2b74485``), synthesis
with inferred clock gates and the cell set of ``runs/cell_set.rst``, and the
hold repair of ``runs/hold_repair.rst``. The causes come from the diagnosis
of release 1.2, ``runs/diagnosis_1_2.rst``.

1 Runs
======

Run 15 was ``make signoff SIGNOFF_FLAGS=--record`` in the working build
folder on commit ``5eefbae`` (layout sources) with the Makefile of
``4b6fbe9``. Sign-off passed 29 checks and failed ``rebuilt``, because
``views/2.0`` did not exist yet, and the own checks ``check-views`` and
``check-abutment`` failed for the same reason. ``check-ties`` failed because
its rule tried to remake the final netlist, which has no rule of its own;
``4b6fbe9`` mends the rule. The views of run 15 were committed with ``make
commit-views``, and ``runs/signoff.csv`` holds its figures.

Run 16 is the release run. From a clean clone of ``4b6fbe9`` with an empty
build folder (the build folder of run 16), eight router threads and an empty
home folder, the following commands ran in turn, each on the build of the
one before::

   make signoff THREADS=8 LAYOUT_THREADS=8
   signoff run signoff/ovd.toml -D build=build -j 8 --release --out build/signoff/release
   make handoff THREADS=4

Their verdicts are given in the following table.

==================================  ======================================================
Step                                Result
==================================  ======================================================
``make signoff``, sign-off          SIGNOFF PASS ovd: 31 passed; not applicable: antenna
                                    (the kit has no antenna rules), levels, faults
``make signoff``, own checks        12 of 12 passed (views from sign-off's extraction,
                                    clocks, SLVT share, four-state reset, scan shift,
                                    abutment, views, floorplan, routed proof, pins, joined
                                    inputs, hold cells); exit 0 after 18 minutes
``signoff run --release``           SIGNOFF PASS ovd: 31 passed, exit 0 after 11 minutes
``make handoff``                    exit 0, manifest of 14 files, see section 4
==================================  ======================================================

The finished DEF and LEF of run 16 equal run 15's byte for byte, and every
sign-off figure of the two runs is equal but for the RTL simulation time.
The ``record`` check passed against ``runs/signoff.csv``.

2 Release 2.0 targets
=====================

The targets of specification section 1.1 for release 2.0 are given in the
following table, with release 1.2 in run 14.

====================================================  ============  =================  =================
Target                                                Limit         Release 1.2        Release 2.0
                                                                    (run 14)           (run 16)
====================================================  ============  =================  =================
Logic power (``power_mw - macro_power_mw``), SS       11.0 mW       12.23 mW           10.21 mW
Cells with two inputs on one net, synthesized         0             10,153             0
Cells with two inputs on one net, final               0             9,975              0
Hold repair cells (``hold*``)                         1,600         3,148              788
Worst setup, ``func``, SS                             +18.1 ps      +23.1 ps           +32.3 ps
Worst hold, FF (ECO margin 10 ps on the router)       met           +12.6 ps           +7.0 ps
Pins and outline against release 1.2's LEF            equal         (reference)        equal
====================================================  ============  =================  =================

The joined counts are those of ``checks/tied_inputs.py`` on release 1.2's
synthesized netlist (``eco12/synth``, release 1.1's RTL) and final netlist.
``check-pins`` compared ``build/layout/ovd.lef`` with ``views/1.2/ovd.lef``
and found every pin and the size equal. The same check failed, as it must,
on a copy of that LEF with ``east_rx_data[0]`` moved by one track (0.048 um
on M4, ``tests/cases/pins/bad_lef.py``), with the line::

   east_rx_data[0]: moved by dx 0 um, dy 0.048 um on M4 (83.508 184.128 83.592 184.152 -> 83.508 184.176 83.592 184.2)

``check-hold-cells`` failed on release 1.2's final netlist (3,148 cells,
more than 1,600), and ``check-ties`` failed on both release 1.2 netlists.

3 Against release 1.2
=====================

Every figure of release 1.2 is from run 14 (sign-off's ``ovd_1_2`` run and
the own checks of its ``make signoff``), and every figure of release 2.0
from run 16. The diagnosis figures of release 2.0 come from the rules of
``tools/diagnosis.mk`` on run 15's layout and sign-off run, which equal run
16's.

3.1 Power
---------

The power at the workload at SS is split by the timer's classes in the
following table, in mW. The macro power is sign-off's fixed SRAM figure.

==============================  ===========  ===========
Figure                          Release 1.2  Release 2.0
==============================  ===========  ===========
Total                           59.56        57.44
Macros                          47.33        47.23
Logic                           12.23        10.21
Sequential                      6.15         3.59
Clock network                   2.93         4.35
Combinational                   3.16         2.27
Leakage of the logic            0.30         0.51
==============================  ===========  ===========

Sequential power fell by 2.56 mW because 80.1% of the registers now load
through a clock gate. The clock network rose by 1.42 mW: the 580 inferred
gates are clocked on every edge, and the trees behind them take 958 clock
buffers, against 463. The leakage rose with the ``xp`` cells and the delay
cells.

3.2 Cells
---------

The cells of each netlist are counted by kind in the following table
(macros, fill, decap and taps left out).

=========================  ===========  ===========  ===========  ===========
Kind                       1.2 synth.   2.0 synth.   1.2 final    2.0 final
=========================  ===========  ===========  ===========  ===========
Registers                  8,634        8,634        8,634        8,634
Clock gates                6            586          6            586
Logic                      27,719       24,834       27,256       24,631
Clock buffers                                        463          958
Hold cells                                           3,148        788
Timing repair buffers                                2,446        3,540
Input port buffers                                   455          385
Scan enable and output                               337          303
Spare cells                                          390          340
Tie cells                  1            1            1            7
Total                      36,360       34,055       43,136       40,172
=========================  ===========  ===========  ===========  ===========

Registers behind a clock gate rose from 3,628 (42.0%) to 6,917 (80.1%).
The registers with an RTL enable that stay ungated fell from 3,405 to 116.
The placer puts each gate beside its registers: in the placed DEF of run 16
the 586 gates lie a median 3.4 um (95% within 15.6 um, at most 72.2 um)
from the centre of the registers that they clock, whose own median distance
from that centre is 1.6 um. The measurement was a short script on
``place.def`` and is not part of the flow.

3.3 Hold cells by group
-----------------------

The hold cells are grouped by the endpoint of the worst hold path through
each, timed by OpenSTA at FF on sign-off's extraction, in the following
table.

================================  ===========  ===========
Endpoint                          Release 1.2  Release 2.0
================================  ===========  ===========
Scan input (SI) of a register     1,794        205
D from an input port              553          187
SRAM input                        546          396
D from a register                 255          0
Total                             3,148        788
================================  ===========  ===========

The largest groups of release 2.0 are ``u_lift`` to the slab banks' write
data (387, behind the 50 ps hold time of the typical-only SRAM view, an
estimate), ``feat_*`` to ``u_lift`` (111) and scan links inside
``u_window`` (69, against 1,044 cells between window registers in release
1.2).

3.4 Timing, clocks and layout
-----------------------------

The remaining figures are compared in the following table. Slack is in ps.

===================================================  =====================  =====================
Figure                                               Release 1.2            Release 2.0
===================================================  =====================  =====================
Setup ``func`` SS, TT, FF                            +23.1, +118.4, +167.0  +32.3, +125.7, +178.7
Hold ``func`` SS, TT, FF                             +30.0, +21.6, +12.6    +22.1, +14.4, +7.0
Setup ``shift`` SS                                   +2,455.2               +2,431.3
Hold ``shift`` SS, TT, FF                            +30.0, +20.8, +11.9    +22.1, +14.4, +7.0
Clock insertion ``clk``, SS                          251.2 ps               295.5 ps
Clock skew ``clk``, SS                               16.2 ps                23.4 ps
Port register spread, SS and FF                      5.4 and 7.7 ps         9.7 and 6.1 ps
Static IR drop                                       0.45%                  0.72%
SLVT share                                           5.01%                  7.44%
Wire length                                          371,252 um             332,684 um
Cell area, utilization                               6,623.2 um2, 58.6%     6,003.7 um2, 56.0%
Views against extracted timing, worst at SS, TT, FF  6.3, 4.0, 2.8 ps       5.6, 4.0, 3.4 ps
Abutment, worst setup SS, hold FF                    +439.5, +52.0 ps       +467.5, +48.4 ps
Compare points on random cycles                      716 of 27,006          709 of 27,006
===================================================  =====================  =====================

The worst setup path of run 16 runs from the input ``east_rx_valid`` to the
enable of the clock gate ``clockgate$_195`` of the east halo receive
registers, the gating check that synthesis kept only where the enable meets
its budget; it has +32.3 ps at SS. The static IR drop is 0.72% on VDD and
0.68% on VSS.

The setup repair behind the clock tree inserted 39 hold cells for misses
that its own moves left. The ECO stage found 813 hold misses at FF under its
10 ps margin, added 749
delay cells, rerouted 1,471 nets with no routing violation and changed no
placed cell, which sign-off's ``frozen`` check confirmed. The router's hold
slack at FF lies between 29.9 ps below and 8.7 ps above sign-off's over
18,958 endpoints; over the 232 worst endpoints of either timer it lies at
most 4.6 ps above (99th percentile 3.0 ps). The router's worst hold is
10.1 ps and sign-off's 7.0 ps.

4 Release bars and hand-off
===========================

``signoff run signoff/ovd.toml --release`` on the build of run 16 gave::

   SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults

``make handoff`` wrote ``build/handoff`` with the manifest line::

   ovd release 2.0 hand-off set, built by make handoff from commit 4b6fbe9, run ovd-run16

The set holds the GDS, the LEF, the Liberty views at SS, TT and FF, the
netlists with and without supply pins, one SPEF for every corner and six
stand-alone SDC files. Each SDC was timed in its own OpenSTA session against
the committed constraints at all 732 ports and the design: the functional
files agree to 0.000000 ps and the shift files to 0.005 ps at most (0.004151
ps at SS, 0.004883 ps at TT, 0.003418 ps at FF), within the rule's 0.01 ps.
The LEF and the three Liberty views of the set equal those in ``views/2.0``
byte for byte.

5 Not checked
=============

The SRAM timing and power figures rest on typical-only views and are
estimates. The two flop mutant survivors and the row counter survivor of
the sign-off bench stay as in release 1.2 (README, open items). The gated
registers' shift-mode timing was judged by sign-off alone, as before.
