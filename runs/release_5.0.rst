==================
Release 5.0 record
==================

Release 5.0 is the low-power derivative: release 4.0's function, outline
and pins with the slab held in four ``fakeram_256x128`` banks in place of
eight ``fakeram_256x64``, signed off at both grades from one layout, as
``ovd_lp_1200`` at 0.833 ns and as ``ovd_lp`` at 0.938 ns. Its sources are
commit ``ccf60b5``, whose layout sources wrote ``views/5.0`` first at
``1fc54f0``. The full-size block stays release 3.0 and the compact
derivative release 4.0, and the same ``make signoff`` builds and signs off
all three. The trial that decided the band plan is in
``runs/low_power.rst``.

1 Runs
======

Run 21 was ``make signoff-block BLOCK=ovd_lp SIGNOFF_FLAGS=--record`` in
the working build folder on commit ``2079217``. Both sign-offs of the
derivative passed every check but ``rebuilt``, because ``views/5.0`` did
not exist yet, and the own checks ``check-abutment`` and ``check-views`` at
1.2 GHz failed for the same reason. The views of run 21 were committed with
``make commit-views BLOCK=ovd_lp``, and both checks passed on them against
run 21's extraction. ``runs/signoff.csv`` holds the figures of both
configurations from run 21. ``make handoff BLOCK=ovd_lp`` on run 21 found
two faults, which section 4 describes, and their fix is commit
``57d3dd8``.

Run 22 is the release run. From a clean clone of ``ccf60b5`` beside the
locked files, with an empty build folder (the build folder of run 22) and
eight router threads, the following commands ran in turn, each on the
build of the one before::

   make signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8
   make handoff THREADS=8 BLOCK=ovd_compact
   make handoff THREADS=8 BLOCK=ovd_lp

``SIGNOFF_FLAGS=--release`` makes each of the six whole sign-offs of
``make signoff`` a release run. Their verdicts are given in the following
table.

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
``make signoff``, low-power block   SIGNOFF PASS ovd_lp_1200 and SIGNOFF PASS ovd_lp with
                                    ``--release``, 31 passed each, lock included; not
                                    applicable as above
``make signoff``, own checks        41 of 41 passed: for each block, clocks, abutment and
                                    views at each grade, SLVT share, scan shift,
                                    floorplan, routed proof, pins, joined inputs and hold
                                    cells, and the four-state reset on each RTL; views
                                    from sign-off's extraction for each block; exit 0
                                    after 122 minutes
``make handoff``, three blocks      exit 0 each, manifests of 20 files naming release 3.0,
                                    4.0 and 5.0 with their outlines and SRAM sets; each
                                    block's 12 stand-alone SDC files (two grades, two
                                    modes, three corners) agree with the committed
                                    constraints at every port, with a largest difference
                                    of 0.0037 ps; the derivative's GDS holds the east
                                    banks at x 56.572 um
==================================  ======================================================

The last lines of the six sign-offs, and some items of ``ovd_lp_1200``'s
report, were::

    SIGNOFF PASS ovd_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_compact_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_lp_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_lp: 31 passed; not applicable: antenna, levels, faults

    slack    setup/func/SS            0.024153 ns (at least 0), u_heads.activations[2][2]$_DFFE_PP_/QN to u_heads.product[2][13]$_DFF_P_/D
    slack    hold/func/FF             0.011495 ns (at least 0), feat_data[255] to u_lift.write_data[255]$_DFFE_PP_/D
    goals    block_energy_pj          41.183 (at most 43.5)
    goals    logic_energy_pj          8.1498 (at most 10.53)
    ir       drop/VSS                 0.89349 % (at most 3), 5.63 mV at clkbuf_leaf_4_clock_trunk4759 (34.884, 228.96)
    rebuilt  views/5.0/ovd.lef        equals build/ovd_lp/layout/ovd.lef

The finished DEFs of run 22 have the SHA-256 sums given in the following
table. The full-size and compact DEFs equal those of releases 3.0 and 4.0,
and the derivative's equals run 21's. The views of run 22 equal
``views/3.0``, ``views/4.0`` and ``views/5.0``, as sign-off's ``rebuilt``
check found. The README's picture was drawn from run 22's three finished
layouts (``make readme-picture``).

==================  ====================================================================
File                SHA-256
==================  ====================================================================
full-size, run 18   ``54edc50b592a910d3f0986826c49c4197ba56b858a4c425e360f1752af245d0c``
full-size, run 22   ``54edc50b592a910d3f0986826c49c4197ba56b858a4c425e360f1752af245d0c``
compact, run 20     ``8b4a54f07746e19f51c30c84346a4fb2fc59024c593c283ade950a1be351ef3b``
compact, run 22     ``8b4a54f07746e19f51c30c84346a4fb2fc59024c593c283ade950a1be351ef3b``
low-power, run 21   ``9a6f4fdb74d21694cdd31e420728aa3b464af7d6ca8679d0b86345963e4146b7``
low-power, run 22   ``9a6f4fdb74d21694cdd31e420728aa3b464af7d6ca8679d0b86345963e4146b7``
==================  ====================================================================

2 Figures against release 4.0
=============================

Every figure of release 5.0 at both grades is given in the following table
against release 4.0 at 1.2 GHz in its release run 20. The figures of
release 5.0 come from run 22. Timing is sign-off's on its own extraction,
5% OCV and the uncertainties of the targets, at SS for setup and at every
corner for hold. Figures that rest on the typical-only SRAM views, power
and energy among them, are estimates.

===============================================  ================  ================  ================
Figure                                           Release 4.0       Release 5.0       Release 5.0
                                                 at 1.2 GHz        at 1.2 GHz        at 1.066 GHz
                                                 (run 20)          (run 22)          (run 22)
===============================================  ================  ================  ================
Die                                              73.656 x          73.656 x          73.656 x
                                                 257.796 um        257.796 um        257.796 um
SRAM macros                                      9                 5                 5
Sign-off verdict, ``--release``                  SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
Worst setup, ``func``, SS                        +13.8 ps          +24.2 ps          +33.0 ps
Worst setup, ``func``, TT and FF                 +119.0, +170.9    +125.7, +176.9    +126.5, +178.4
                                                 ps                ps                ps
Worst hold, ``func``, SS, TT and FF              +16.8, +13.8,     +31.8, +22.6,     +31.8, +22.6,
                                                 +10.5 ps          +11.5 ps          +11.5 ps
Worst hold, ``shift``, FF                        +10.7 ps          +11.6 ps          +11.6 ps
Power at the workload, SS                        63.29 mW          49.44 mW          43.99 mW
Macro power                                      53.13 mW          39.66 mW          35.25 mW
Logic power                                      10.17 mW          9.78 mW           8.74 mW
Block energy a cycle (goal 43.5 pJ)              52.7 pJ           41.18 pJ          41.26 pJ
Logic energy a cycle (goal 10.53 pJ)             8.47 pJ           8.15 pJ           8.20 pJ
Clock network power                              2.93 mW           2.87 mW           2.57 mW
Sequential power                                 4.44 mW           4.31 mW           3.84 mW
Combinational power                              2.80 mW           2.60 mW           2.33 mW
Static IR drop, VDD and VSS                      1.01%, 0.86%      0.57%, 0.89%      0.50%, 0.80%
Clock insertion ``clk``, SS (check-clocks)       293.9 ps          285.8 ps          285.8 ps
Clock insertion ``clk_axi``, SS                  279.2 ps          266.5 ps          266.5 ps
Clock skew ``clk``, SS                           30.8 ps           34.1 ps           34.1 ps
Port register spread, SS and FF                  21.2, 14.6 ps     18.3, 15.3 ps     18.3, 15.3 ps
Sign-off port register skew, SS                  21.2 ps           22.2 ps           22.2 ps
Clock slew at TT                                 32.7 ps           30.0 ps           30.0 ps
Views against extracted timing, SS, TT, FF       9.5, 6.9, 6.1 ps  6.0, 4.1, 3.5 ps  6.0, 4.1, 3.5 ps
Abutment, setup at SS and hold at FF             +335.1, +48.5 ps  +314.8, +55.1 ps  +419.8, +55.1 ps
Throughput (``cycles_per_voxel * array_width``)  217.39            217.39            217.39
Synthesized cells (sign-off count)               34,463            34,704            34,704
Placed cells besides fill and taps               40,657            40,434            40,434
Hold repair cells (goal 1,600)                   1,105             861               861
ECO cells added                                  959               711               711
Cells with two inputs on one net, final          0                 0                 0
SLVT share                                       8.12%             7.80%             7.80%
Cell area                                        5,904.3 um2       5,917.7 um2       5,917.7 um2
Utilization, placed and final                    70.8%, 72.0%      71.0%, 72.0%      71.0%, 72.0%
Band density, north, slab, compute, south        62.0, 45.3,       61.0, 46.6,       61.0, 46.6,
(bound 70%)                                      64.0, 53.5%       59.6, 62.0%       59.6, 62.0%
Wire length                                      356,150 um        331,662 um        331,662 um
Mutants caught, all and control                  93.3%, 95.0%      93.3%, 95.0%      93.3%, 95.0%
Coverage, lines and branches                     100%, 100%        100%, 100%        100%, 100%
Scan chains                                      16 of 539 to 540  16 of 547 to 548  16 of 547 to 548
Spare cells                                      35 groups, 350    35 groups, 350    35 groups, 350
Pins                                             release 1.2's     ``views/4.0``,    ``views/4.0``,
                                                 edges, layers     pin for pin       pin for pin
                                                 and order
===============================================  ================  ================  ================

The clock figures, the views, the cell counts and the layout are those of
one layout, so they are equal at both grades of the derivative. The
mutant and coverage figures are those of the locked testbench alone, which
is what binds at a release. With the derivative's own bench beside it,
every mutant drawn in ``rtl/lp`` was caught.

3 What the release changes
==========================

The block's power at the workload at 1.2 GHz falls from 63.29 to 49.44 mW,
and its energy a cycle from 52.7 to 41.18 pJ (22% less), against the goal
of 43.5 pJ and the plan's estimate of 41.5 pJ. Most of it is the SRAMs,
13.47 mW less with four fewer macros, as the plan expected from the views'
3.36 mW a macro. Logic power fell too, from 10.17 to 9.78 mW, with 244
fewer hold cells and 7% less wire.

Setup at 1.2 GHz rose from +13.8 to +24.2 ps. The worst path is now inside
the heads, from ``u_heads.activations[2][2]`` to ``u_heads.product[2][13]``,
and the feature input that bound release 4.0 no longer does. At 1.066 GHz
the worst path is again the halo input from ``west_tx_ready`` to a clock
gate, with +33.0 ps. The worst hold at FF is the feature input
``feat_data[255]`` into ``u_lift.write_data[255]``, +11.5 ps.

The block has 861 hold repair cells against 1,105. With four banks, 393 of
the 816 SRAM inputs lay under 50 ps of hold at placement, against 564 of
856 in release 4.0 (``runs/low_power.rst``). The views lie within 6.0 ps of
extracted timing (9.5 ps in release 4.0), and the port registers spread
18.3 ps at SS (21.2 ps). The IR drop is lower on VDD and about equal on
VSS, whose worst point is a clock leaf buffer in the trunk channel at the
upper end of the slab band.

4 Faults found on the way
=========================

``make handoff BLOCK=ovd_lp`` on run 21 stopped in the writer of the
stand-alone constraints, which read the 256 x 64 bank's LEF only::

    FAIL shift_1066_tt writing: [WARNING ODB-0099] error: netlist component (u_slab.bank\[1\].u_bank.u_ram) is not defined
    FAIL shift_1066_tt writing: [ERROR ODB-0421] DEF parser returns an error!

The GDS merge had the same list. It wrote the derivative's GDS without a
warning, but with the 256 x 128 cell unknown it could not place the two
mirrored banks of the east column by their size, and put their origins at
the west edge of the column, 16.72 um west of where the DEF has them. The
instances of the GDS, read back with KLayout (origin in units of 0.25 nm),
were before and after the fix::

    before  fakeram_256x128 m90 159408,653952    fakeram_256x128 m90 159408,317568
    after   fakeram_256x128 m90 226288,653952    fakeram_256x128 m90 226288,317568

The macro cells are empty in the kit's GDS, so DRC and LVS on that GDS
(run 21) saw nothing, and a chip that merged real macros would have placed
them over the trunk channel and the west column. Both scripts now read the block's SRAM masters
from make (``57d3dd8``), the GDS of run 21 was merged again with the east
banks at x 56.572 um, and the hand-off set of run 21 was written with
every stand-alone constraints file passing. The full-size and compact GDS
keep their instance places.

5 Open and not run
==================

- Every SRAM figure, the block energy among them, rests on the kit's
  typical-only views, which charge a 256 x 128 bank the same clock energy
  as a 256 x 64 bank. The saving is that of the views.
- The kept voxels are cleared by a core reset, but no port can show it:
  after any reset the first halo write is an even voxel, which replaces the
  kept voxel before an odd write reads it. No test covers that reset.
- The derivative's bench reads an east halo cell of a just-completed row
  only when the window reaches column 39, so only the west column gives a
  read in the first cycle that its row is complete.
- The window reads one voxel a read, as in release 4.0. Taking both lanes
  of one read for the planes ``z`` and ``z + 1`` was not built.
- The kept voxel sits in the slab's write path, one pair register for each
  receiver, and the lane select in the slab's read return, so that the
  receivers, transmitters and window stay shared with the other blocks.
- The derivative was closed at release 4.0's band plan, and no other band
  split was routed.
- The hold rounds that load SS beside FF or TT pad hold 5 ps above the
  margin, as in release 4.0, on one trial's offset.
- Mutant survivors 5, 7 and 103 of the shared RTL stay as in release 2.0,
  within the sign-off bars and without a new test.
