===========================
Release 1.1: release run 11
===========================

1 Change
========

Release 1.1 is release 1.0 (commit ``be240a4``) with one register change,
made in metal only on the finished release 1.0 database. A write of GEOMETRY
with ``wstrb[1]`` set and ``ROW_COUNT`` 0 or above 200 is answered with
SLVERR and changes no field, and INFO reads ``REVISION`` 1 in bits 7:4. The
RTL and testbench change is ``eco/ovd_1_1.patch``. Its case in
``test=limits`` failed on the release 1.0 RTL with both SLVERR misses, both
read-back misses, the INFO miss, and a frame that hung with ``ROW_COUNT`` 0
until the watchdog ended the run at edge 300,001
(``runs/release_1.1_case.rst``). All eleven runs pass on the patched RTL.

Release 1.1 is commit ``2b199b6``. Run 11 started from a clean clone of
that commit with an empty build folder on 2026-12-23 and ran, in order:

1. ``make signoff THREADS=10 LAYOUT_THREADS=8``, which rebuilds release 1.0,
   applies the change and signs off both configurations;
2. ``signoff run signoff/ovd_1_1.toml -D build=build -j 10 --release --out
   build/signoff/release_1_1`` on the same build;
3. ``make handoff RELEASE=1.1``.

Run 10 was the same ``make signoff`` on commit ``af197b3`` from an empty
build folder, with ``ECO_SIGNOFF_FLAGS=--record``. It wrote the ``ovd_1_1``
rows of ``runs/signoff.csv`` and the views that ``make eco-commit-views``
copied to ``views/1.1``. Besides the listed ``check-views`` miss of release
1.0, its only failures came from the views of release 1.1, which were not yet
committed: ``rebuilt`` of ``ovd_1_1``, and ``check-views`` and
``check-abutment`` of release 1.1.

2 Verdicts
==========

The verdicts were::

   make signoff, ovd (1.0):       SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults
   make signoff, ovd_1_1 (1.1):   SIGNOFF PASS ovd_1_1: 31 passed; not applicable: antenna, levels, faults
   signoff --release, ovd_1_1:    SIGNOFF PASS ovd_1_1: 31 passed; not applicable: antenna, levels, faults
   make handoff RELEASE=1.1:      exit 0

``make signoff`` exited 2 because the own check ``check-views`` failed for
both releases, as listed in ``signoff/pending``. In the release 1.1 run the
``rebuilt`` check (4 of 4, ``views/1.1``), ``frozen`` (4 of 4), ``goals``
(7 of 7, with no cell added, removed, moved or resized) and ``record``
(21 of 21, against run 10's rows) passed. The own checks of each release::

   release 1.0                        release 1.1
   PASS views from sign-off's ext.    PASS views from sign-off's extraction
   PASS check-clocks                  PASS check-clocks
   PASS check-vt                      PASS check-vt
   PASS check-xprop                   PASS check-xprop
   PASS check-scan                    PASS check-scan
   PASS check-abutment                PASS check-abutment
   FAIL check-views                   FAIL check-views
   PASS floorplan-check               PASS eco-equivalence-routed
   PASS equivalence-routed            PASS eco-compare
                                      PASS eco-base-check

``check-views`` of release 1.1 gave the release 1.0 figures: 17.6 ps at SS
(hold of ``s_axi_wdata[21]``), 12.4 ps at TT and 9.6 ps at FF. The abutment
check on the release 1.1 views gave setup +435.0 ps (``eastbound_valid``,
SS) and hold +52.0 ps (``eastbound_data``, FF). ``make eco-paths`` was added
after the release commit and run on run 11's build (section 7).

3 The base is release 1.0
=========================

``make eco-base-check`` wrote the netlist with supply pins from the rebuilt
finished database and compared both netlists with the sums of the release 1.0
manifest (``eco/release_1_0.sha256``, from ``runs/release_1.0.rst``), and the
views written from sign-off's extraction with the committed release 1.0 views
in ``views/``::

   ovd.v: OK
   ovd_pg.v: OK
   build/layout/ovd_ss.lib: equal to the committed view
   build/layout/ovd_tt.lib: equal to the committed view
   build/layout/ovd_ff.lib: equal to the committed view
   build/layout/ovd.lef: equal to the committed view

The release 1.0 sign-off in the same run passed its ``rebuilt`` check on
``views/`` and its ``record`` check against run 8's figures.

4 Change list
=============

``eco/ovd_1_1.changes.tcl`` connects 24 spare cells of five groups with
``spare_connect`` and moves three pins of the release 1.0 netlist with
``pin_disconnect`` and ``spare_connect``: the enable of the geometry clock
gate (``_11854_`` to ``geometry_write_enable``), the D pin of ``host_error``
(``_38259_`` to ``host_error_next``) and the C1 input of the read mux of
``host_rdata[4]`` (``_12273_`` to ``read_value_4``).

============== ================ ======================================== ==========
Group          Location (um)    Cells used                               New wire
============== ================ ======================================== ==========
``slab_5``     8.8, 171.3       2 NOR2, 2 NAND2, 2 INV, AO22             82.1 um
``slab_3``     14.3, 155.3      2 NOR2, 2 NAND2, 2 INV, AO22             72.4 um
``slab_2``     9.1, 138.8       NOR2, 2 NAND2, 2 INV, AO22               36.6 um
``slab_1``     8.7, 111.9       2 INV                                    57.4 um
``compute_10`` 35.7, 95.8       NAND2, INV                               6.5 um
============== ================ ======================================== ==========

The row count test is split as (bits 3:0 zero, bits 7:4 zero) and (bits 7
and 6 set, bits 5:0 at least 9), with bits 3:0 at most 8 formed by an AO22.
The AO22 of ``slab_2`` gives ``!wstrb[1] | (count in 1 to 200)``, and its
inverse enters a NOR2 with the inverted gate enable and the AO22 of
``slab_3`` with the old ``host_error`` next state. The spares had every gate
the change needed.

The layout reports of ``make eco-layout`` (``reports/eco_splice.txt`` and
``reports/eco_metal_nets.txt``) give::

   nets kept with the base's wires  46037
   nets routed again                 18
   nets added                        24

   total                             800.9     1151.3      (um before, after)

The 24 new nets hold 255.0 um. The 18 nets routed again (nine write data and
strobe taps, the three nets whose pins moved, the INFO select and five tie
nets) went from 801.0 um to 896.6 um. The router found no violation and the
antenna check nothing. Sign-off's frozen check counted 0 cells added,
removed, resized or moved and 42 nets rerouted, and its wire length grew by
350.3 um (370,721.5 to 371,071.7 um).

A first list in development decoded the count on the three groups nearest
the register file, from the copies of the write data at the register file.
Those arrive at 700 to 740 ps at SS, about 200 ps after the trunks that run
south from the write data registers, and the router's timing of that layout
missed setup at the geometry clock gate by 155.2 ps and at ``host_error`` by
49.1 ps. The list of record takes the trunks and decodes on ``slab_5``
further north.

5 Equivalence and netlist
=========================

``make eco-equivalence-routed`` proved the routed netlist of release 1.1
equal to the patched RTL, and sign-off's ``equiv`` compared it with the
synthesized release 1.1 RTL. ``make eco-compare`` compared the routed
netlists of both releases::

   spares used              24
   pins changed on spares   69
   pins changed elsewhere   3
   new nets                 24
   removed nets             0

   NETLIST DIFF PASS

The three pins changed elsewhere are the moved pins above, each now on a net
that a spare drives. The script fails on a pin of another cell moved to a net
that no spare drives, and on a changed master (both seen on copies of run 9's
netlist).

6 Layers
========

``make eco-compare`` also XORs the release 1.0 and 1.1 GDS layer by layer
(``scripts/gds_layer_diff``). The layers that differ::

   Layers that differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0),
   V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0),
   M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)
   GDS LAYER DIFF PASS

Every front-end layer, M1, V0, every pin and label layer and the boundary
are unchanged. On a copy of the release 1.1 GDS of development with one
inverter moved by one site (``scripts/gds_test_copy --move
INVx4_ASAP7_75t_R --index 0``), the comparison failed::

   FAIL: layer well drawing (1/0) differs
   FAIL: layer fin drawing (2/0) differs
   FAIL: layer Gate drawing (7/0) differs
   ...
   GDS LAYER DIFF FAIL

It failed on 13 front-end layers, and took 38 s for a 61 MB file with four
threads. On copies of run 9's GDS the same script failed on a moved cell and
passed on one added M4 rectangle, naming M4 only.

7 Timing of the new paths
=========================

``make eco-paths`` timed the paths through the three moved pins in OpenSTA on
sign-off's extraction and effective constraints of release 1.1 (mode
``func``)::

   pin (SS)                                         setup ps      hold ps
   u_regs.host_error$_DFFE_PP_/D                       175.4        186.0
   u_regs.u_geometry_gate.u_cell/ENA                   182.0        315.4
   _41691_/C1                                           84.3        196.9
   pin (FF)                                         setup ps      hold ps
   u_regs.host_error$_DFFE_PP_/D                       552.2         81.1
   u_regs.u_geometry_gate.u_cell/ENA                   534.5        164.2
   _41691_/C1                                          488.9         86.0

The script fails on a pin that the netlist lacks (seen with an added line).

No new path needed a hold fix. The paths start at the AXI4-Lite write data
registers on ``clk_axi`` and end on ``clk``, with no exception.

8 Figures against run 9
=======================

The figures of sign-off in run 11 are given in the following table against
release 1.0 in run 9.

=============================================  ==============  ==============
Figure                                        Run 9 (1.0)     Run 11 (1.1)
=============================================  ==============  ==============
setup slack, func, SS                         +22.8 ps        +22.9 ps
hold slack, func, FF                          +12.6 ps        +12.2 ps
setup slack, shift, SS                        +2,456.1 ps     +2,455.9 ps
hold slack, shift, FF                         +13.0 ps        +12.6 ps
clock insertion and skew, clk, SS             251.2, 16.1 ps  251.2, 16.2 ps
placed cells besides fill and taps            43,136          43,136
cells added, removed, resized, moved          0               0
nets rerouted against the frozen start        0               42
wire length                                   370,721.5 um    371,071.7 um
vias                                          438,982         439,151
power at the workload, SS (estimate)          59.56 mW        59.56 mW
static IR drop, VDD (estimate)                0.450%         0.450%
synthesized cells of the RTL of record        36,055          36,360
mutants caught, control mutants               93.3%, 95.0%    93.3%, 95.0%
views against extracted timing, SS            17.6 ps         17.6 ps
=============================================  ==============  ==============

The release 1.0 sign-off of run 11 gave every figure of run 9. The worst
setup and hold paths of both releases lie at the halo ports. Hold at FF fell
by 0.3 ps on ``east_rx_data[62]``, a path that the change does not touch:
its input budget counts from the clock arrival of a reference register near
the mean, and the new wires add coupling to clock nets near them, so
sign-off took another reference register 0.3 ps earlier.

9 Hand-off
==========

``make handoff RELEASE=1.1`` wrote ``build/handoff_1_1`` with this manifest::

   ovd release 1.1 hand-off set, built by make handoff from commit 2b199b6, run ovd-run11

   file                         bytes  sha256
   ovd.gds                   61136498  18f3534a52183f1845b3b2cb32b58771c2e42bc524437f81de0b24215882f497
   ovd.lef                    1489179  68234389fa287f604ac5b6a71b70b5f76cea3b8f013ef82daf0a15af7a731076
   ovd_ss.lib                 1903791  69e943af190238ca78705c1589db930c6b1fd3e67a39a740d67889f97c671500
   ovd_tt.lib                 1944134  bf03871aff051bafa0a8ec2df81fc18afca9363c47fc08a77fff1605fab7313c
   ovd_ff.lib                 1933474  f885d34b599dcc958d60403c73903b22090592d0e2058cd1b2f4b3767cee7c02
   ovd.v                      5689361  d4634957073454b921871ccb56080c23f9e14a3dc7ef58a17b7438e6090c3854
   ovd_pg.v                   6983753  4942323f4161852477dbd75bf3b276b2dd1026ee69c99b5a693e5dbcc88f20f7
   ovd_ss_max_rc.spef        71582387  1d9aa6ffb11a20c99246c2844125381f1dc3728013dbb0a819eba5702e186ca4
   ovd_tt.spef               71582387  1d9aa6ffb11a20c99246c2844125381f1dc3728013dbb0a819eba5702e186ca4
   ovd_ff_min_rc.spef        71582387  1d9aa6ffb11a20c99246c2844125381f1dc3728013dbb0a819eba5702e186ca4
   ovd_func.sdc                  4541  e05e5131330b8af2eab00528e6ad573bedf9a985a34e591248b49c3c57790cf1
   ovd_shift.sdc                 2245  aa70667f4c3353cf6ddd627f454a21c08cbcb44eee34bc4e4e728af906440acb

   Layers changed from release 1.0: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)

The README's picture is the routed release 1.1 block of run 11
(``make readme-picture``).

10 Not checked
==============

* ``check-views`` misses its 10 ps target at seven AXI4-Lite inputs in both
  releases (17.6 ps at SS, 12.4 ps at TT), as in ``signoff/pending``.
* The metal-only change was applied with the spare cells' own ``dont_touch``
  lifted for each edit and set again. The change list was not tried on a
  database other than release 1.0's finished one.
* The release 1.1 bench was not run on the release 1.0 netlist, and no
  mutant run was made on the release 1.1 RTL beyond sign-off's ``mutants``
  check, which found the same survivors as release 1.0.
