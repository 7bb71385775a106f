================================
Pequin-OVD implementation report
================================

1 Design
========

The occupancy flow voxel decoder (``ovd``) is an ASAP7 hard macro, one of five
instances that abut in a row of an occupancy-perception NPU. Its core runs at
1.066 GHz (0.938 ns) and its AXI4-Lite port at 533 MHz on a clock divided from
the core clock. It contains nine SRAM macros and is hardened as a single
level. The function, ports and registers are given in doc/specification.rst
and doc/interface.rst, and the rules for the array in doc/integration.rst.

``make signoff`` builds the views that chip integration takes (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC) in ``build/layout``. The
figures in this report come from run 8, the whole sign-off of commit
``a5408ad`` from an empty build folder, with the RTL frozen at ``8ebe774``
(``runs/signoff_run8.rst``). The release run 9 rebuilt release 1.0 (commit
``be240a4``) from a clean checkout and gave the same figures
(``runs/release_1.0.rst``). Release 1.1, a metal-only change of release
1.0, is described in section 11 with the figures of run 10 (commit
``af197b3``), which the release run 11 (commit ``2b199b6``,
``runs/release_1.1.rst``) gave again, and release 1.2 in section 12 with
those of its release run 14 (commit ``03ed887``). Sections 2 to 10 describe
release 1.0. Release 2.0 is described in section 13 with the figures of its
release run 16. Sections 14 to 16 describe the releases that main builds,
release 3.0 of the full-size block, release 4.0 of the compact derivative
and release 5.0 of the low-power derivative.

1.1 Size
--------

The size of the routed block in run 8 is given in the following table. The
synthesized area is that of the frozen RTL, measured in run 6
(``runs/freeze.rst``).

===========================================  ==================================  ======
Figure                                       Value                               Run
===========================================  ==================================  ======
Synthesized cells, registers                 36,055, 8,634                       run 8
Synthesized standard-cell area               5,351.1 um2                         run 6
Placed cells besides fill, decap and taps    43,136                              run 8
Hold, repair, input port buffers, spares     3,148, 2,430, 455, 390              run 8
LVT, RVT, SLVT cells                         4,610, 36,367, 2,159                run 8
Placed standard-cell area                    6,623.2 um2                         run 8
Slab banks (``fakeram_256x64``)              8, 16.72 x 42.00 um each            run 8
Weight SRAM (``fakeram7_64x256``)            1, 33.25 x 46.80 um                 run 8
Macro area                                   7,174.0 um2                         run 8
Die                                          83.592 x 292.572 um, 24,456.7 um2   run 8
Core                                         81.432 x 290.250 um, 23,635.6 um2   run 8
Utilization at start, placed, final          53.0%, 57.3%, 58.6%                 run 8
Signal nets, wire length, vias               46,055, 370,721 um, 438,982         run 8
===========================================  ==================================  ======

2 Floorplan
===========

The floorplan follows the data flow from north to south in four bands.
Features and AXI4-Lite accesses enter at the north edge, where the lift
writes each cell into the slab banks. The banks stand in two columns in the
slab band, and the halo units sit in strips between the banks and the long
edges, beside their pins. The window reads the banks into the compute band,
where the MAC array takes its weights from the weight SRAM against the east
edge. Requantize, the heads and the record output lie in the south band, and
the records leave at the south edge.

.. image:: images/ovd_routed.png
   :width: 120px
   :alt: Routed ovd, north up, with the slab banks in two columns and the
         weight SRAM at the east edge of the compute band

The picture shows the routed block of run 8 with north up. The clock trunk
runs in the channel between the two bank columns.

The bands of run 8 are given in the following table. Density is the placed
cell area over the free area beside the macros, as the floorplan check
measures it on the placed DEF, and must stay within 60%.

========  ===========  ==========  =======  ============
Band      Height (um)  Free (um2)  Density  Spare groups
========  ===========  ==========  =======  ============
north            19.4       1,576    13.4%             3
slab            169.3       8,170    37.1%            17
compute          72.6       4,353    50.9%            14
south            29.0       2,364    38.3%             5
========  ===========  ==========  =======  ============

The macro placement of run 8 is given in the following table, with the
heights in die coordinates. The west column is placed R0 with its pins west,
and the east column MY with its pins east, so that each bank faces its
halo strip.

================  ==================  ==================
Height (um)       West column (R0)    East column (MY)
================  ==================  ==================
229.44 to 271.44  ``u_slab.bank[0]``  ``u_slab.bank[4]``
187.34 to 229.34  ``u_slab.bank[1]``  ``u_slab.bank[5]``
145.25 to 187.25  ``u_slab.bank[2]``  ``u_slab.bank[6]``
103.15 to 145.15  ``u_slab.bank[3]``  ``u_slab.bank[7]``
 42.96 to  89.76                      ``u_weights.u_ram``
================  ==================  ==================

The channel between the columns is 6.014 um wide. The weight SRAM is placed
R0 and ends at x = 82.498 um against the core edge at 82.512 um, with its
pins facing west into the array. No cell lies within 0.54 um of a macro.

3 Pins and layers
=================

Signal routing uses M2 to M7, and M8 and M9 are left to the chip. The pins
lie on the edges given in the following table.

==============================================  ======  ====  ======
Ports                                           Edge    Pins  Layers
==============================================  ======  ====  ======
``clk``, ``rst_n``, ``axi_phase``               north      3  M5, M7
feature stream                                  north    258  M5, M7
AXI4-Lite                                       north    107  M5, M7
``test_mode``, ``scan_en``, ``scan_in[15:0]``   north     18  M5, M7
west halo, receive and transmit                 west     132  M4, M6
east halo, receive and transmit                 east     132  M4, M6
records                                         south     66  M5, M7
``scan_out[15:0]``                              south     16  M5, M7
==============================================  ======  ====  ======

In run 8 the floorplan check found 0 of 732 pins on the wrong edge and 0 of
132 halo pairs off height or layer. Each west pin lies at the height and on
the layer of its east counterpart (``west_rx_data[i]`` with
``east_tx_data[i]``), so that two instances abut pin to pin. ``clk`` is on M7
at x = 41.680 um, against the middle of the edge at 41.796 um. The LEF
abstract has its pins on M4 to M7 and obstructions up to M7, and no wire of
run 8 lies on M1, M8 or M9.

4 Power
=======

4.1 Grid
--------

The grid is built from the M1 and M2 rails and from straps on M5, M6 and M7.
The M7 straps run north to south across the whole block and are its supply
pins. The chip's M8 straps cross them and join them through vias at each
crossing. Each SRAM has its M4 supply pins crossed by M5 straps in a separate
grid. In run 8 the sign-off grid check found both rails fed and no pin or
shape cut off.

4.2 Static IR drop and power
----------------------------

The block's limit is 3% of the supply on each rail at SS, which is 18.9 mV at
0.63 V, measured from its M7 pins. Sign-off computes the drop with ideal
supplies at the eight M7 pin shapes of each rail. The results of run 8 are
given in the following table.

====  ========  =========  ==================================  =============
Rail  Drop (%)  Drop (mV)  Worst instance                      Location (um)
====  ========  =========  ==================================  =============
VDD      0.450       2.84  ``clock_root3939``                  42.3, 146.1
VSS      0.421       2.65  ``clkbuf_leaf_2_clock_trunk3939``   21.1, 224.6
====  ========  =========  ==================================  =============

The drop of the chip's grid down to the M7 pins adds to the block's drop,
so the chip must budget its grid with the block's figure included. If the
chip holds the sum of both levels to the same 3%, its grid may drop up to
2.55% (16.06 mV) on VDD and 2.58% (16.25 mV) on VSS at the block's pins,
from run 8. A tighter chip limit is divided in the same way.

Sign-off measures the power at SS on the activity of the testbench's
workload run. In run 8 the block draws 59.56 mW, of which the SRAM macros
take 47.33 mW and leakage 1.46 mW. The macro power comes from the SRAMs'
typical views, so the power and the IR drop are estimates.

5 Clock tree
============

``clk`` enters at the middle of the north edge. A trunk on M7 with SLVT
buffers runs south through the channel between the bank columns to the root
of the tree at mid-height, and balanced branches run north and south from
there. The port registers of all four edges hang from branches of equal
depth. ``clk_axi`` is the output of the divider clock gate. Each SRAM clock
pin has a separate buffer beside its leaf buffer, fed from the leaf's input
net.

The project's clock check reads the finished layout with sign-off's
extraction. Its results for run 8 are given in the following table, with
late arrivals in picoseconds. The spread is the largest distance of a port
register from the mean arrival of the port registers.

=======  ======  =========  =============  =============  ====  =====  ==============  ======
Clock    Corner  Registers  Insertion min  Insertion max  Skew  Limit  Port registers  Spread
=======  ======  =========  =============  =============  ====  =====  ==============  ======
clk      SS          8,559          235.0          251.2  16.1    350             880     5.4
clk_axi  SS            114          241.9          252.1  10.2    420             114     5.9
clk      FF          8,559          149.4          163.4  14.0    350             880     7.5
clk_axi  FF            114          152.8          161.3   8.5    420             114     5.6
=======  ======  =========  =============  =============  ====  =====  ==============  ======

The skew limit is 80 ps and the spread target 25 ps. Sign-off's clock check
counts 894 port registers of ``clk`` and holds their spread to 5% of the
period. In run 8 it measured 5.9, 6.3 and 7.5 ps at SS, TT and FF for
``clk``, and 5.5, 4.7 and 5.2 ps for ``clk_axi``, about mean arrivals of
224.1 ps and 227.9 ps at SS. The clock slew is 23.1 ps at TT against 60 ps.
The Liberty views hold the insertion delay in their arcs, so a chip that
times them must propagate its clock to ``clk``.

6 Scan
======

All 8,634 functional flops are ASAP7 ``SDFH`` scan flops, whose output ``QN``
inverts. The chains are stitched in layout, from ``scan_in[15:0]`` on the
north edge to ``scan_out[15:0]`` on the south edge. In ``shift`` mode
``test_mode`` and ``scan_en`` are high, ``clk`` runs at 200 MHz, and
``clk_axi`` follows every ``clk`` pulse. The chains of run 8 are given in
the following table.

================================  ======================================
Figure                            Run 8
================================  ======================================
Chains, flops                     16 of 539 (6 chains) or 540 (10) flops
Chained flops, spare flops        8,634 of 8,634, 39 off the chains
Shift check on the final netlist  96 bits a chain, 0 mismatches
Slack in ``shift``                setup +2,456 ps (SS), hold +13.0 ps (FF)
================================  ======================================

Since run 6 the scan enable reaches the leaf buffers through three levels.
A BUFx12f root at the middle of the die drives one BUFx12f for each half of
the die. Each of these drives 16 half-stripe buffers across the 83 um width,
and each half-stripe buffer drives 8 or 9 leaf buffers over at most
146 um. In run 8 the worst slew on the tree is 0.2998 ns at SS, at
``scan_enable_stripe_0_north3156/A``, against the limit of 0.32 ns.

The 39 spare flops are ``SDFHx2`` cells with ``D``, ``SI`` and ``SE`` tied
low and ``QN`` open, clocked from ``clk``. They load 0 at each edge in both
modes and need no bits in a test pattern. The floorplan check and the scan
shift check count them apart, and each fails if a spare flop is on a chain.
Functional clock gates are ASAP7 ``ICG`` cells with their test enable on
``scan_en``.

7 Closure
=========

The whole sign-off runs are given in the following table, from
``runs/runs.csv``. All runs routed with no overflow and no DRC violation,
and runs 4 and 5 recorded no placed cell count.

=====  =======  =====  =====  ======  =========  ==============================
Run    Commit   Setup  Hold   Placed  Cell area  Verdict
                (ps)   (ps)   cells   (um2)
=====  =======  =====  =====  ======  =========  ==============================
run1   2996599  +26.9   +3.8  42,714    6,555.1  FAIL, clock slew, pending rows
run4   9df5516  +14.5  +10.2            6,551.6  FAIL, ``scan_en`` slew
run5   0e769e8  +24.9   +1.2            6,561.2  OPEN, scan enable leaves
run6   3db472a  +25.7   +8.0  42,700    6,539.2  PASS, 28 checks
run7   3b2c142  +25.7   +8.0  42,700    6,539.2  PASS, same figures as run6
run8   a5408ad  +22.8  +12.6  43,136    6,623.2  PASS, 29 checks
=====  =======  =====  =====  ======  =========  ==============================

The findings that changed the flow are given in the following table, with
the figure before and after each fix and the run or trial that gave it.

========================  ===================================  ===================================  ================================
Finding                   Before                               Fix                                  After
========================  ===================================  ===================================  ================================
SRAM leaf clock slew      84.1 ps at TT, 95 pins over 60 ps    one buffer for each SRAM clock pin   23.8 ps (run6), 23.1 ps (run8)
                          (run1)
``scan_en`` slew at SS    0.5485 ns (run4), 0.4967 ns at a     root BUFx12f, then stripes split at  0 pins over, worst 0.2998 ns
                          leaf (run5)                          mid-height                           (run8)
views against extraction  19.6 ps at SS, 15 port figures over  views written from sign-off's        18.4 ps (run6), 17.6 ps (run8),
                          (run6)                               extraction                           open
abutment hold             +81.7 ps at FF, ideal clock (run6)   propagated clock, 5% derate          +49.8 ps (run7), +52.0 ps (run8)
placed cells moved        90 hold buffers moved (ECO trial D)  cells in place locked before repair  0 moved in each trial
spare cell density        +8.4 ps setup at SS (70% trial)      groups kept within 65% in 5.4 um     +22.8 ps (trial, run8)
                                                               bins
========================  ===================================  ===================================  ================================

The ECO trials are recorded in ``runs/eco_demo.rst`` and the spare-cell
trials in ``runs/spares.rst``. In ECO trial B a change list removed 40 hold
buffers, and the stage found the 10 hold misses that this left at FF (down to
-0.81 ps), added 7 buffers and ended at +10.32 ps. Trial D, at a hold margin
of 25 ps, added 3,203 buffers and failed on setup misses down to -29.38 ps.

With the spare cells in run 8, the worst setup path moved from the MAC array
to ``west_rx_valid`` to ``u_west_rx.port_data[13]``. The ECO stage of run 8
found no miss at its margins (setup 21.58 ps at SS, hold 10.24 ps at FF, on
the router's extraction) and changed nothing.

8 Sign-off
==========

Run 8 gave SIGNOFF PASS with 29 checks passed in the modes ``func`` and
``shift`` at SS, TT and FF, in 643 s. The checks with figures, and the
project checks that ``make signoff`` runs after them, are given in the
following table.

==================  ======  =========================================================
Check               Result  Figures (run 8)
==================  ======  =========================================================
bench               pass    11 of 11 runs, 54.35 cycles a voxel at width 4
gatesim             pass    11 runs on each of the synthesized and final netlists
coverage            pass    760 of 760 lines, 332 of 332 branches
mutants             pass    28 of 30 caught (bar 85%), 19 of 20 control (bar 70%)
equiv               pass    8,634 of 8,634 registers, 239 outputs, 865 macro inputs
rtl                 pass    7,919 of 8,634 registers proved, 715 of 27,006 compare
                            points on 64 random runs of 20,000 cycles
frozen              pass    0 cells added, removed, resized or moved
placement           pass    legal, farthest cell 19.98 um from a tap (limit 30)
routing             pass    0 opens of 46,055 nets, 0 shorts, none above M7
power               pass    59.56 mW (estimate)
ir                  pass    0.450% VDD, 0.421% VSS (estimate)
drc                 pass    0 violations, 258 rules on 54 of 270 windows
lvs                 pass    0 opens of 46,057 nets, 0 shorts, 734 port labels
slack               pass    setup +22.8 ps (``func``, SS), hold +12.6 ps (``func``, FF),
                            output setup +117.8 ps, output hold +40.9 ps
clocks              pass    port registers 5.9 ps (``clk``, SS), slew 23.1 ps
electrical          pass    0 pins over, worst capacitance 11.93 fF of 23.04
exceptions          pass    4 exceptions with reasons, 0 excepted endpoints
goals               pass    217.4 of 220, die area 24,457 um2
check-clocks        pass    section 5
check-vt            pass    2,159 SLVT of 43,136 cells, 5.01% (limit 35%)
check-xprop         pass    11 control outputs known in all 200 cycles
check-scan          pass    section 6
check-abutment      pass    section 9.2
check-views         FAIL    section 9.1
floorplan-check     pass    0 rules failed
equivalence-routed  pass    routed netlist equal to the RTL, in 8.2 s
==================  ======  =========================================================

The checks lock, design, size, structure, crossings (0 unlisted), macros,
grid, corners, parasitics, sdc and constrained (36,770 timed endpoints)
passed as well. Antenna
(the kit has no antenna rules), rebuilt, levels, faults and record were not
applicable. The Liberty views were written after the sign-off run from its
extraction, one corner a session.

9 Acceptance checks
===================

9.1 Views against extracted timing
----------------------------------

``check-views`` compares the Liberty view of each corner with the routed
netlist and sign-off's extraction, timed in OpenSTA. It takes the setup and
hold of each input and the longest and shortest clock-to-output of each
output, and the view must agree with the block within 10 ps. A positive
figure is a view more pessimistic than the block. The worst figures of run 8
are given in the following table, in picoseconds.

======  =====  ====  ==========  ==========  ==============
Corner  Setup  Hold  Output max  Output min  Figures over
======  =====  ====  ==========  ==========  ==============
SS       13.2  17.6         0.7        -1.5              12
TT        7.8  12.4         0.4        -1.2               5
FF        5.6   9.6         0.3        -0.9               0
======  =====  ====  ==========  ==========  ==============

Every output agrees within 1.5 ps and every input of ``clk`` within 10 ps.
The misses are seven AXI4-Lite inputs
(``s_axi_awvalid``, ``s_axi_arvalid``, ``s_axi_wdata[17]``, ``[18]``,
``[21]``, ``[23]``, ``s_axi_wstrb[2]``). The worst is the hold of
``s_axi_wdata[21]`` at SS, 124.8 ps in the view against 107.2 ps in the
block. The router writes the views with its internal timer, which times the
AO32x1 capture mux of these inputs faster than OpenSTA on the same netlist,
extraction, slew and load (34.2 ps against 52.1 ps on one arc in run 6). The
views are pessimistic at these inputs, which is the safe side for the chip.
Three attempts are recorded in ``runs/signoff_run6.rst``. The check was seen
to fail on a bad input (the SS view against the FF block, 204 ps). The cause
was later found in inputs tied to one net (``runs/view_diagnosis.rst``), and
the views of release 1.2 pass at every corner (section 12.5).

9.2 Two abutted instances
-------------------------

``check-abutment`` joins two instances west to east by their halo links,
with no logic between them, and times them with the Liberty views at SS and
FF. The clock is propagated, the derate is 5%, and the uncertainty is 28 ps
for setup and 8 ps for hold at a period of 938 ps. The slack of each link
in run 8 is given in the following table, in picoseconds.

===============  ==========  =========  ==========  =========
Link             Setup (SS)  Hold (SS)  Setup (FF)  Hold (FF)
===============  ==========  =========  ==========  =========
eastbound_valid       435.0      232.7       652.4      118.0
eastbound_data        546.8      127.5       728.2       52.0
eastbound_ready       561.5      133.0       721.2       61.4
westbound_valid       524.5      128.3       703.6       66.5
westbound_data        531.5      122.6       713.0       54.8
westbound_ready       511.1      199.8       695.3      100.3
===============  ==========  =========  ==========  =========

Setup and hold are met on all six links at both corners. The worst setup
slack is +435.0 ps at SS and the worst hold slack +52.0 ps at FF, which
bound the difference in clock arrival that the chip may allow between
neighbours. The check was seen to fail at a period of 300 ps.

10 Limits of the figures
========================

10.1 Estimates
--------------

Both SRAMs have typical views only (218 ps clock to output, 50 ps setup and
hold), which sign-off times with a 10% derate. Every timing figure of a path
that touches an SRAM is therefore an estimate, in the block and in its
Liberty views. The power and the static IR drop are estimates as well,
because the SRAM power comes from the same views.

10.2 Not run
------------

The following were not run or not judged in run 8:

* a metal-only change on the spare cells (release 1.1 has since made one,
  section 11)
* a proof that mutant survivors 5 and 7 equal the frozen RTL
* the testbench run ``test=tall`` on the netlists (it runs on the RTL in CI)
* DRC in 216 of the die's 270 windows (the deck ran on the other 54), and
  25,561 markers in 13 rules that stock blocks also break
* device extraction for LVS, since ASAP7 has no LVS deck, and the layout
  inside the SRAMs, which DRC and LVS take as their LEF pins
* the crossings search in ``shift`` mode, and equivalence with ``scan_en``
  or ``test_mode`` high (scan rests on the shift check of section 6)
* glitch power, since the activity comes from a run without cell delays
* the exact AXI4-Lite response latency (the testbench checks its bound of
  16 ``clk_axi`` cycles)

10.3 Open items
---------------

The following items stayed open after run 14, for release 1.2 (the items of
release 2.0 are in section 13.3):

* ``check-views`` in ``signoff/pending`` for the released views of releases
  1.0 and 1.1, where seven AXI4-Lite inputs miss the 10 ps target by up to
  17.6 ps at SS and 12.4 ps at TT (section 9.1); the views of release 1.2
  pass (section 12.5)
* the mutant survivors of the sign-off bench, the flop mutants of
  ``u_regs.weight_host_wdata[1]`` (5) and of bit 21 of
  ``u_mac_array.accumulators`` (7), and bit 7 of the record row counter
  stuck at 0, which ``test=tall`` catches outside the sign-off bench
* the typical-only SRAM views of section 10.1
* shift-mode timing outside sign-off: with ``scan_en`` held at 1, OpenSTA
  passes only the falling clock through the kit's ICG cells as they ship,
  which sign-off and the hand-off constraint check correct by reading the
  cells with that arc's condition removed (doc/integration.rst, section
  5.2); whether the router's timer, which gives the flow's own shift-mode
  figures, does the same was not checked

11 Release 1.1
==============

11.1 Register change
--------------------

Release 1.1 is release 1.0 with one register change, made in metal only on
the finished release 1.0 database. A write of GEOMETRY with ``wstrb[1]`` set
and ``ROW_COUNT`` 0 or above 200 is answered with SLVERR and changes no field,
and INFO reads ``REVISION`` 1 in bits 7:4 (0 in release 1.0). In release 1.0
a frame started with ``ROW_COUNT`` 0 never ends. The behaviour of each
release is given in doc/interface.rst, and the failing case on the release
1.0 RTL in ``runs/release_1.1_case.rst``. At the release commit ``2b199b6``
the RTL and testbench of release 1.1 were ``eco/ovd_1_1.patch`` applied to a
copy of the frozen sources of release 1.0. Commit ``2b74485`` folded the
patch into ``rtl/`` and ``tb/``. The scripts and change lists named in
sections 11 and 12 stay at the release commits ``2b199b6`` and ``03ed887``.

11.2 Metal-only change
----------------------

The gate-level change is the hand-written list ``eco/ovd_1_1.changes.tcl``
(``spare_connect``, ``pin_disconnect``). It uses 24 spare cells of five
groups and moves three pins of the release 1.0 netlist: the enable of the
geometry clock gate, the D pin of ``host_error`` and one input of the read
mux of INFO bit 4. The groups are given in the following table, with the
wire length of the nets that their cells drive (run 10).

============== ================ ======================================== ==========
Group          Location (um)    Cells used                               New wire
============== ================ ======================================== ==========
``slab_5``     8.8, 171.3       2 NOR2, 2 NAND2, 2 INV, AO22             82.1 um
``slab_3``     14.3, 155.3      2 NOR2, 2 NAND2, 2 INV, AO22             72.4 um
``slab_2``     9.1, 138.8       NOR2, 2 NAND2, 2 INV, AO22               36.6 um
``slab_1``     8.7, 111.9       2 INV                                    57.4 um
``compute_10`` 35.7, 95.8       NAND2, INV                               6.5 um
============== ================ ======================================== ==========

``slab_2``, ``slab_1`` and ``slab_3`` are the three groups nearest the
register file's cells. ``slab_5`` lies further north on the write data trunks
that run south from the AXI4-Lite registers, where the row count arrives
about 200 ps earlier at SS than at the register file. The first try, with the
decode on the nearest groups and taps at the register file, missed setup at
the geometry clock gate by 155 ps at SS. ``compute_10`` lies 4 um from the
read mux of INFO.

The 24 new nets hold 255.0 um of wire. Eighteen nets of release 1.0 were
routed again: the nine taps on the write data and strobe trunks, the three
nets whose pins moved, the INFO select and the five tie nets of the groups.
They went from 801.0 um to 896.6 um. Every other signal net (46,037) keeps
its wires exactly, which the splice step checks entry by entry in the DEF,
and so do the clock tree and the supply grid. The frozen check of sign-off
counts 0 cells added, removed, moved or resized and 42 nets rerouted (the
18 and the 24 new ones).

11.3 Changed layers
-------------------

``scripts/gds_layer_diff`` compares the release 1.0 and 1.1 GDS by an XOR of
each layer. In run 10 only M2 to M7 and V1 to V6 differ, and every
front-end layer, M1, V0 and every pin and label layer is the same. A copy of
the release 1.1 GDS with one inverter moved by one site failed the
comparison on 13 front-end layers.

11.4 Timing
-----------

The new paths start at the AXI4-Lite write data registers (``clk_axi``) and
end at the geometry clock gate and at ``host_error`` (``clk``), and the INFO
path runs through the read mux to ``host_rdata[4]``. ``make eco-paths`` times
the paths through the three moved pins in OpenSTA on sign-off's extraction and
effective constraints of release 1.1. Their slack is given in the following
table (run 10, mode ``func``).

======================================  ==========  ==========  ==========  ==========
Pin                                     Setup, SS   Hold, SS    Setup, FF   Hold, FF
======================================  ==========  ==========  ==========  ==========
``u_regs.u_geometry_gate.u_cell/ENA``   +182.0 ps   +315.4 ps   +534.5 ps   +164.2 ps
``u_regs.host_error$_DFFE_PP_/D``       +175.4 ps   +186.0 ps   +552.2 ps   +81.1 ps
``_41691_/C1`` (INFO bit 4)             +84.3 ps    +196.9 ps   +488.9 ps   +86.0 ps
======================================  ==========  ==========  ==========  ==========

No new path needed a hold fix. Sign-off gave setup +22.9 ps (func, SS) and
hold +12.2 ps (func, FF) for the whole block, against +22.8 ps and +12.6 ps in
release 1.0, on the same paths at the halo ports. The worst hold path, from
``east_rx_data[62]``, is unchanged. Its input budget counts from the clock
arrival of a reference register near the mean, and the new wires add
coupling to clock nets near them (one tree buffer's load rose by 0.04 fF), so
sign-off took another reference register 0.3 ps earlier.

11.5 Spare cells left
---------------------

The spare cells left after release 1.1 are given by band in the following
table. Each band also keeps its tie cells.

========  =====  =====  =====  =====  =====  =====
Band      INV    NAND2  NOR2   AO22   BUF    SDFH
========  =====  =====  =====  =====  =====  =====
north     6      6      6      3      3      3
slab      26     28     29     14     17     17
compute   27     27     28     14     14     14
south     10     10     10     5      5      5
========  =====  =====  =====  =====  =====  =====

12 Release 1.2
==============

12.1 Cause
----------

Release 1.2 brings the Liberty views within 10 ps of extracted block timing
at every port, which releases 1.0 and 1.1 missed at seven AXI4-Lite inputs.
Its logic is release 1.1's. The measurements behind it are recorded in
``runs/view_diagnosis.rst``, and two causes were found.

Synthesis tied two or three inputs of one cell to one net on 76 paths between
a port and its first or last register, for example ``A2`` and ``A3`` of the
``AO32x1`` write data captures. Liberty has no arc for inputs that switch
together. OpenSTA, sign-off's timer, takes one pin's tables, while the router
applies a model of its own for joined inputs, so the two timed these cells up
to 17 ps apart at SS. The views, written by the router, took its figures.
Moving one input of one such cell to a constant brought its port from
17.2 ps to 1.3 ps.

The router's model writer also times every path that reads an output's own
net with that output at its driver's capacitance limit (46 to 184 fF), where
sign-off loads it with the 10 fF of the constraints. Handshake inputs that
meet their own ready or valid output in a gate read up to 10.4 ps slow
(``s_axi_arvalid`` setup at SS). The views of release 1.2 are written with a
design capacitance limit of 10 fF, which they state as every output's
``max_capacitance``.

12.2 Metal-only change
----------------------

The query ``eco_1_2/tied_pins.tcl`` lists every tied pair whose net lies on
a port path, and ``eco_1_2/tie_list.py`` writes the change list
``eco_1_2/ovd_1_2.changes.tcl`` from it and release 1.1's finished DEF.
``make eco12-list`` runs both on release 1.1 and fails unless the result
equals the committed list. One input of each pair moves to a constant that
keeps the cell's function: an AND input of an AO cell to a logic 1, an OR
input of an OA cell to a logic 0. A logic 1 is the output of a free spare
inverter, NAND2 or NOR2, whose inputs already sit on its group's tie-low net,
and a logic 0 is that net itself. ``_50645_`` (``AO332x1``) has one net on
``A1`` and ``B1``, two product terms, so ``B1`` moves to a copy from a spare
buffer. In ``_49450_`` the router could not reach a moved ``A2`` or ``A3``
beside the held wire of ``A1`` (five spacing faults on M2 after three calls),
so ``A1`` takes the logic 1 and its net moves to ``A2``.

The change moves 78 pins on 75 cells and uses 12 spare cells, given in the
following table with the pins that each group's cells and tie-low net
receive (run 14). The 78th pin is the permuted ``A2`` of ``_49450_``.

============ ================ =================================== ======  ========
Group        Tie cell (um)    Cells used                          Pins    New wire
============ ================ =================================== ======  ========
``south_0``  51.7, 4.1        2 INV, 2 NAND2, NOR2 (logic 1)        37    77.1 um
``south_2``  35.7, 8.6        2 INV, NAND2 (logic 1), BUF (copy)    23    55.6 um
``slab_6``   8.9, 182.0       INV (logic 1)                          5    13.3 um
``slab_11``  8.9, 225.7       INV (logic 1)                          5    12.3 um
``slab_13``  13.4, 241.1      INV (logic 1), tie-low net             5     4.4 um
``north_0``  8.4, 278.9       tie-low net                            2         -
============ ================ =================================== ======  ========

The 12 new nets hold 162.7 um of wire, and the 22 nets of release 1.1 that
were routed again went from 447.8 um to 465.5 um. Every other signal net
(46,057) keeps its wires, which the splice step checks entry by entry. The
query finds no tied pair on a port path of release 1.2 (``make eco12-ties``),
and it fails on release 1.1's netlist with 76. ``scripts/netlist_diff``
accepts a pin that takes over the net of another input of its own cell (the
permutation of ``_49450_``) and was seen to fail on a pin moved to a net of
another cell and on a pin moved to a net that another input of the cell still
holds.

12.3 Changed layers and netlist
-------------------------------

``make eco12-compare`` XORs the release 1.1 and 1.2 GDS layer by layer. Only
M2 to M7 and V1 to V6 differ, and every front-end layer, M1, V0 and every pin
and label layer is the same. The routed netlists of both releases differ in
the 78 moved pins, 13 pins of the 12 spare cells and 12 new nets, and in
nothing else. ``make eco12-equivalence-routed`` proves the release 1.2 routed
netlist equal to the release 1.1 RTL, and sign-off's ``equiv`` compares it
with the synthesized release 1.1 RTL.

12.4 Timing
-----------

A moved pin now sits on a constant and has no path, so ``make eco12-paths``
times the paths through the output of each changed cell, and through the two
pins that moved onto another signal, in OpenSTA on sign-off's extraction and
effective constraints of release 1.2 (mode ``func``). The worst slack of
those paths is +109.4 ps for setup at SS (``_65501_``, ``feat_valid``) and
+39.7 ps for hold at FF (``_47396_``). The whole block has setup +23.1 ps
(func, SS) and hold +12.6 ps (func, FF) and +11.9 ps (shift, FF), against
+22.9 ps, +12.2 ps and +12.6 ps in release 1.1. The worst hold path of shift
lies at the halo ports and was not touched. Its input budget counts from the
clock arrival of a reference register near the mean, and sign-off took
another one.

12.5 Views
----------

The views of release 1.2 were written by the same writer from sign-off's
extraction of the changed layout, with the design capacitance limit of
section 12.1. The worst figures of ``check-views`` on them are given in the
following table, in picoseconds (run 12, and the same in the release run
run 14).

======  =====  ====  ==========  ==========  ==============
Corner  Setup  Hold  Output max  Output min  Figures over
======  =====  ====  ==========  ==========  ==============
SS        0.6   6.3         0.7        -1.5               0
TT        0.4   4.0         0.4        -1.2               0
FF        0.3   2.8         0.3        -0.9               0
======  =====  ====  ==========  ==========  ==============

The largest figure is the hold of ``s_axi_arvalid``, which enters
``_46764_`` on ``B2`` while its ``A2`` and ``A3`` share an address register's
net, a pair off the port's path that the change leaves as it is. The router's
timer gives that cell's ``B2`` arc 5.7 ps faster than OpenSTA at SS.

13 Release 2.0
==============

13.1 Changes
------------

Release 2.0 is the function of release 1.2 synthesized and laid out again
at the same outline and pins. The measurement of release 1.2
(``runs/diagnosis_1_2.rst``) found 70% of its logic power in clocking and
3,148 hold cells, most of them on scan links or placed by repair on estimated
wires. Its findings and their fixes are listed in doc/design_review.rst,
section 6, the trials in ``runs/cell_set.rst`` and ``runs/hold_repair.rst``,
and the changed flow in doc/specification.rst, sections 7, 11 and 12.5. The
view writer states 10 fF as every output's ``max_capacitance``, as in
release 1.2.

13.2 Figures
------------

The figures of release 2.0 in run 16 and of release 1.2 in run 14 are given
in the following table. Power, IR drop and every timing figure that touches
an SRAM are estimates.

==========================================  ==================  ==================
Figure                                      Release 2.0         Release 1.2
==========================================  ==================  ==================
power at the workload, SS                   57.44 mW            59.56 mW
logic power                                 10.21 mW            12.23 mW
sequential, clock network, combinational    3.59, 4.35, 2.27    6.15, 2.93, 3.16
setup, ``func``, SS                         +32.3 ps            +23.1 ps
hold, ``func``, FF                          +7.0 ps             +12.6 ps
setup, ``shift``, SS                        +2,431 ps           +2,455 ps
hold, ``shift``, FF                         +7.0 ps             +11.9 ps
synthesized cells                           34,055              36,360
placed cells                                40,172              43,136
hold repair cells                           788                 3,148
placed cell area                            6,003.7 um2         6,623.2 um2
final utilization                           56.0%               58.6%
wire length                                 332,684 um          371,252 um
SLVT share                                  7.44%               5.01%
static IR drop                              0.72%               0.45%
latest clock arrival, ``clk``, SS           295.5 ps            251.2 ps
views against extraction, SS, TT, FF        5.6, 4.0, 3.4 ps    6.3, 4.0, 2.8 ps
abutment, setup SS and hold FF              +467.5, +48.4 ps    +439.5, +52.0 ps
==========================================  ==================  ==================

In ``func`` setup is +125.7 ps at TT and +178.7 ps at FF, and hold is
+14.4 ps at TT and +22.1 ps at SS. Logic power fell by 2.02 mW (17%) to
10.21 mW, within the goal of 11.0 mW. Sequential power fell by 2.56 mW,
while the clock network rose by 1.42 mW, because the 586 gates are clocked on
every edge and the tree is deeper. The worst hold at FF fell from +12.6 ps
to +7.0 ps. The ECO stage holds it to 10 ps on the router's extraction,
which sign-off reads about 3 ps lower, where the repairs of release 1.2 on
estimated wires had left more.

The 788 hold cells are 464 ``BUFx2``, 4 ``BUFx4``, 312 ``HB3xp67`` and 8
``HB4xp67``. The ECO stage added 749 of them and moved or resized no placed
cell, and sign-off's frozen check passed. The other 39 were placed by the
setup repair behind the tree, which pads the hold misses that it meets. The
16 chains hold 539 or 540 of the 8,634 flops each, and the 34 spare flops
are on none.

Run 16, ``make signoff`` from a clean checkout of the release commit
``4b6fbe9`` with an empty build folder, gave SIGNOFF PASS with 31 checks
and its goals, and every own check passed: views from sign-off's
extraction, clocks, SLVT share, four-state reset, scan shift through all 16
chains, abutment, views against extracted timing, floorplan, the routed
netlist proved equal to the RTL by the equivalence checker, pins equal to
release 1.2's (``check-pins``), no joined cell in the final netlist
(``check-ties``) and 788 hold cells of at most 1,600
(``check-hold-cells``). ``signoff run --release`` on the same build gave
SIGNOFF PASS, and ``make handoff`` wrote the hand-off set
(``runs/release_2.0.rst``). Run 15, on the same layout sources, failed only
``rebuilt`` and the two checks of the views, before ``views/2.0`` was
committed.

13.3 Open items
---------------

The following items are open or weak in release 2.0:

* the SRAM figures, which rest on typical-only views
* the mutant survivors 5 and 7 of release 1.0, which are not proved
* shift-mode timing of the clock gates' falling arc outside sign-off, as in
  section 10.3, now for 586 gates
* the cell set trials, which judge by the synthesis estimate
* joined inputs, which the barred cells exclude for the present RTL only, so
  a later RTL change can bring one back (``check-ties`` in CI catches it)
* the clock network's power, which the gates raised from 2.93 to 4.35 mW
* the views of releases 1.0 and 1.1, which still miss ``check-views`` at
  seven AXI4-Lite inputs and are no longer built on main

14 Release 3.0
==============

14.1 Changes
------------

Release 3.0 is the function of release 2.0 synthesized and laid out again at
0.833 ns, the 1.2 GHz speed grade, at the same outline and pins, and the one
layout is signed off at 1.2 GHz and at 1.066 GHz (doc/specification.rst,
section 1.3). The trial of the release 2.0 sources at 0.833 ns
(``runs/speed_grade.rst``) showed that synthesis at the new period leaves
every register group within 16 ps of it before repair, so no RTL change was
needed, and found the causes of the fixes below. Each is listed in
doc/design_review.rst, section 7.

- The functional constraints read the ``clk`` period from ``CLK_PERIOD_PS``
  (938 or 833), and the halo outside delay follows as the period less
  0.358 ns. The layout is synthesized and closed at 833.
- At least 16 register bits stand behind an inferred clock gate, which drew
  the least logic power in a measured trial of 8 to 128 bits.
- Each SRAM clock buffer is fed one tree level above the registers.
- The scan enable tree is repaired with the enable free and then kept.
- ``AO221x2`` is barred, a last hold round ends the ECO stage, and detailed
  routing is repeated on the nets and cells that a violation names.

14.2 Figures
------------

The figures of release 3.0 in run 18 at both grades and of release 2.0 in
run 16 are given in the following table. Power, IR drop and every timing
figure that touches an SRAM are estimates.

==========================================  ==================  ==================  ==================
Figure                                      3.0 at 1.2 GHz      3.0 at 1.066 GHz    2.0 at 1.066 GHz
==========================================  ==================  ==================  ==================
power at the workload, SS                   63.12 mW            56.21 mW            57.44 mW
logic power                                 10.03 mW            8.96 mW             10.21 mW
logic energy a cycle                        8.35 pJ             8.41 pJ             9.57 pJ
sequential, clock network, combinational    4.36, 3.04, 2.62    3.89, 2.73, 2.35    3.59, 4.35, 2.27
setup, ``func``, SS                         +26.4 ps            +37.0 ps            +32.3 ps
setup, ``func``, TT and FF                  +122.7, +173.4 ps   +128.0, +178.9 ps   +125.7, +178.7 ps
hold, ``func``, SS, TT and FF               +18.4, +15.0,       +18.4, +15.0,       +22.1, +14.4,
                                            +6.7 ps             +6.7 ps             +7.0 ps
setup, ``shift``, SS                        +2,475.5 ps         +2,475.5 ps         +2,431 ps
hold, ``shift``, FF                         +6.7 ps             +6.7 ps             +7.0 ps
synthesized cells                           34,463              34,463              34,055
placed cells                                40,008              40,008              40,172
hold repair cells                           594                 594                 788
placed cell area                            5,860.1 um2         5,860.1 um2         6,003.7 um2
final utilization                           55.4%               55.4%               56.0%
wire length                                 344,094 um          344,094 um          332,684 um
SLVT share                                  8.02%               8.02%               7.44%
static IR drop, VDD                         0.58%               0.51%               0.72%
latest clock arrival, ``clk``, SS           298.3 ps            298.3 ps            295.5 ps
views against extraction, SS, TT, FF        6.3, 4.0, 3.2 ps    6.3, 4.0, 3.2 ps    5.6, 4.0, 3.4 ps
abutment, setup SS and hold FF              +316.0, +50.1 ps    +421.0, +50.1 ps    +467.5, +48.4 ps
==========================================  ==================  ==================  ==================

The worst setup at 1.2 GHz is the feature input path from ``feat_valid`` to
``u_lift.beat[0]``, and at 1.066 GHz the halo input path from
``east_rx_data[24]`` to ``u_east_rx.port_data[24]``. The worst hold at FF is
the scan link from ``u_window.staging[1][12]`` to ``u_regs.row_count[3]``.
The ECO stage added 458 of the 594 hold cells and moved or resized no placed
cell, and sign-off's frozen check passed at both grades. The 16 chains hold
539 or 540 of the 8,634 flops each, and the 34 spare flops are on none.

Further results of run 18 at both grades are the following. All 11
testbench runs passed on the RTL, the synthesized and the final netlist.
The floorplan check found none of the 732 pins on a wrong edge and every
one of the 132 halo pairs mirrored. Sign-off found no pin over its slew or
capacitance limit in either mode and no open, short or rule violation, and
DRC and LVS passed. Its port register skew at SS was 12.2 ps on ``clk`` and
3.2 ps on ``clk_axi``. The four-state check found the 11 control outputs
known in all 200 cycles.

Run 18, ``make signoff`` from a clean checkout of the release commit
``4558087`` with an empty build folder, gave SIGNOFF PASS for ``ovd_1200``
and for ``ovd`` with 30 checks each and their goals, and all 15 own checks
passed, among them clocks, abutment and views at each grade.
``signoff run --release`` gave SIGNOFF PASS for both configurations, and
``make handoff`` wrote the hand-off set with the stand-alone constraints of
both grades (``runs/release_3.0.rst``). Run 17, on the same layout sources,
failed only ``rebuilt`` and the two checks of the views, before
``views/3.0`` was committed.

14.3 Open items
---------------

The following items are open or weak in release 3.0:

- The ECO stage times an input port against a reference register that it
  picks with both modes loaded, and times hold at FF only. Both are listed
  with their figures in doc/design_review.rst, section 7.
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- The mutant survivors of release 2.0 remain, within the sign-off bars.

15 Release 4.0
==============

15.1 Changes
------------

Release 4.0 is the compact derivative: release 3.0's synthesized netlist
laid out again at 73.656 x 257.796 um from 65% starting utilization, and
signed off at 1.2 GHz and at 1.066 GHz (doc/specification.rst, section 15).
The RTL, synthesis, constraints and testbench are those of release 3.0, and
the full-size block built byte-equal to release 3.0 beside it until release
3.1.
The trials that decided the derivative are recorded in
``runs/compact.rst``.

- The band plan, starting utilization, band density bound, placement
  density and ECO plan are settings of each block in ``flow/blocks/BLOCK``.
  The floorplan stage records the bands and their bound with the outline,
  and the floorplan check reads them from there.
- The derivative's bands are 8.1, 170.1, 64.26 and 12.96 um north to
  south, at a band density bound of 70% and a placement density of 0.70.
- The derivative's ECO stage times and repairs hold at SS, TT and FF, one
  mode a session, and its hold rounds at FF and TT load SS as well and pad
  hold 5 ps above the margin.
- The pin check holds the derivative to release 1.2's edges, layers and
  order and to ``views/4.0``. The views and the hand-off manifest name the
  release and the outline.

15.2 Figures
------------

The figures of release 4.0 in run 20 at both grades and of release 3.0 in
run 18 at 1.2 GHz are given in the following table. Power, IR drop and
every timing figure that touches an SRAM are estimates.

==========================================  ==================  ==================  ==================
Figure                                      4.0 at 1.2 GHz      4.0 at 1.066 GHz    3.0 at 1.2 GHz
==========================================  ==================  ==================  ==================
die                                         73.656 x 257.796    73.656 x 257.796    83.592 x 292.572
                                            um                  um                  um
power at the workload, SS                   63.29 mW            56.36 mW            63.12 mW
logic power                                 10.17 mW            9.08 mW             10.03 mW
logic energy a cycle                        8.47 pJ             8.52 pJ             8.35 pJ
sequential, clock network, combinational    4.44, 2.93, 2.80    3.95, 2.63, 2.51    4.36, 3.04, 2.62
setup, ``func``, SS                         +13.8 ps            +36.8 ps            +26.4 ps
setup, ``func``, TT and FF                  +119.0, +170.9 ps   +127.3, +178.0 ps   +122.7, +173.4 ps
hold, ``func``, SS, TT and FF               +16.8, +13.8,       +16.8, +13.8,       +18.4, +15.0,
                                            +10.5 ps            +10.5 ps            +6.7 ps
setup, ``shift``, SS                        +2,453.0 ps         +2,453.0 ps         +2,475.5 ps
hold, ``shift``, FF                         +10.7 ps            +10.7 ps            +6.7 ps
placed cells                                40,657              40,657              40,008
hold repair cells                           1,105               1,105               594
placed cell area                            5,904.3 um2         5,904.3 um2         5,860.1 um2
final utilization                           72.0%               72.0%               55.4%
wire length                                 356,150 um          356,150 um          344,094 um
SLVT share                                  8.12%               8.12%               8.02%
static IR drop, VDD                         1.01%               0.90%               0.58%
latest clock arrival, ``clk``, SS           293.9 ps            293.9 ps            298.3 ps
port register spread, SS and FF             21.2, 14.6 ps       21.2, 14.6 ps       10.9, 4.9 ps
views against extraction, SS, TT, FF        9.5, 6.9, 6.1 ps    9.5, 6.9, 6.1 ps    6.3, 4.0, 3.2 ps
abutment, setup SS and hold FF              +335.1, +48.5 ps    +440.1, +48.5 ps    +316.0, +50.1 ps
==========================================  ==================  ==================  ==================

The worst setup at 1.2 GHz is the feature input path from ``feat_valid`` to
``u_lift.write_address[0]``, and at 1.066 GHz the halo input path from
``west_tx_ready`` to the clock gate ``clockgate$_67``. The worst hold at FF
is the feature input path from ``feat_data[160]`` to
``u_lift.write_data[416]``. The ECO stage added 959 of the 1,105 hold cells
and moved or resized no placed cell, and sign-off's frozen check passed at
both grades. The denser placement and the hold repair at every corner
nearly double the hold cells of release 3.0, within the 1,600 of the
specification. The 16 chains are shifted through on the final netlist, and
the spare cells lie in all four bands.

15.3 Open items
---------------

The following items are open or weak in release 4.0:

- The views lie 9.5 ps from extracted hold timing at ``feat_valid`` at SS,
  within the 10 ps target by 0.5 ps, and the port register spread at SS is
  21.2 ps of the 25 ps target.
- The 5 ps hold pad of the ECO rounds that load SS beside FF or TT rests on
  the offset of one trial (4.2 ps).
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- The mutant survivors of release 2.0 remain, within the sign-off bars.

16 Release 5.0
==============

16.1 Changes
------------

Release 5.0 is the low-power derivative: release 4.0's function, outline
and pins with the slab in four ``fakeram_256x128`` banks in place of eight
``fakeram_256x64``, signed off at 1.2 GHz and at 1.066 GHz
(doc/specification.rst, section 16). The review of its plan is given in
doc/design_review.rst, section 9. The changes are listed below.

- The block's design file selects the RTL. ``design_lp.json`` and
  ``design_lp_1200.json`` list ``rtl/lp/ovd_slab_bank.sv``,
  ``rtl/lp/ovd_halo_pair.sv`` and ``rtl/lp/ovd_slab.sv`` in place of
  ``rtl/ovd_slab_bank.sv`` and ``rtl/ovd_slab.sv``, and the derivative has
  a netlist, coverage, mutants and proofs of its own.
- The slab takes bank and lane from the readers' bank numbers and
  arbitrates by bank with the old priority.
- Each receiver's writes pass through a pair register that keeps the even
  voxel, with the assertion ``odd_follows_even``.
- The project's model ``macros/fakeram_256x128.sv`` replaces the whole word
  on a write.
- The memory set is a setting of each block in
  ``flow/blocks/BLOCK/macros.tcl``, read by the floorplan, its check and
  the clock tree. Synthesis, the checks and the pictures take the block's
  SRAMs from make.
- The constraints find the derated SRAM cells by query (LP1), and the
  limits count 4.52 mW a bank at 1.2 GHz (LP2).
- The goal ``block_energy_pj`` = ``power_mw * period_ns``, at most 43.5 pJ,
  stands beside the logic energy goal in both configurations.
- The view headers and the hand-off manifest name the release, the outline
  and the SRAM set. A view that equals the committed one keeps its header,
  and ``views/3.0`` is again byte-equal to release 3.0's hand-off
  (doc/integration.rst, section 5.3).
- ``make signoff`` synthesizes both netlists, builds the three blocks and
  signs off six configurations. CI adds the derivative's bench, coverage,
  mutants, synthesis, placement with the floorplan check, equivalence proof
  and early sign-off.

The full-size and compact blocks keep ``design.json``. On commit
``d4db8d8`` their synthesized netlist was unchanged, and their finished DEFs
rebuilt byte-equal to releases 3.0 and 4.0 (SHA-256 ``54edc50b...5d0c`` and
``8b4a54f0...ef3b``).

Synthesis of the derivative's RTL at the 1.2 GHz grade (commit
``1fc54f0``) is given beside that of the netlist that releases 3.0 and 4.0
share in the following table. The 128 new registers are the two kept
voxels.

=================================  ==============  ==================
Figure                             Release 5.0     Releases 3.0, 4.0
=================================  ==============  ==================
Instances, macros included         34,709          34,472
Registers                          8,762           8,634
Liberty area, macros included      11,777.9 um2    11,731.6 um2
SRAM macros                        5               9
=================================  ==============  ==================

16.2 Figures
------------

The figures of release 5.0 in its release run 22 at both
grades and of release 4.0 in run 20 at 1.2 GHz are given in the following
table. Power, energy, IR drop and every timing figure that touches an SRAM
are estimates.

==========================================  ==============================  ==============================  ==================
Figure                                      5.0 at 1.2 GHz                  5.0 at 1.066 GHz                4.0 at 1.2 GHz
==========================================  ==============================  ==============================  ==================
die                                         73.656 x 257.796 um             73.656 x 257.796 um             73.656 x 257.796
                                                                                                            um
power at the workload, SS                   49.44 mW                        43.99 mW                        63.29 mW
SRAM power                                  39.66 mW                        35.25 mW                        53.13 mW
logic power                                 9.78 mW                         8.74 mW                         10.17 mW
block energy a cycle (goal 43.5 pJ)         41.18 pJ                        41.26 pJ                        52.7 pJ
logic energy a cycle (goal 10.53 pJ)        8.15 pJ                         8.20 pJ                         8.47 pJ
setup, ``func``, SS                         +24.2 ps                        +33.0 ps                        +13.8 ps
setup, ``func``, TT and FF                  +125.7, +176.9 ps               +126.5, +178.4 ps               +119.0, +170.9 ps
hold, ``func``, SS, TT and FF               +31.8, +22.6, +11.5 ps          +31.8, +22.6, +11.5 ps          +16.8, +13.8,
                                                                                                            +10.5 ps
setup, ``shift``, SS                        +2,523.7 ps                     +2,523.7 ps                     +2,453.0 ps
hold, ``shift``, FF                         +11.6 ps                        +11.6 ps                        +10.7 ps
synthesized cells (sign-off count)          34,704                          34,704                          34,463
placed cells                                40,434                          40,434                          40,657
hold repair cells                           861                             861                             1,105
placed cell area                            5,917.7 um2                     5,917.7 um2                     5,904.3 um2
final utilization                           72.0%                           72.0%                           72.0%
wire length                                 331,662 um                      331,662 um                      356,150 um
SLVT share                                  7.80%                           7.80%                           8.12%
static IR drop, worst rail                  0.89%                           0.80%                           1.01%
latest clock arrival, ``clk``, SS           285.8 ps                        285.8 ps                        293.9 ps
port register spread, SS and FF             18.3 ps,                        18.3 ps,                        21.2, 14.6 ps
                                            15.3 ps                         15.3 ps
views against extraction, SS, TT, FF        6.0 ps,                         6.0 ps,                         9.5, 6.9, 6.1 ps
                                            4.1 ps,                         4.1 ps,
                                            3.5 ps                          3.5 ps
abutment, setup SS and hold FF              +314.8 ps,                      +419.8 ps,                      +335.1, +48.5 ps
                                            +55.1 ps                        +55.1 ps
==========================================  ==============================  ==============================  ==================

The worst setup at 1.2 GHz is +24.2 ps, from ``u_heads.activations[2][2]``
to ``u_heads.product[2][13]``, and at 1.066 GHz +33.0 ps, from the halo
input ``west_tx_ready`` to a clock gate. The worst hold at FF is +11.5 ps,
from ``feat_data[255]`` to ``u_lift.write_data[255]``. The ECO stage added
711 buffers, and the block has 861 hold repair cells in all. Sign-off's
frozen check found no change of logic, placement, clock tree, pins or
outline, with 711 cells added and 1,414 nets routed again.

The release run 22, ``make signoff`` from a clean checkout of
the release commit ``ccf60b5`` with an empty build folder, gave
SIGNOFF PASS with ``--release`` for ``ovd_lp_1200`` and ``ovd_lp`` and
SIGNOFF PASS with ``--release`` for the four configurations of the full-size and
compact blocks. Of the own checks, 41 of 41 passed, and
``make handoff BLOCK=ovd_lp`` gave exit 0, with a manifest of 20 files that names release 5.0, the outline and the SRAM set, and 12 stand-alone constraints files that agree with the committed ones at every port.

16.3 Open items
---------------

The following items are open or weak in release 5.0:

- The energy saving rests on the kit's typical-only views, which charge a
  256 x 128 bank the same clock energy as a 256 x 64 bank, so the block
  energy of the derivative is an estimate of the views, not of a real
  macro.
- The window reads one voxel at a time. Taking both lanes of one read for
  the planes ``z`` and ``z + 1``, which would halve its reads, was not
  built.
- The derivative was closed at release 4.0's band plan, and no other band
  split was tried.
- The 5 ps hold pad of the ECO rounds that load SS beside FF or TT rests on
  the offset of one trial of release 4.0 (4.2 ps).
- The mutant survivors of the derivative's sign-off bench are those of the
  shared RTL (5, 7 and 103, ``runs/mutants.rst``). With the derivative's
  own bench every mutant drawn in ``rtl/lp`` was caught.
- A core reset clears the kept voxels, but no port can show it, because
  the first halo write after any reset is an even voxel. No test covers
  that reset.
- The derivative's bench reads a halo cell in the first cycle that its row
  is complete on the west column only. The east column's cell is read
  about 34,000 cycles later, when the window reaches column 39.

17 Releases 3.1, 4.1 and 5.1
============================

17.1 Changes
------------

Releases 3.1, 4.1 and 5.1 take one repair of the AXI4-Lite slave into the
full-size block, the compact derivative and the low-power derivative. The
slave's ready registers also clear from the core's port reset term
(``rst_n`` and the first reset stage), so the readys are low from the first
``clk_axi`` edge at or after E0 (doc/specification.rst, section 6.1). Before
the repair they stayed high one ``clk_axi`` edge after the core logic had
entered reset. The run ``reset_core`` of the testbench checks the new edges
and failed on the old RTL.

Two further changes came with the new layouts. ``AO222x2`` is barred from
synthesis, which had joined two of its inputs in one cell of each netlist.
The ECO stage's first setup round times the scan enable tree with
``scan_en`` free and sizes up every tree buffer whose loads reach 90% of the
320 ps slew limit, which sized one leaf of the compact layout
(``runs/release_3.1.rst``, section 2).

Each block was synthesized and laid out again at its outline, band plan and
pins, and its views were written again in ``views/3.1``, ``views/4.1`` and
``views/5.1``. Synthesis at the 1.2 GHz grade gave 34,496 cells for the
shared netlist and 34,868 for the low-power netlist, against 34,472 and
34,709 before.

17.2 Figures
------------

The figures of the three blocks at 1.2 GHz in the release run 24 are given
in the following table. The figures at 1.066 GHz and the comparison with
releases 3.0, 4.0 and 5.0 are given in ``runs/release_3.1.rst``. Power,
energy, IR drop and every timing figure that touches an SRAM are estimates.

====================================  ==============  ==============  ==============
Figure                                Release 3.1     Release 4.1     Release 5.1
====================================  ==============  ==============  ==============
setup, ``func``, SS                   +21.5 ps        +0.7 ps         +12.5 ps
hold, ``func``, FF                    +8.2 ps         +12.6 ps        +13.1 ps
power at the workload, SS             63.20 mW        63.24 mW        49.48 mW
block energy a cycle                  52.65 pJ        52.68 pJ        41.22 pJ
logic energy a cycle                  8.42 pJ         8.42 pJ         8.12 pJ
static IR drop, worst rail            0.64%           0.86%           0.64%
latest ``clk`` arrival, SS            303.6 ps        308.6 ps        267.7 ps
port register spread, SS              16.0 ps         24.5 ps         7.5 ps
views against extraction, SS          7.2 ps          5.8 ps          6.5 ps
abutment hold, FF                     +45.1 ps        +48.6 ps        +53.6 ps
placed cells                          40,255          40,843          40,282
hold repair cells                     723             1,287           790
SLVT share                            8.97%           9.40%           6.94%
====================================  ==============  ==============  ==============

The worst setup path of release 4.1 at 1.2 GHz runs from the reset input
``rst_n`` to ``u_emit.rec_valid``, and that of release 5.1 from
``feat_valid`` to ``u_lift.beat[0]``. Both are port paths within the block's
own share of the period. Release 4.1's hold repair took 1,267 ECO cells
after route, where the route stage left hold at -27.7 ps at SS on a scan
hop in ``u_west_tx``. By the router's timer the repair took setup at SS
from +14.4 to +2.3 ps.

17.3 Open items
---------------

The following items are open or weak in releases 3.1, 4.1 and 5.1:

- Release 4.1 meets setup at 1.2 GHz by +0.7 ps, and its port registers
  spread 24.5 ps at SS against 25 ps.
- The scan enable rule of the ECO stage acted on one leaf, and its 90%
  bound is a judgement, not a bound derived from extraction spreads.
- A row that mixes instances of two releases of one block was not checked
  for abutment.
- The items of sections 14.3, 15.3 and 16.3 that concern the design stay
  open as stated there.
