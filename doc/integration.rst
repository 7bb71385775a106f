============================
Pequin-OVD integration notes
============================

1 Array
=======

Five ``ovd`` instances form one row across the 200 columns of the BEV grid,
with instance 0 at the west and instance 4 at the east. All five are placed in
the same orientation (R0) at a pitch of 83.592 um, the die width, so each long
edge touches the facing edge of its neighbour. The row is 417.960 um wide and
292.572 um tall, with every instance at the same y. The settings of each
position are given in the following table, where x is the offset of the
instance's south-west corner from that of instance 0.

========  ========  ============  ================  ================  ======================
Instance  x (um)    ``COL_BASE``  ``WEST_PRESENT``  ``EAST_PRESENT``  Unused inputs tied low
========  ========  ============  ================  ================  ======================
0         0.000     0             0                 1                 ``west_rx_valid``, ``west_rx_data``, ``west_tx_ready``
1         83.592    40            1                 1                 none
2         167.184   80            1                 1                 none
3         250.776   120           1                 1                 none
4         334.368   160           1                 0                 ``east_rx_valid``, ``east_rx_data``, ``east_tx_ready``
========  ========  ============  ================  ================  ======================

On an absent side ``*_tx_valid`` and ``*_rx_ready`` stay low and
``*_tx_data`` holds no defined value, so the outer halo outputs of the edge
instances can be left open. All five instances run the same frame with the
same ``ROW_COUNT``, and each sends its own records on its south edge.

1.1 Abutment
------------

Each west halo pin lies at the height and on the layer of its east partner,
so the east edge of instance k meets the west edge of instance k+1 pin to
pin. The pin shapes reach the die edge, and those of two neighbours touch on
the common edge. No instance may be flipped about its vertical axis (MY),
because its transmit pins would then face the transmit pins of the next
instance. The pairs that meet are given in the following table.

=========================  ===========================  ====================
Instance k, east edge      Instance k+1, west edge      Direction
=========================  ===========================  ====================
``east_tx_valid``          ``west_rx_valid``            k to k+1
``east_tx_data[i]``        ``west_rx_data[i]``          k to k+1
``east_tx_ready``          ``west_rx_ready``            k+1 to k
``east_rx_valid``          ``west_tx_valid``            k+1 to k
``east_rx_data[i]``        ``west_tx_data[i]``          k+1 to k
``east_rx_ready``          ``west_tx_ready``            k to k+1
=========================  ===========================  ====================

No logic, buffer or repeater may sit between two instances. Every halo output
is a register output, and every halo input reaches a register through at
most one gate.

1.2 Link timing
---------------

Each instance keeps its own half of a link within 0.330 ns from its mean
clock arrival. Of the 0.910 ns setup window this leaves 0.250 ns for the
difference in clock arrival between two neighbours. The derivation is in
doc/specification.rst, section 12.3.

The two-instance abutment check (``check-abutment``) joins two timing views
west to east, reaches both ``clk`` pins at the same time with a propagated
clock and a 5% derate, and times the six links with the uncertainties of the
specification. In run 8 its worst slacks were +435.0 ps for setup at SS and
+52.0 ps for hold at FF. A later clock at one instance's ``clk`` pin comes off
the hold slack of the links into it and off the setup slack of the links out
of it. The chip must therefore keep the clock arrival difference between the
``clk`` pins of two neighbours below 52.0 ps at FF, with the chip's own
derate included. For release 2.0 the bound is 48.4 ps (section 8.2).

1.3 Pins
--------

The pins were read from the PINS section of the finished DEF of run 8 (commit
``a5408ad``). Releases 1.1, 1.2 and 2.0 keep every pin. Offsets are in um
along the edge from the die's south-west corner, so they are x on the north
and south edges and y on the west and east edges. Each group is given in the
following table.

==========================================================  ======  ========  ====  ====================
Ports                                                       Side    Layers    Pins  Offset (um)
==========================================================  ======  ========  ====  ====================
``s_axi_*``                                                 north   M5, M7    107   1.164 to 24.592
``rst_n``                                                   north   M5        1     24.828
``axi_phase``                                               north   M7        1     25.040
``test_mode``                                               north   M5        1     25.212
``scan_en``                                                 north   M7        1     25.424
``feat_valid``, ``feat_ready``, ``feat_data[255:0]``        north   M5, M7    258   25.644 to 82.384
``clk``                                                     north   M7        1     41.680
``scan_in[15:0]``                                           north   M5, M7    16    3.708 to 79.888
``west_rx_valid``, ``west_rx_ready``, ``west_rx_data``      west    M4, M6    66    187.984 to 271.356
``west_tx_valid``, ``west_tx_ready``, ``west_tx_data``      west    M4, M6    66    103.312 to 186.684
``east_tx_valid``, ``east_tx_ready``, ``east_tx_data``      east    M4, M6    66    187.984 to 271.356
``east_rx_valid``, ``east_rx_ready``, ``east_rx_data``      east    M4, M6    66    103.312 to 186.684
``rec_valid``, ``rec_ready``, ``rec_data[63:0]``            south   M5, M7    66    1.596 to 82.000
``scan_out[15:0]``                                          south   M5, M7    16    3.564 to 80.016
==========================================================  ======  ========  ====  ====================

The ``clk`` pin and the 16 ``scan_in`` pins take reserved slots among the
AXI4-Lite and feature pins, and ``scan_out`` pins likewise among the record
pins. Each scan pin lies at the middle of one of 16 stripes of the core,
chain 0 at the west. On every bus the bits run west to east or north to south
from bit 0. In each halo group the valid pin lies northmost and the ready pin
below it, followed by the data bits at a pitch of about 1.28 um, even bits on
M4 and odd bits on M6 (``west_rx_data[0]`` at 268.764 um on M4). Every pin on
the west and east edges is a single shape, 0.084 um deep on M4 and 0.070 um
on M6.

2 Clocks
========

Every instance takes the same ``clk`` at 1.066 GHz on its north pin at
x = 41.680 um. The chip's tree should reach the five ``clk`` pins with equal
arrival, within the bound of section 1.2.

2.1 Insertion delay
-------------------

The block's own tree was measured on the extracted layout of run 8 by
``check-clocks``. These figures are those of release 1.0, which releases 1.1
and 1.2 keep. The tree of release 2.0 is later (section 8.2). The late
arrivals from the ``clk`` pin to the registers are given in the following
table, in ps. The bounds of the specification apply at SS.

===========  ======  =========  ========  ========  =====  =====
Clock        Corner  Registers  Earliest  Latest    Skew   Bound
===========  ======  =========  ========  ========  =====  =====
``clk``      SS      8,559      235.0     251.2     16.1   350
``clk_axi``  SS      114        241.9     252.1     10.2   420
``clk``      FF      8,559      149.4     163.4     14.0
``clk_axi``  FF      114        152.8     161.3     8.5
===========  ======  =========  ========  ========  =====  =====

The external delays of the block's constraints count from the mean clock
arrival at its port registers (doc/specification.rst, section 12). The chip's
registers that face the feature, record and AXI4-Lite ports should therefore
be clocked later than the ``clk`` pin by about this insertion delay. The
Liberty views also carry the tree as minimum and maximum clock tree path arcs
on ``clk``. For a rising ``clk`` with an input slew of 0 to 319 ps, the
maximum arc reads 232.0 to 251.2 ps at SS and 152.2 to 161.1 ps at FF
(run 8).

2.2 AXI4-Lite clock
-------------------

The AXI4-Lite master of each instance must run on the NPU's 533 MHz clock,
whose rising edges must fall on rising edges of ``clk``. The chip does not
bring that clock to the block. It brings its phase instead, as ``axi_phase``,
which must be high in exactly every second ``clk`` cycle, namely the one that
begins at each rising edge of the 533 MHz clock. The block then builds
``clk_axi`` with the same edges behind its own divider, and its AXI4-Lite
ports are timed against them with 0.940 ns of external delay. All instances
receive the same ``axi_phase``. It is a ``clk`` input with a budget of
0.470 ns.

``axi_phase`` must run whenever the AXI4-Lite port is used or reset, because
``clk_axi`` does not pulse without it. It must also run while a frame is in
progress, because the halo receivers take words only at the edges that it
marks (doc/interface.rst, section 4.3). While it is stopped, both links stop,
and with them the frame of the whole array, which goes on without loss once
``axi_phase`` runs again. After power-up the divider settles in the first
cycle in which ``axi_phase`` is low.

2.3 Timing with the views
-------------------------

Each Liberty view holds the block's clock insertion delay in its arcs, which
all relate to the pin ``clk``. A chip timing them should propagate its clock
to that pin. With an ideal clock, OpenSTA takes the view's own tree delay
back out of every arc and reads the block 25 to 35 ps better than the arcs
as written. The views carry no derate, so the chip's own derate applies to
their delay arcs as to any cell.

The AXI4-Lite arcs relate to ``clk`` as well, but the block captures and
launches these ports on the divided clock, whose rising edges are the even
``clk`` edges (doc/interface.rst, section 2). A chip therefore times them
against a clock of period 1.876 ns with those edges at ``clk``, and not
against ``clk`` itself. Setup is then checked over one divided period
(1.876 ns) in both directions, and hold at the same edge.

2.4 Scan modes
--------------

``test_mode`` and ``scan_en`` are held low in functional operation. In scan
shift both are high, ``clk`` runs at up to 200 MHz, and ``clk_axi`` follows
every ``clk`` pulse. The 16 chains of 539 and 540 flops run from
``scan_in`` on the north edge to ``scan_out`` on the south edge, and each
inverts its data once for every flop (doc/specification.rst, section 7).

3 Resets and start order
========================

``rst_n`` is synchronous to ``clk`` and ``s_axi_aresetn`` to the NPU's
533 MHz clock. Both are active low, and a pulse of one cycle of the reset's
own clock is enough. ``axi_phase`` must be running during either reset,
because the AXI4-Lite side samples both resets on ``clk_axi``. The outcome
of each reset at the ports is specified in doc/interface.rst, section 7.

3.1 Programming and start
-------------------------

Each instance is loaded over its own AXI4-Lite port with the registers of
doc/interface.rst, section 6.2. The parameter registers and the weight SRAM
have no reset and are undefined until written, so every instance needs the
values in the following table before its first start.

=======================  ==================================================
Registers                Content
=======================  ==================================================
GEOMETRY                 ``COL_BASE`` and the PRESENT bits of section 1,
                         and the ``ROW_COUNT`` common to the row
REQUANT[c]               scale and shift of each output channel
HEAD_WEIGHT, HEAD_BIAS   weights and biases of the 20 heads
WEIGHT[w][l]             weight words 0 to 53, written while idle
=======================  ==================================================

These writes may come in any order. A start (CTRL.START) uses every value
written before it, because the slave serves accesses in the order of
acceptance. STATUS.DONE is set when BUSY falls at the end of the frame
(doc/interface.rst, section 6.5).

The starts of the five instances may be written in any order. An instance
that starts early holds its first halo words at its transmit ports, because
the receive readys of a neighbour stay low until that neighbour starts.
Feature beats offered before the start of their own instance wait in the
same way, since ``feat_ready`` is low while the engine is idle.

3.2 Restart after a core reset
------------------------------

A core reset of one instance aborts its frame, while its neighbours go on
waiting for halo words. After a core reset of any instance, the chip must
therefore reset all five instances and start them again. Every reset must
have ended before the first start is written, because an instance that is
still in the old frame would offer its old halo words to a neighbour that has
started again. The parameter registers and the weight SRAM keep their
contents through a core reset, so a restart needs only CTRL.START written to
each instance. The AXI4-Lite readys return from the first ``clk_axi`` edge
after R0+3, and a start offered earlier waits for them.

An AXI4-Lite reset alone does not touch the frame and needs no restart.

4 Power
=======

The block's supply pins are its M7 straps, which run north to south across
the core. Their positions in the abstract of run 8 are given in the following
table.

=====  ======  ======================================  ===========  ==================
Net    Straps  Centre x (um)                           Width (um)   y (um)
=====  ======  ======================================  ===========  ==================
VDD    8       3.252 to 78.852, pitch 10.8             0.544        1.071 to 291.339
VSS    8       2.580 to 78.180, pitch 10.8             0.544        1.071 to 291.339
=====  ======  ======================================  ===========  ==================

The chip's M8 straps cross these and join the straps of their own net
through vias at every crossing. M8 and M9 are free for the chip above the
block, because no signal, strap or obstruction of the block uses them. An M8
strap that runs east to west along the row crosses the M7 straps of all five
instances.

The block is signed off to a static IR drop of 3% of the supply on each rail
at SS, which is 18.9 mV at 0.63 V. Sign-off feeds each rail over the whole
length of its M7 pins and counts 2 mW for each of the eight slab banks and
4 mW for the weight SRAM. This 3% is the block's share of the chip's limit.
Because the drops of the two levels add, the chip's own grid must stay
within the chip's limit less 3%, counted down to the M7 straps and along
them between two M8 crossings. At the workload (activity of the testbench's
workload run, SS) the block draws 59.6 mW, about 95 mA at 0.63 V, and its own
drop is 0.450% on VDD and 0.421% on VSS (run 8). Both are estimates, since
the SRAM power comes from typical views. The figures of release 2.0 are
given in section 8.4.

5 Views
=======

``make signoff`` builds the views below from the signed-off routed database.
The Liberty views are written after the sign-off run, from its extraction at
each corner, one corner a session. ``make handoff`` collects them into
``build/handoff`` under the file names of the following table, with a
manifest of sizes and SHA-256 sums. At the head of the repository it
collects release 3.1 in ``build/handoff``, and with ``BLOCK=ovd_compact`` or
``BLOCK=ovd_lp`` the set of release 4.1 or 5.1 in
``build/ovd_compact/handoff`` or ``build/ovd_lp/handoff``. Earlier releases
are collected at their release commits, release 1.1 into
``build/handoff_1_1`` and release 1.2 into ``build/handoff_1_2``.

==========  ============================  ==================================================================
View        Files                         Content
==========  ============================  ==================================================================
GDS         ``ovd.gds``                   full layout with the SRAM macros merged
LEF         ``ovd.lef``                   abstract with pins on M4 to M7, obstructions up to M7, M7 supply
Liberty     ``ovd_ss.lib``,               timing models at SS, TT and FF
            ``ovd_tt.lib``,
            ``ovd_ff.lib``
netlist     ``ovd.v``, ``ovd_pg.v``       final Verilog netlist with the scan chains stitched, without and
                                          with supply pins
SPEF        ``ovd.spef``                  extracted parasitics of the routed block, for every corner
SDC         ``ovd_func_ss.sdc`` to        stand-alone constraints of the ``func`` and ``shift`` modes, one
            ``ovd_shift_ff.sdc``          file for each mode and corner
==========  ============================  ==================================================================

The port setup, hold and clock-to-output of the views were compared with
extracted block timing in OpenSTA (``check-views``). The views of release 2.0
agree within 10 ps at every port and corner (section 8.3), and so do those of
release 1.2 (6.3 ps at SS, 4.0 ps at TT and 2.8 ps at FF in run 14). In the
views of releases 1.0 and 1.1 every output agrees within 1.5 ps and every
input of ``clk`` within 10 ps, but seven AXI4-Lite inputs (``s_axi_awvalid``,
``s_axi_arvalid``, ``s_axi_wdata[17]``, ``[18]``, ``[21]``, ``[23]``,
``s_axi_wstrb[2]``) read up to 17.6 ps pessimistic at SS and 12.4 ps at TT,
against the 10 ps target, and within it at FF. The cause is in
``runs/view_diagnosis.rst`` and the change that removes it in section 7.4.
Both SRAMs have typical views only, so the timing of every view that depends
on them is an estimate. ``doc/implementation.rst`` is the implementation
report that comes with the views.

5.1 Extraction
--------------

The kit has one set of extraction rules, so sign-off extracts the same
parasitics at SS, TT and FF, and its three SPEF files are equal byte for
byte. The hand-off set therefore holds one file, ``ovd.spef``, which serves
every corner and is read with the Liberty of each corner in turn.
``make handoff`` fails if sign-off's three extractions differ, as they would
with a kit that has rules for each corner.

5.2 Constraints
---------------

The committed constraints, ``constraints/ovd_func.sdc`` and
``constraints/ovd_shift.sdc``, count the port budgets from the mean clock
arrival at the block's registers, which procedures of the sign-off command
(``sdc.tcl``) measure while they are read. Those procedures are not part of
the hand-off. ``make handoff`` therefore reads the routed layout,
``ovd.spef`` and the committed constraints at each corner in OpenROAD, as
sign-off does, and writes them back with every budget as a delay against the
clock pin of the register nearest the mean arrival (``-reference_pin``).
That register differs between corners, so each mode has one file for each
corner. Every file declares its units (ps and fF) with ``set_units`` and
needs no other file. The writer leaves out comments, so the reasons for the
case analysis of ``test_mode`` and ``scan_en`` and for the SRAM derates stay
in the committed files, which each file's header names together with its
commit and run.

Before it writes the manifest, ``make handoff`` reads each delivered file in
a separate OpenSTA session with ``ovd.v`` and ``ovd.spef``, without those
procedures. A file that sources another file or names them fails. The
session compares the worst setup and hold slack through every input and
output, and of the whole design, with those of the committed constraints on
the same layout and extraction, and a difference above 0.01 ps fails the
hand-off. On the build of run 11 every slack agreed to the last digit
written (0.000001 ps) in both releases, and the worst slacks equalled
sign-off's at every mode and corner.

The kit's ICG cells give ``GCLK`` a falling arc under the condition ENA or
SE, beside an unconditional arc for both edges. Where case analysis makes
that condition true, as ``scan_en`` does in scan shift, the timer passes only
the falling ``clk`` edge through the clock gate, so the registers behind the
functional clock gates have no rising clock (3,628 of the 8,682 register
clock pins at TT in release 1.0). Sign-off and ``make handoff`` read the
sequential libraries with that condition removed. A chip that times the
block's netlist in shift mode with these constraints must do the same.

5.3 View headers
----------------

The three blocks share the macro name ``ovd``, so the first line of each
Liberty and LEF view is a comment that tells them apart. It names the view
and the commit of the layout sources (RTL, constraints, flow scripts, macro
models, design files and the synthesis and layout scripts) that first wrote
it. From release 4.0 it also names the release and the outline, and from
release 5.0 the SRAM set. The LEF of release 4.0, for example, begins::

   # ovd.lef: release 4.0, outline 73.656 x 257.796 um, written by make views from the layout sources of commit fb03f1c

A rebuild whose view equals the committed view of the same name below the
first line keeps the committed header line. A change of sources that leaves
a layout as it is therefore rewrites no released view. The first lines of
the committed views are given in the following table.

=============  ====================================================================
Views          First line names
=============  ====================================================================
``views/3.0``  commit ``f82f594``, with no release or outline
``views/4.0``  release 4.0, outline 73.656 x 257.796 um, commit ``fb03f1c``
``views/5.0``  release 5.0, outline 73.656 x 257.796 um, SRAMs 4 ``fakeram_256x128``
               and 1 ``fakeram7_64x256``, commit ``1fc54f0``
``views/3.1``  release 3.1, outline 83.592 x 292.572 um, SRAMs 8 ``fakeram_256x64``
               and 1 ``fakeram7_64x256``, commit ``c78ebfd``
``views/4.1``  release 4.1, outline 73.656 x 257.796 um, SRAMs 8 ``fakeram_256x64``
               and 1 ``fakeram7_64x256``, commit ``f30447a``
``views/5.1``  release 5.1, outline 73.656 x 257.796 um, SRAMs 4 ``fakeram_256x128``
               and 1 ``fakeram7_64x256``, commit ``c78ebfd``
=============  ====================================================================

``views/3.0`` is byte-equal to the views that release 3.0 handed off.
Release 4.0 had committed them with a header that named the release and the
outline. The hand-off manifest names the release, the outline and, from
release 5.0, the SRAM set in the same way.

6 Measured figures
==================

The figures below are those of release 1.0, from the whole sign-off run 8
and the own checks on its layout (``runs/signoff_run8.rst``, commit
``a5408ad``). Releases 1.1 and 1.2 change them as sections 7.3 and 7.4 give,
and release 2.0 replaces them with the figures of section 8.

+--------------------------------------------------------------+------------------------------------------------+
| Figure                                                       | Value                                          |
+==============================================================+================================================+
| ``ARRAY_WIDTH`` and cell count                               | 4, with 36,055 cells synthesized and 43,136    |
|                                                              | placed besides fill and taps, 390 of them      |
|                                                              | spare cells                                    |
+--------------------------------------------------------------+------------------------------------------------+
| outline and band heights (doc/specification.rst, 8.4)        | 83.592 x 292.572 um, bands 19.4, 169.3, 72.6   |
|                                                              | and 29.0 um                                    |
+--------------------------------------------------------------+------------------------------------------------+
| setup slack at SS                                            | +22.8 ps (func), +2,456 ps (shift)             |
+--------------------------------------------------------------+------------------------------------------------+
| hold slack at FF                                             | +12.6 ps (func), +13.0 ps (shift)              |
+--------------------------------------------------------------+------------------------------------------------+
| clock insertion, skew and port register spread               | 251.2 ps, 16.1 ps, 5.4 ps at SS                |
+--------------------------------------------------------------+------------------------------------------------+
| SLVT share                                                   | 5.01%                                          |
+--------------------------------------------------------------+------------------------------------------------+
| static IR drop of each rail                                  | 0.450% VDD, 0.421% VSS (estimate)              |
+--------------------------------------------------------------+------------------------------------------------+
| power at the workload                                        | 59.6 mW at SS (estimate)                       |
+--------------------------------------------------------------+------------------------------------------------+
| halo link slack between two abutted views                    | setup +435.0 ps (SS), hold +52.0 ps (FF)       |
+--------------------------------------------------------------+------------------------------------------------+
| Liberty against extracted block timing                       | release 1.2 within 10 ps at every port (6.3 ps |
|                                                              | at SS); 1.0 and 1.1 17.6 ps at SS (open)       |
+--------------------------------------------------------------+------------------------------------------------+
| ``cycles_per_voxel * ARRAY_WIDTH``                           | 54.35 x 4 = 217.39                             |
+--------------------------------------------------------------+------------------------------------------------+
| exact AXI4-Lite response latency                             | not measured, the testbench checks the bound   |
|                                                              | of 16 ``clk_axi`` cycles in every run          |
+--------------------------------------------------------------+------------------------------------------------+

7 Changes after hand-off
========================

7.1 Spare cells
---------------

Releases 1.0 to 1.2 hold 39 groups of spare cells, spread over the four
bands, so that a later fix can be made in metal alone (doc/specification.rst,
section 8.5).
Each group holds two INVx4, two NAND2x2, two NOR2x2, a BUFx4f, an AO22x2
that serves as a 2:1 mux, an SDFHx2 on the ``clk`` tree and a TIELOx1 that
ties their inputs. The 390 cells take 56.3 um2, 1.05% of the cell area
(run 8). ``reports/spares.txt`` in the layout folder lists every spare cell
with its master, band and location.

The 39 spare flops (``spare_<band>_<group>_flop_0``) are on none of the 16
scan chains. Their ``D``, ``SI`` and ``SE`` are tied low and their outputs
are open, so they load 0 at every clock edge in both modes, cannot be
observed, and need no bits in a test pattern. The chain lengths of 539 and
540 flops are those of the functional flops alone.

7.2 ECO stage
-------------

A change to the signed-off block goes through the ECO stage on the routed
database (``flow/eco.tcl``), as a change list named by ``ECO_CHANGES``. The
list holds OpenROAD commands and, for a metal-only change,
``spare_connect`` and ``pin_disconnect`` on the spare cells. With
``ECO_METAL_ONLY=1`` the stage repairs nothing and fails if the list adds,
removes, resizes or moves a cell. The stage then times the block one corner
a session, routes the changed nets and writes ``reports/eco.rpt``, and
``make signoff`` judges the result with the frozen check against the routed
database. Because the stage runs inside ``make signoff``, the views are written
again from the changed block, and the own checks, the abutment check among
them, are run on them.

The ECO stage serves changes made before the fill. A change to a released
database is made on its finished database instead, as release 1.1 was
(section 7.3).

7.3 Release 1.1
---------------

Release 1.1 replaces release 1.0 in the array with no change to the outline,
pins, clock tree, supply grid or any cell. Its register behaviour differs in
two points, given in the following table (doc/interface.rst, sections 6.3 and
6.4).

=====================================================  =============  ========================
Access                                                 Release 1.0    Release 1.1
=====================================================  =============  ========================
write of GEOMETRY with ``ROW_COUNT`` 0 or above 200    OKAY, written  SLVERR, no field changes
read of INFO, bits 7:4 (``REVISION``)                  0              1
=====================================================  =============  ========================

Software that programs both releases reads INFO first and, where
``REVISION`` is 0, must itself keep ``ROW_COUNT`` within 1 to 200, because a
frame started with ``ROW_COUNT`` 0 on release 1.0 ends only with a core
reset.

The change is made in metal: 24 spare cells of the groups ``slab_5``,
``slab_3``, ``slab_2``, ``slab_1`` and ``compute_10`` are connected by
``eco/ovd_1_1.changes.tcl``, and only M2 to M7 and V1 to V6 differ from the
release 1.0 GDS (``make eco-compare`` at commit ``2b199b6``). Every cell, fill
included, keeps its master and place, and every net that the change does not
touch keeps its wires. The Liberty views and the LEF abstract of release 1.1
are in ``views/1.1``. The LEF's 734 pins are those of release 1.0, and only
its routing obstructions on M2 to M7 differ. The table values of the SS and FF
Liberty views differ from release 1.0's by 1.5 ps at most, so a top built on
the release 1.0 views needs no new floorplan, but its timing is closed again
on the release 1.1 views. ``make handoff RELEASE=1.1`` writes the hand-off set
of release 1.1 to ``build/handoff_1_1``, and its manifest names the changed
layers.

The spare cells left after release 1.1 are given by band in the following
table.

========  =====  =====  =====  =====  =====  =====
Band      INV    NAND2  NOR2   AO22   BUF    SDFH
========  =====  =====  =====  =====  =====  =====
north     6      6      6      3      3      3
slab      26     28     29     14     17     17
compute   27     27     28     14     14     14
south     10     10     10     5      5      5
========  =====  =====  =====  =====  =====  =====

7.4 Release 1.2
---------------

Release 1.2 replaces release 1.1 in the array with the same logic, outline,
pins, clock tree, supply grid and cells. It changes only the connections of
75 cells whose inputs were tied together on paths between a port and its
first or last register, and those of 12 spare cells that now give them
constants. Only M2 to M7 and V1 to V6 differ from the release 1.1 GDS. The
register behaviour is release 1.1's (section 7.3).

Its Liberty views, in ``views/1.2``, agree with extracted block timing within
10 ps at every port and corner, which those of releases 1.0 and 1.1 do not
(``doc/implementation.rst``, section 12). At the seven AXI4-Lite inputs that
missed, the release 1.1 views were pessimistic by up to 17.6 ps, and the
release 1.2 views are not: the hold requirement of ``s_axi_wdata[23]`` at SS
falls from 128.8 ps to 104.9 ps, and 45 port figures at SS change by more
than 1 ps. A top closed on the release 1.1 views must therefore be timed
again on the release 1.2 views, and its hold margin at these inputs checked.
The release 1.2 views state 10 fF as the ``max_capacitance`` of every output,
the load that the block was signed off with. Their setup arcs at the
handshake inputs hold for output loads up to that value. ``make handoff
RELEASE=1.2`` writes the hand-off set of release 1.2 to ``build/handoff_1_2``.

The spare cells left after release 1.2 are given by band in the following
table.

========  =====  =====  =====  =====  =====  =====
Band      INV    NAND2  NOR2   AO22   BUF    SDFH
========  =====  =====  =====  =====  =====  =====
north     6      6      6      3      3      3
slab      23     28     29     14     17     17
compute   27     27     28     14     14     14
south     6      7      9      5      4      5
========  =====  =====  =====  =====  =====  =====

8 Release 2.0
=============

Release 2.0 replaces release 1.2 in the array. It is a new layout of the same
function at the same outline, with every pin of release 1.2
(doc/specification.rst, section 1.2). A chip therefore takes it without a
new floorplan, but closes its timing again on the new views.

8.1 Changed and kept
--------------------

What release 2.0 changes and keeps against release 1.2 is given in the
following table.

==================================  ====================================================
Item                                Release 2.0
==================================  ====================================================
GDS                                 new layout
netlists (``ovd.v``, ``ovd_pg.v``)  new, with 580 inferred clock gates and new chains
Liberty views                       new, in ``views/2.0``
LEF                                 outline and pins equal, obstructions differ
SPEF and stand-alone SDC            new, written from the same constraints
outline and place in the array      kept (83.592 x 292.572 um, pitch 83.592 um)
pins                                kept in name, layer, size and position
supply pins and grid layers         kept (M7 straps, M8 and M9 free for the chip)
clock entry                         kept (``clk`` on M7 at x = 41.680 um)
constraints and port budgets        kept
register map and function           kept (``REVISION`` 1 in INFO)
abutment                            kept, pin to pin with no logic between instances
==================================  ====================================================

8.2 Clock latency
-----------------

The clock gates add a stage to the branches that they drive, and the tree is
deeper. In run 16 the insertion delay of ``clk`` at SS runs from 272.1 to
295.5 ps and that of ``clk_axi`` from 286.2 to 290.8 ps, and at FF ``clk``
runs from 175.2 to 187.9 ps (doc/specification.rst, section 11). The latest
arrival at SS rose from about 251 ps to 296 ps, still within the bound of
350 ps. A chip that balanced its clock to the latency of release 1.2 must
time again with the views of release 2.0, which carry the new tree in their
arcs.

The abutment check of run 16 on ``views/2.0`` gave setup +467.5 ps at SS
(``westbound_ready``) and hold +48.4 ps at FF (``eastbound_data``), where
release 1.2 gave +439.5 ps and +52.0 ps. The difference in clock arrival
between the ``clk`` pins of two neighbours must therefore stay below 48.4 ps
at FF.

8.3 Views
---------

As in release 1.2, the views state 10 fF as the ``max_capacitance`` of every
output, the load that the block was signed off with, and their setup arcs at
the handshake inputs hold for output loads up to that value. ``check-views``
found them within 5.6 ps of extracted block timing at SS (the hold of
``s_axi_wvalid``), 4.0 ps at TT and 3.4 ps at FF in run 16. Every figure that
rests on the SRAMs is an estimate, because their views are typical only.

The clock gate arc of section 5.2 concerns the 580 inferred gates as well.

8.4 Power
---------

At the workload the block draws 57.44 mW at SS, against 59.56 mW for
release 1.2, and its static IR drop is 0.72% (4.5 mV) on VDD and 0.68% on VSS in
run 16. Both are estimates. A chip that holds the sum of both levels to 3%
may let its own grid drop 2.28% at the block's M7 pins.

8.5 Hand-off and spare cells
----------------------------

``make handoff`` at the release commit writes the hand-off set of section 5
to ``build/handoff``, and its manifest names release 2.0. The block holds
34 groups of spare cells (3 north, 16 slab, 11 compute and 4 south), each
with the ten cells of section 7.1. All 340 are free, and
``reports/spares.txt`` in the layout folder lists them.

9 Release 3.0
=============

Release 3.0 replaces release 2.0 in the array and adds a second speed grade.
It is a new layout of the same function at the same outline and pins, and
the one GDS serves a chip whose NPU runs at either memory grade: ``clk`` at
1.066 GHz with ``clk_axi`` at 533 MHz (LPDDR5X-8533), or ``clk`` at 1.2 GHz
with ``clk_axi`` at 600 MHz (LPDDR5X-9600). The AXI4-Lite clock is divided
inside the block in both cases, and ``axi_phase`` keeps its meaning
(section 2). All five instances of an array run at the same grade.

9.1 Changed and kept
--------------------

What release 3.0 changes and keeps against release 2.0 is given in the
following table.

==================================  ====================================================
Item                                Release 3.0
==================================  ====================================================
GDS                                 new layout
netlists (``ovd.v``, ``ovd_pg.v``)  new, with 192 inferred clock gates of at least
                                    16 bits and new chains
Liberty views                       new, in ``views/3.0``, one set for both grades
LEF                                 outline and pins equal, obstructions differ
SPEF                                new, one extraction for every corner and grade
stand-alone SDC                     one file for each grade, mode and corner
                                    (``ovd_<mode>_<grade>_<corner>.sdc``, grade
                                    ``1200`` or ``1066``)
committed constraints               one functional file for both grades, which reads
                                    the ``clk`` period in ps from ``CLK_PERIOD_PS``
                                    (938 or 833) and stops without it
outline and place in the array      kept (83.592 x 292.572 um, pitch 83.592 um)
pins                                kept in name, layer, size and position
supply pins and grid layers         kept (M7 straps, M8 and M9 free for the chip)
clock entry                         kept (``clk`` on M7 at x = 41.680 um)
register map and function           kept (``REVISION`` 1 in INFO)
abutment                            kept, pin to pin with no logic between instances
==================================  ====================================================

9.2 Constraints at each grade
-----------------------------

The external delays are the chip's share of each port path and are the same
at both grades (feature stream 0.470 ns, records 0.420 ns, AXI4-Lite
0.940 ns, other ports 0.470 ns). The block's own share therefore shrinks
with the period, and at 1.2 GHz it is 0.335 ns for the feature and core
ports, 0.385 ns for the records and 0.698 ns for AXI4-Lite. The halo links
keep 0.330 ns on each side at both grades, so the halo external delay is
0.580 ns at 1.066 GHz and 0.475 ns at 1.2 GHz. A chip that reads the
committed functional constraints sets ``CLK_PERIOD_PS`` to its grade's
period in ps. The stand-alone files of ``make handoff`` have the grade
resolved and name it in their header.

9.3 Clock latency
-----------------

The tree of release 3.0 has 692 buffers against 958, and the SRAMs are
clocked one tree level above the registers. In run 18 the insertion delay
of ``clk`` at SS runs from 274.4 to 298.3 ps and that of ``clk_axi`` from
283.9 to 291.6 ps, and at FF ``clk`` runs from 175.8 to 193.4 ps. The
latest arrival at SS rose by 2.8 ps from release 2.0, within the bound of
350 ps, and is the same at both grades. A chip that balanced its clock to
release 2.0 must time again with ``views/3.0``.

The abutment check of run 18 on ``views/3.0`` gave setup +316.0 ps at SS
(``westbound_ready``) at 1.2 GHz and +421.0 ps at 1.066 GHz, and hold
+50.1 ps at FF (``eastbound_data``) at both grades. The difference in clock
arrival between the ``clk`` pins of two neighbours must therefore stay below
50.1 ps at FF.

9.4 Views
---------

One set of views serves both grades, because its arcs (setup, hold and
clock to output at every port) do not depend on the period. ``check-views``
timed them against the extracted block at each grade's period and found
them within 6.3 ps at SS (the hold of ``feat_valid``), 4.0 ps at TT and
3.2 ps at FF in run 18, with equal figures at both grades. As before, the
views state 10 fF as the ``max_capacitance`` of every output. Every figure
that rests on the SRAMs is an estimate.

9.5 Power
---------

At the workload the block draws 63.12 mW at SS at 1.2 GHz and 56.21 mW at
1.066 GHz, against 57.44 mW for release 2.0 at 1.066 GHz. Its logic draws
10.03 mW and 8.96 mW, which is 8.35 pJ and 8.41 pJ a cycle, against 9.57 pJ
in release 2.0. The SRAM views give 53.09 mW at 1.2 GHz and 47.25 mW at
1.066 GHz. The static IR drop is 0.58% on VDD and 0.56% on VSS at 1.2 GHz,
counted with 2.26 mW a slab bank and 4.51 mW for the weight SRAM, and
0.51% and 0.50% at 1.066 GHz. All of these are estimates. A chip that holds
the sum of both levels to 3% may let its own grid drop 2.42% at the block's
M7 pins at 1.2 GHz.

9.6 Hand-off
------------

``make handoff`` at the release commit writes the hand-off set of section 5
to ``build/handoff``, with the stand-alone constraints of both grades, and
its manifest names release 3.0. The spare cells are those of section 8.5:
34 groups, all 340 cells free.

10 Release 4.0, compact outline
===============================

Release 4.0 is the compact derivative of release 3.0 (doc/specification.rst,
section 15). It is the same netlist, function and ports laid out again in
an outline of 73.656 x 257.796 um, 22.4% less die area than release 3.0's
83.592 x 292.572 um, and it serves both speed grades as release 3.0 does. A
chip takes one outline or the other, and release 3.0 stays available with
its views in ``views/3.0``. All five instances of an array must take the
same outline, because the halo pins of the two outlines lie at different
heights. Both outlines carry the macro name ``ovd``, so the hand-off
manifest names the outline and the release.

10.1 Changed and kept
---------------------

What release 4.0 changes against release 3.0 is given in the following
table.

==================================  ====================================================
Item                                Release 4.0
==================================  ====================================================
outline and place in the array      73.656 x 257.796 um, pitch 73.656 um (section 10.2)
pins                                same edges, layers and order, at new coordinates
                                    (section 10.3)
GDS                                 new layout at the compact outline
LEF                                 new outline, pins and obstructions
Liberty views                       new, in ``views/4.0``, one set for both grades
netlists (``ovd.v``, ``ovd_pg.v``)  new, from release 3.0's synthesized netlist with
                                    the compact layout's buffers, hold cells and chains
SPEF                                new, one extraction for every corner and grade
stand-alone SDC                     new, one file for each grade, mode and corner
power and grid                      same grid structure at the new width, IR drop
                                    counted with each grade's SRAM power (section 10.5)
clock insertion delay               new (section 10.4)
==================================  ====================================================

What release 4.0 keeps from release 3.0 is given in the following table.

==================================  ====================================================
Item                                Release 4.0
==================================  ====================================================
top module and macro name           ``ovd``
ports                               kept in name, direction, edge and layer
function and registers              kept (``REVISION`` 1 in INFO)
modes                               ``func`` and ``shift``
clocks and committed constraints    kept, ``clk`` and ``clk_axi`` with the grade taken
                                    from ``CLK_PERIOD_PS`` (938 or 833)
speed grades                        1.066 GHz and 1.2 GHz
reset behaviour                     kept (section 3)
abutment                            pin to pin with no logic between instances
==================================  ====================================================

10.2 Array
----------

Five compact instances are placed in R0 at a pitch of 73.656 um, the die
width, so the row is 368.280 um wide and 257.796 um tall. Instance k lies
at x = 73.656 k um from instance 0 (0, 73.656, 147.312, 220.968 and
294.624 um). ``COL_BASE``, the PRESENT bits and the unused inputs of each
position are those of section 1, and no instance may be flipped.

10.3 Pins
---------

Every pin keeps the edge, layer and order of release 1.2, and the groups of
section 1.3 stay as listed there, at new coordinates. The offsets of that
section do not apply to the compact outline, and the positions are read
from the LEF in ``views/4.0``. Each west halo pin lies at the height and on
the layer of its east counterpart, so neighbours still meet pin to pin, and
the halo pins lie within the height of the slab band. The 386 north pins
share the narrower north edge, where each of M5 and M7 carries a pin every
0.368 um. The ``clk`` pin stays on M7 at the middle of the north edge.

10.4 Clock latency
------------------

The clock tree keeps the structure of release 3.0, with the trunk down the
channel between the bank columns to the root at mid-height, over a shorter
block. The latest ``clk`` arrival at a register is 293.9 ps at SS and
187.4 ps at FF, against 298.3 ps at SS in release 3.0, with 30.8 ps of skew
at SS, and the latest ``clk_axi`` arrival is 279.2 ps at SS (run 20). The
port registers lie within 21.2 ps of their mean at SS and 14.6 ps at FF.
Two compact copies meet hold on every halo link at FF with at least
48.5 ps, which bounds the difference between the ``clk`` arrivals of two
neighbours that the chip may allow. A chip that balanced its clock to
release 3.0 must time again with ``views/4.0``.

10.5 Power
----------

The grid has the structure of section 4, with the M7 straps as supply pins
at the same pitch across the narrower die and M8 and M9 free for the chip.
The strap positions are read from the LEF in ``views/4.0``. The block is
signed off to a static IR drop of 3% a rail at SS at each grade, counted
with 2 mW a slab bank and 4 mW for the weight SRAM at 1.066 GHz, and with
2.26 mW and 4.51 mW at 1.2 GHz. Sign-off measured 1.01% at 1.2 GHz and
0.90% at 1.066 GHz, against 0.58% and 0.51% for release 3.0, at 63.29 mW and
56.36 mW of power at the workload (run 20, estimates that rest on the
typical-only SRAM views). The chip's own grid must stay within the
chip's limit less the block's drop, as in section 4.

10.6 Hand-off
-------------

The hand-off set of release 4.0 holds the files of section 5 for the
compact layout, with the stand-alone constraints of both grades, and its
manifest names release 4.0 and the compact outline. ``make handoff
BLOCK=ovd_compact`` writes it in ``build/ovd_compact/handoff`` after ``make
signoff``. The view headers name the release and the outline as well. The
committed constraints are those of release 3.0.

11 Release 5.0, low-power derivative
====================================

Release 5.0 is the low-power derivative of release 4.0 (doc/specification.rst,
section 16). It holds the slab in four ``fakeram_256x128`` macros in place
of eight ``fakeram_256x64``, at release 4.0's outline and pins, and it
serves both speed grades as release 4.0 does. A chip takes it in place of
release 4.0 with the same floorplan, wiring and constraints files, and
closes timing and power again on the new views. Both releases read
``REVISION`` 1 in INFO, so software cannot tell them apart. The hand-off
manifest and the view headers name the release and the SRAM set
(section 5.3).

11.1 Changed and kept
---------------------

What release 5.0 changes against release 4.0 is given in the following
table.

==================================  ====================================================
Item                                Release 5.0
==================================  ====================================================
GDS                                 new layout, with four ``fakeram_256x128`` slab banks
                                    merged in place of eight ``fakeram_256x64``
LEF                                 outline and pins equal to ``views/4.0/ovd.lef``,
                                    obstructions differ
Liberty views                       new, in ``views/5.0``, one set for both grades
netlists (``ovd.v``, ``ovd_pg.v``)  new, from the derivative's own synthesized netlist,
                                    with its slab, pair registers and chains
SPEF                                new, one extraction for every corner and grade
stand-alone SDC                     new, one file for each grade, mode and corner,
                                    written from the same committed constraints
power                               new figures, with a goal of 43.5 pJ a cycle for the
                                    whole block (section 11.3)
clock insertion delay               new (section 11.2)
==================================  ====================================================

What release 5.0 keeps from release 4.0 is given in the following table.

==================================  ====================================================
Item                                Release 5.0
==================================  ====================================================
top module and macro name           ``ovd``
outline and place in the array      73.656 x 257.796 um, pitch 73.656 um (section 10.2)
pins                                equal to release 4.0's, pin for pin
ports                               kept in name, direction, edge and layer
function and registers              kept (``REVISION`` 1 in INFO)
modes                               ``func`` and ``shift``
clocks and committed constraints    kept, ``clk`` and ``clk_axi`` with the grade taken
                                    from ``CLK_PERIOD_PS`` (938 or 833)
speed grades                        1.066 GHz and 1.2 GHz
reset behaviour                     kept (section 3)
abutment                            pin to pin with no logic between instances
grid layers                         M7 straps as supply pins, M8 and M9 free for the chip
==================================  ====================================================

The abutment check joins two copies of the derivative. A row that mixes
instances of releases 4.0 and 5.0 was not checked.

11.2 Clock latency
------------------

The clock tree keeps the structure of release 4.0, with the trunk down the
channel between the bank columns to the root at mid-height, and it clocks
five SRAMs in place of nine. In the release run 22 the latest
``clk`` arrival at a register is 285.8 ps at SS and
187.0 ps at FF, with 34.1 ps of skew at SS, and the
latest ``clk_axi`` arrival is 266.5 ps at SS. The port
registers lie within 18.3 ps of their mean at SS and
15.3 ps at FF. Two derivative copies meet hold on every halo
link at FF with at least +55.1 ps, which bounds the difference
between the ``clk`` arrivals of two neighbours that the chip may allow. A
chip that balanced its clock to release 4.0 must time again with
``views/5.0``.

11.3 Power
----------

The grid has the structure of section 10.5, and the strap positions are
read from the LEF in ``views/5.0``. The block is signed off to a static IR
drop of 3% a rail at SS at each grade, counted with 4 mW a slab bank and
4 mW for the weight SRAM at 1.066 GHz, and with 4.52 mW and 4.51 mW at
1.2 GHz. The SRAM load is therefore that of release 4.0, 20 mW and
22.59 mW. In the release run 22 sign-off measured
0.89% at 1.2 GHz and 0.80% at 1.066 GHz, at
49.44 mW and 43.99 mW of power at the workload, against
1.01% and 0.90% at 63.29 mW and 56.36 mW for release 4.0 (run 20). The
energy a cycle of the whole block is 41.18 pJ at 1.2 GHz
and 41.26 pJ at 1.066 GHz, against the goal of 43.5 pJ and
release 4.0's 52.7 pJ and 52.9 pJ. All of these are estimates, because the
typical-only SRAM views charge every macro the same clock energy whatever
its size. The chip's own grid must stay within the chip's limit less the
block's drop, as in section 4.

11.4 Hand-off
-------------

``make handoff BLOCK=ovd_lp`` writes the hand-off set of release 5.0 in
``build/ovd_lp/handoff`` after ``make signoff``. It holds the files of
section 5 for the derivative's layout, with the stand-alone constraints of
both grades, and its manifest names release 5.0, the outline and the SRAM
set. The committed constraints are those of release 4.0.

12 Releases 3.1, 4.1 and 5.1
============================

Releases 3.1, 4.1 and 5.1 replace releases 3.0, 4.0 and 5.0 with one
change of behaviour. The AXI4-Lite readys fall at the first ``clk_axi``
edge at or after E0, one ``clk_axi`` edge earlier than before
(doc/interface.rst, section 7.1), so no access is accepted into logic that
is in reset. The restart order of section 3.2 is unchanged. A start offered
in the first ``clk_axi`` cycle after a reset of one cycle now waits for the
readys and is then served, where release 3.0, 4.0 or 5.0 could refuse it.
``REVISION`` stays 1 in INFO, so software cannot tell the releases apart.

12.1 Changed and kept
---------------------

What the three releases change against the release before is given in the
following table.

==================================  ====================================================
Item                                Releases 3.1, 4.1 and 5.1
==================================  ====================================================
GDS                                 new layout of each block
LEF                                 outline and pins equal to the release before,
                                    obstructions differ
Liberty views                       new, in ``views/3.1``, ``views/4.1`` and
                                    ``views/5.1``, one set for both grades each
netlists (``ovd.v``, ``ovd_pg.v``)  new
SPEF                                new, one extraction for every corner and grade
stand-alone SDC                     new, written from the same committed constraints
clock insertion delay and power     new figures (section 12.2)
==================================  ====================================================

The outline, pins, supply straps, modes, clocks, committed constraints,
register map and abutment of each block are kept.

12.2 Clock latency and power
----------------------------

The figures of the release run 24 that a chip budgets against are given in
the following table, at 1.2 GHz and SS unless stated. Power and IR drop are
estimates.

=====================================  ==============  ==============  ==============
Figure                                 Release 3.1     Release 4.1     Release 5.1
=====================================  ==============  ==============  ==============
latest ``clk`` arrival, SS and FF      303.6, 192.8    308.6, 199.8    267.7, 170.7
                                       ps              ps              ps
latest ``clk_axi`` arrival             291.0 ps        283.5 ps        266.9 ps
skew of ``clk``                        27.4 ps         37.6 ps         16.2 ps
port register spread, SS and FF        16.0, 7.2 ps    24.5, 18.4 ps   7.5, 4.6 ps
abutment of two copies, hold at FF     +45.1 ps        +48.6 ps        +53.6 ps
power at the workload                  63.20 mW        63.24 mW        49.48 mW
static IR drop, worst rail             0.64%           0.86%           0.64%
=====================================  ==============  ==============  ==============

The abutment hold bounds the difference between the ``clk`` arrivals of two
neighbours that the chip may allow. For release 3.1 it is 45.1 ps, against
50.1 ps for release 3.0. A chip that balanced its clock to release 3.0, 4.0
or 5.0 must time again with the new views.

12.3 Hand-off
-------------

``make handoff`` writes the hand-off set of release 3.1 in
``build/handoff``, and with ``BLOCK=ovd_compact`` or ``BLOCK=ovd_lp`` that
of release 4.1 or 5.1 in the derivative's build folder, after
``make signoff``. Each manifest names the release, the outline and the SRAM
set.
