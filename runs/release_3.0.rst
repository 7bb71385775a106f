==================
Release 3.0 record
==================

Release 3.0 is the 1.2 GHz speed grade of the release 2.0 function at
release 1.2's footprint. One layout is closed at 1.2 GHz and signed off at
both grades: as ``ovd_1200`` at 0.833 ns and as ``ovd`` at 0.938 ns. Its
sources are commit ``4558087``. The RTL and testbench are those of release
2.0. The layout changes follow the trial of ``runs/speed_grade.rst``: the
constraints and synthesis at 0.833 ns, at least 16 register bits behind an
inferred clock gate, the SRAM clocks one tree level above the registers,
the scan enable tree repaired with the enable free and then kept,
``AO221x2`` barred, a last hold round in the ECO stage and detailed routing
repeated on the nets that a violation names.

1 Runs
======

Run 17 was ``make signoff SIGNOFF_FLAGS=--record`` in the working build
folder on commit ``f82f594`` (layout sources and Makefile of the release).
Both sign-offs passed every check but ``rebuilt``, because ``views/3.0`` did
not exist yet, and the own checks ``check-abutment`` and ``check-views``
failed at both grades for the same reason. The views of run 17 were
committed with ``make commit-views`` and timed again against run 17's
extraction, which they passed at both grades. ``runs/signoff.csv`` holds the
figures of both configurations from run 17.

Run 18 is the release run. From a clean clone of ``4558087`` with an empty
build folder (the build folder of run 18), eight router threads and an empty
home folder, the following commands ran in turn, each on the build of the
one before::

   make signoff THREADS=8 LAYOUT_THREADS=8
   signoff run signoff/ovd_1200.toml -D build=build -j 8 --release --out build/signoff/release_1200
   signoff run signoff/ovd.toml -D build=build -j 8 --release --out build/signoff/release
   make handoff THREADS=4

Their verdicts are given in the following table.

==================================  ======================================================
Step                                Result
==================================  ======================================================
``make signoff``, sign-off          SIGNOFF PASS ovd_1200 and SIGNOFF PASS ovd, 30 passed
                                    each; not applicable: lock (the clean clone has no
                                    locked files beside it), antenna (the kit has no
                                    antenna rules), levels, faults; ``record`` passed
                                    against ``runs/signoff.csv``
``make signoff``, own checks        15 of 15 passed: views from sign-off's extraction,
                                    clocks, abutment and views at each grade, SLVT share,
                                    four-state reset, scan shift, floorplan, routed proof,
                                    pins, joined inputs, hold cells; exit 0 after 37
                                    minutes
``signoff run --release``, 1.2 GHz  SIGNOFF PASS ovd_1200: 30 passed, exit 0 after 13
                                    minutes
``signoff run --release``,          SIGNOFF PASS ovd: 30 passed, exit 0 after 12 minutes
1.066 GHz
``make handoff``                    exit 0, manifest of 20 files naming release 3.0; the
                                    12 stand-alone SDC files (two grades, two modes, three
                                    corners) agree with the committed constraints within
                                    0.004 ps at every port
==================================  ======================================================

The finished DEF and the views of run 18 equal run 17's byte for byte, and
every sign-off figure of the two runs is equal. ``signoff lock`` in the
working checkout, beside the locked files, passed (53 files).

2 Figures against release 2.0
=============================

Every figure of release 3.0 at both grades is given in the following table
against release 2.0 in its release run 16. The figures of release 3.0 come
from run 18. Timing is sign-off's on its own extraction, 5% OCV and the
uncertainties of the targets, at SS for setup and at every corner for hold.
Figures that rest on the typical-only SRAM views are estimates.

===============================================  ================  ================  ================
Figure                                           Release 2.0       Release 3.0       Release 3.0
                                                 at 1.066 GHz      at 1.2 GHz        at 1.066 GHz
                                                 (run 16)          (``ovd_1200``)    (``ovd``)
===============================================  ================  ================  ================
``clk`` period                                   0.938 ns          0.833 ns          0.938 ns
Sign-off verdict                                 SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Worst setup, ``func``, SS                        +32.3 ps          +26.4 ps          +37.0 ps
Worst hold, every corner                         +7.0 ps           +6.7 ps           +6.7 ps
Power at the workload, SS                        57.44 mW          63.12 mW          56.21 mW
Macro power                                      47.23 mW          53.09 mW          47.25 mW
Logic power                                      10.21 mW          10.03 mW          8.96 mW
Logic energy a cycle (goal 10.53 pJ)             9.57 pJ           8.35 pJ           8.41 pJ
Clock network power                              4.35 mW           3.04 mW           2.73 mW
Sequential power                                 3.59 mW           4.36 mW           3.89 mW
Combinational power                              2.27 mW           2.62 mW           2.35 mW
Static IR drop, VDD and VSS                      0.72%, 0.68%      0.58%, 0.56%      0.51%, 0.50%
Clock insertion ``clk``, SS (check-clocks)       295.5 ps          298.3 ps          298.3 ps
Clock insertion ``clk_axi``, SS                  290.8 ps          291.6 ps          291.6 ps
Clock skew ``clk``, SS                           23.4 ps           23.9 ps           23.9 ps
Port register spread, SS and FF                  9.7, 6.1 ps       10.9, 4.9 ps      10.9, 4.9 ps
Sign-off port register skew, SS                  8.8 ps            12.2 ps           12.2 ps
Clock slew at TT                                 29.6 ps           26.6 ps           26.6 ps
Views against extracted timing, SS, TT, FF       5.6, 4.0, 3.4 ps  6.3, 4.0, 3.2 ps  6.3, 4.0, 3.2 ps
Abutment, setup at SS and hold at FF             +467.5, +48.4 ps  +316.0, +50.1 ps  +421.0, +50.1 ps
Throughput (``cycles_per_voxel * array_width``)  217.39            217.39            217.39
Synthesized cells (sign-off count)               34,055            34,463            34,463
Placed cells besides fill and taps               40,172            40,008            40,008
Hold repair cells (goal 1,600)                   788               594               594
Cells with two inputs on one net, final          0                 0                 0
Clock gates (inferred and RTL)                   586               198               198
Registers behind a clock gate                    6,917 (80.1%)     6,627 (76.8%)     6,627 (76.8%)
Clock tree buffers                               958               692               692
SLVT share                                       7.44%             8.02%             8.02%
Cell area                                        6,003.7 um2       5,860.1 um2       5,860.1 um2
Wire length                                      332,684 um        344,094 um        344,094 um
Mutants caught, all and control                  93.3%, 95.0%      93.3%, 95.0%      93.3%, 95.0%
Coverage, lines and branches                     100%, 100%        100%, 100%        100%, 100%
Scan chains                                      16 of 539 to 540  16 of 539 to 540  16 of 539 to 540
Spare cells                                      34 groups, 340    34 groups, 340    34 groups, 340
Pins and outline against release 1.2's LEF       equal             equal             equal
===============================================  ================  ================  ================

The clock figures, the views, the cell counts and the layout are those of one
layout, so they are equal at both grades. The sign-off port register skew is
measured against 5% of each grade's period (41.7 and 46.9 ps). The views were
timed against the block at each grade's period and gave the same worst
figures.

3 What the release changes
==========================

Logic power at 1.066 GHz fell from 10.21 to 8.96 mW, and the energy a cycle
from 9.57 to 8.41 pJ, because the 192 inferred clock gates serve at least
16 bits each. The clock network drew 2.73 mW against 4.35 mW, while the
registers that now load on every edge raised sequential power from 3.59 to
3.89 mW. At 1.2 GHz the same layout draws 10.03 mW of logic power, 8.35 pJ a
cycle.

Hold repair fell from 788 to 594 cells. The SRAM clocks are fed one tree
level above the registers, and of the 594 cells 19 come from the setup
repair behind the tree, 117 from the setup repair at global routing and
458 from the ECO stage (``runs/speed_grade.rst``, section 3).

The clock tree has 692 buffers against 958, and its insertion delay is
298.3 ps at SS against 295.5 ps, within the bound of 350 ps. A chip that
balanced its clock to release 2.0 must time again with ``views/3.0``.

4 Open and not run
==================

- The worst hold is +6.7 ps at FF in both sign-offs, on the scan link from
  ``u_window.staging[1][12]`` to ``u_regs.row_count[3]``. The ECO stage
  times input ports against a reference register that it picks with both
  modes loaded, which on ``scan_in[0]`` read hold 7 ps better than
  sign-off in build F (``runs/shift_gates.rst``), where sign-off gave
  +2.5 ps. The stage also times hold at FF only, while the feature inputs
  into the gated ``u_lift.write_data`` registers have their least hold at
  SS (+18.4 ps in run 18).
- The SRAM figures rest on typical-only views and are estimates.
- Mutant survivors 5 and 7 and the row-counter survivor stay as in release
  2.0, within the sign-off bars and without a new test.
- The layout of release 2.0 was not timed at 0.833 ns in this work, and the
  multiplier split of the plan was not built.
