==================
Release 4.0 record
==================

Release 4.0 is the compact derivative: release 3.0's synthesized netlist
laid out again at 73.656 x 257.796 um from 65% starting utilization, and
signed off at both grades, as ``ovd_compact_1200`` at 0.833 ns and as
``ovd_compact`` at 0.938 ns. Its sources are commit ``82de428``, whose
layout sources are those of ``fb03f1c``. The RTL, synthesis, constraints
and testbench are release 3.0's. The full-size block stays release 3.0 and
is built and signed off by the same ``make signoff``. The trials that
decided the band plan and the ECO stage are in ``runs/compact.rst``.

1 Runs
======

Run 19 was ``make signoff-block BLOCK=ovd_compact SIGNOFF_FLAGS=--record``
in the working build folder on commit ``fb03f1c``. Both sign-offs of the
derivative passed every check but ``rebuilt``, because ``views/4.0`` did
not exist yet, and the own checks ``check-abutment`` and ``check-views`` at
1.2 GHz failed for the same reason. The views of run 19 were committed with
``make commit-views BLOCK=ovd_compact`` and timed again against run 19's
extraction, which they passed at both grades. ``runs/signoff.csv`` holds the
figures of both derivative configurations from run 19. The full-size
block's views were written again from sign-off's extraction in the same
build folder, and differ from release 3.0's only in the header, which now
names the release and the outline, so ``views/3.0`` was committed again
with that line changed.

Run 20 is the release run. From a clean clone of ``82de428`` beside the
locked files, with an empty build folder (the build folder of run 20) and
eight router threads, the following commands ran in turn, each on the build
of the one before::

   make signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8
   make handoff THREADS=8 BLOCK=ovd_compact

``SIGNOFF_FLAGS=--release`` makes each of the four whole sign-offs of
``make signoff`` a release run (``signoff run --release``), so every
configuration was signed off once, with the release bars. Their verdicts
are given in the following table.

==================================  ======================================================
Step                                Result
==================================  ======================================================
``make signoff``, full-size block   SIGNOFF PASS ovd_1200 and SIGNOFF PASS ovd with
                                    ``--release``, 31 passed each, lock included; not
                                    applicable: antenna (the kit has no antenna rules),
                                    levels, faults; ``record`` passed against
                                    ``runs/signoff.csv``
``make signoff``, compact block     SIGNOFF PASS ovd_compact_1200 and SIGNOFF PASS
                                    ovd_compact with ``--release``, 31 passed each, lock
                                    included; not applicable as above
``make signoff``, own checks        29 of 29 passed: for each block, views from sign-off's
                                    extraction, clocks, abutment and views at each grade,
                                    SLVT share, scan shift, floorplan, routed proof, pins,
                                    joined inputs and hold cells, and the four-state reset
                                    once; exit 0 after 71 minutes
``make handoff``, both blocks       exit 0 each, manifests of 20 files naming release 3.0
                                    and 83.592 x 292.572 um, and release 4.0 and 73.656 x
                                    257.796 um; each block's 12 stand-alone SDC files (two
                                    grades, two modes, three corners) agree with the
                                    committed constraints at every port, with a largest
                                    difference of 0.000000 ps
==================================  ======================================================

The finished DEF of the full-size block in run 20 has the SHA-256 sum of
release 3.0's in run 18, and the derivative's equals run 19's, as given in
the following table. The views of run 20 equal ``views/3.0`` and
``views/4.0``, as sign-off's ``rebuilt`` check found, and ``signoff lock``
in the clone passed. The derivative's picture in the README was drawn from
run 20's finished layout (``make readme-picture BLOCK=ovd_compact``).

==================  ====================================================================
File                SHA-256
==================  ====================================================================
full-size, run 18   ``54edc50b592a910d3f0986826c49c4197ba56b858a4c425e360f1752af245d0c``
full-size, run 20   ``54edc50b592a910d3f0986826c49c4197ba56b858a4c425e360f1752af245d0c``
compact, run 19     ``8b4a54f07746e19f51c30c84346a4fb2fc59024c593c283ade950a1be351ef3b``
compact, run 20     ``8b4a54f07746e19f51c30c84346a4fb2fc59024c593c283ade950a1be351ef3b``
==================  ====================================================================

2 Figures against release 3.0
=============================

Every figure of release 4.0 at both grades is given in the following table
against release 3.0 at 1.2 GHz in its release run 18. The figures of
release 4.0 come from run 20. Timing is sign-off's on its own extraction,
5% OCV and the uncertainties of the targets, at SS for setup and at every
corner for hold. Figures that rest on the typical-only SRAM views are
estimates.

===============================================  ================  ================  ================
Figure                                           Release 3.0       Release 4.0       Release 4.0
                                                 at 1.2 GHz        at 1.2 GHz        at 1.066 GHz
                                                 (run 18)          (run 20)          (run 20)
===============================================  ================  ================  ================
Die                                              83.592 x          73.656 x          73.656 x
                                                 292.572 um        257.796 um        257.796 um
Die area (goal of the configuration)             24,456.7 um2      18,988.2 um2      18,988.2 um2
Starting utilization                             53%               65.1%             65.1%
Sign-off verdict, ``--release``                  SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Worst setup, ``func``, SS                        +26.4 ps          +13.8 ps          +36.8 ps
Worst setup, ``func``, TT and FF                 +122.7, +173.4    +119.0, +170.9    +127.3, +178.0
                                                 ps                ps                ps
Worst hold, ``func``, SS, TT and FF              +18.4, +15.0,     +16.8, +13.8,     +16.8, +13.8,
                                                 +6.7 ps           +10.5 ps          +10.5 ps
Worst hold, ``shift``, FF                        +6.7 ps           +10.7 ps          +10.7 ps
Power at the workload, SS                        63.12 mW          63.29 mW          56.36 mW
Macro power                                      53.09 mW          53.13 mW          47.28 mW
Logic power                                      10.03 mW          10.17 mW          9.08 mW
Logic energy a cycle (goal 10.53 pJ)             8.35 pJ           8.47 pJ           8.52 pJ
Clock network power                              3.04 mW           2.93 mW           2.63 mW
Sequential power                                 4.36 mW           4.44 mW           3.95 mW
Combinational power                              2.62 mW           2.80 mW           2.51 mW
Static IR drop, VDD and VSS                      0.58%, 0.56%      1.01%, 0.86%      0.90%, 0.76%
Clock insertion ``clk``, SS (check-clocks)       298.3 ps          293.9 ps          293.9 ps
Clock insertion ``clk_axi``, SS                  291.6 ps          279.2 ps          279.2 ps
Clock skew ``clk``, SS                           23.9 ps           30.8 ps           30.8 ps
Port register spread, SS and FF                  10.9, 4.9 ps      21.2, 14.6 ps     21.2, 14.6 ps
Sign-off port register skew, SS                  12.2 ps           21.2 ps           21.2 ps
Clock slew at TT                                 26.6 ps           32.7 ps           32.7 ps
Views against extracted timing, SS, TT, FF       6.3, 4.0, 3.2 ps  9.5, 6.9, 6.1 ps  9.5, 6.9, 6.1 ps
Abutment, setup at SS and hold at FF             +316.0, +50.1 ps  +335.1, +48.5 ps  +440.1, +48.5 ps
Throughput (``cycles_per_voxel * array_width``)  217.39            217.39            217.39
Synthesized cells (sign-off count)               34,463            34,463            34,463
Placed cells besides fill and taps               40,008            40,657            40,657
Hold repair cells (goal 1,600)                   594               1,105             1,105
Cells with two inputs on one net, final          0                 0                 0
Clock tree buffers                               692               700               700
SLVT share                                       8.02%             8.12%             8.12%
Cell area                                        5,860.1 um2       5,904.3 um2       5,904.3 um2
Utilization, placed and final                    54.6%, 55.4%      70.8%, 72.0%      70.8%, 72.0%
Band density, north, slab, compute, south        23.2, 32.0,       62.0, 45.3,       62.0, 45.3,
(bound)                                          48.4, 27.6%       64.0, 53.5%       64.0, 53.5%
                                                 (60%)             (70%)             (70%)
Wire length                                      344,094 um        356,150 um        356,150 um
Mutants caught, all and control                  93.3%, 95.0%      93.3%, 95.0%      93.3%, 95.0%
Coverage, lines and branches                     100%, 100%        100%, 100%        100%, 100%
Scan chains                                      16 of 539 to 540  16 of 539 to 540  16 of 539 to 540
Spare cells                                      34 groups, 340    35 groups, 350    35 groups, 350
Pins against release 1.2's LEF                   equal             edges, layers     edges, layers
                                                                   and order equal   and order equal
===============================================  ================  ================  ================

The clock figures, the views, the cell counts and the layout are those of
one layout, so they are equal at both grades of the derivative. The views
were timed against the block at each grade's period and gave the same worst
figures.

3 What the release changes
==========================

The die area falls by 22.4%, from 24,456.7 to 18,988.2 um2, for the same
netlist. The cells fill 72.0% of the core against 55.4%, and the placed
cell area grew by 44 um2, most of it hold cells.

Setup at 1.2 GHz fell from +26.4 to +13.8 ps. The worst path is the
feature input from ``feat_valid`` to ``u_lift.write_address[0]``, which
crosses the lift logic that the denser north and slab bands hold, and it
was already the path shortest of its share at placement (-4.8 ps before
repair, ``runs/compact.rst``). At 1.066 GHz the worst path is the halo
input from ``west_tx_ready`` to a clock gate, with +36.8 ps.

Hold improved from +6.7 to +10.5 ps, because the derivative's ECO stage
repairs hold at every corner and mode with the 10 ps margin (15 ps in the
rounds that load SS beside FF or TT). It took 959 cells against release
3.0's 458, and the block has 1,105 hold repair cells in all against 594,
within the 1,600 of the specification. The 20 functional and 16 shift ends
under the margin at SS that the routed database had are repaired, where
release 3.0's stage does not time SS.

Logic power at 1.2 GHz rose from 10.03 to 10.17 mW (8.47 pJ a cycle): the
hold cells and the denser placement add sequential and combinational power,
and the shorter clock network takes 0.11 mW less. The static IR drop rose
from 0.58% to 1.01% on VDD, because the same current crosses a grid with
fewer straps, and stays a third of the 3% limit.

The clock tree has 700 buffers against 692. Its insertion delay at SS is
293.9 ps against 298.3 ps, and its skew 30.8 ps against 23.9 ps. The port
registers spread 21.2 ps about their mean at SS, against 10.9 ps, within
the 25 ps target. A chip that balanced its clock to release 3.0 must time
again with ``views/4.0``.

4 Open and not run
==================

- The views lie 9.5 ps from extracted hold timing at ``feat_valid`` at SS,
  within the 10 ps target by 0.5 ps. The port register spread at SS is
  21.2 ps against the 25 ps target.
- The hold rounds that load SS beside FF or TT pad hold 5 ps above the
  margin for the reference register taken over both corners. The offset
  was 4.2 ps in one trial and is not bounded.
- The full-size block keeps release 3.0's ECO stage and its two listed
  weaknesses (``runs/release_3.0.rst``, section 4).
- The SRAM figures rest on typical-only views and are estimates.
- Mutant survivors 5 and 7 and the row-counter survivor stay as in release
  2.0, within the sign-off bars and without a new test.
- The compact derivative was closed at the first band plan, so no other
  band split was tried at routing.
