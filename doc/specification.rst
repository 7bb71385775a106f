==============================
Pequin-OVD block specification
==============================

1 Design
========

The occupancy flow voxel decoder (``ovd``) turns bird's-eye-view (BEV)
features into occupancy and flow records. Five instances sit side by side in
an occupancy-perception NPU. Each instance owns a strip of 40 columns of the
200 x 200 BEV grid, whose cells carry 128 INT8 channels and arrive row by row.
Every cell is lifted into 16 height voxels of 8 channels. The voxels pass
through a 3x3x3 convolution from 8 to 8 channels, a requantizer and two 1x1x1
heads, which give 18 class logits and a two-component flow vector. A 64-bit
record is sent for every voxel whose class is not free.

The block is an ASAP7 hard macro with the top module ``ovd``. It runs its core
at 1.066 GHz, the LPDDR5X-8533 command clock, and its AXI4-Lite port at
533 MHz on a clock divided from the core clock. From release 3.0 the same
layout also serves a 1.2 GHz speed grade, the LPDDR5X-9600 command clock,
with its AXI4-Lite port at 600 MHz (section 1.3). The RTL is SystemVerilog
and every record is bit-exact against the reference model in ``model/``.

The design is built as three blocks, each hardened as a single level. The
full-size block (releases 3.0 and 3.1) and the compact derivative (releases
4.0 and 4.1) share one RTL and one synthesized netlist with nine SRAM
macros, which the compact derivative lays out again in a smaller outline
(section 15). The low-power derivative (releases 5.0 and 5.1) keeps the
compact outline and pins and holds its slab in four wider SRAM macros, with
RTL of its own for the slab (section 16).

The ports and registers are specified in doc/interface.rst, and the rules for
building the array of five instances in doc/integration.rst.

1.1 Targets
-----------

The block is signed off against the targets below. Timing holds at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, and hold is also met at FF.

================================  ==============================================
Item                              Target
================================  ==============================================
Core clock ``clk``                1.066 GHz (0.938 ns)
AXI4-Lite clock ``clk_axi``       533 MHz (1.876 ns), divided from ``clk``
Clock uncertainty                 setup 28 ps, hold 8 ps
External delay, halo links        0.330 ns
External delay, feature stream    0.470 ns
External delay, records           0.420 ns
External delay, AXI4-Lite         0.940 ns
External delay, other ports       0.470 ns
Scan shift                        200 MHz (5.0 ns), 2.0 ns on every port
Clock insertion delay             350 ps at SS, 420 ps behind the divider
Clock skew                        80 ps
Outline                           rectangle 3.5:1, long edges west and east
Starting utilization              53%
Signal layers                     M2 to M7
SLVT share                        35% of cells at most
Static IR drop                    3% of the supply a rail
Placed cells                      about 50,000 (estimate), ceiling 100,000
Throughput                        ``cycles_per_voxel * ARRAY_WIDTH`` <= 220
Timing views                      within 10 ps of extracted block timing
================================  ==============================================

The IR-drop target counts 2 mW for each slab bank and 4 mW for the weight
SRAM. The outline is fixed at RTL freeze.

Release 2.0 is held to the further targets in the following table, each
with its basis. Every target above stays as it is.

==================================  =====================  ==================================================
Item                                Target                 Basis
==================================  =====================  ==================================================
Outline and pins                    those of release 1.2   a chip that took release 1.2 keeps its floorplan
                                                           and the abutment
Logic power at the workload, SS     11.0 mW at most        10% below release 1.2's 12.23 mW (run 14), as
                                                           ``power_mw - macro_power_mw``, since the SRAM
                                                           views give a fixed power whatever the access rate
Cells with two inputs on one net    none, in the           release 1.2 had 10,153 in its synthesized and
                                    synthesized and the    9,975 in its final netlist. The router's timer and
                                    final netlist          sign-off's time a joined pair apart, which caused
                                                           the view miss that release 1.2 mended.
Hold repair cells (``hold*``)       1,600 at most          half of release 1.2's 3,148, which were 7.3% of
                                                           its placed cells
Worst setup, ``func``, SS           +18.1 ps at least      release 1.2's +23.1 ps less 5 ps
Hold, ``func``, FF                  met at sign-off        the ECO stage's 10 ps margin on the router's
                                                           extraction (section 12.5)
==================================  =====================  ==================================================

1.2 Releases
------------

Release 1.0 is the block as first released to chip integration, built from
commit ``be240a4``. Release 1.1 is its first change, made as a metal-only ECO
on the routed database of release 1.0. The two releases differ only in the
register behaviour given in the following table.

=====================================================  =============  ========================
Access                                                 Release 1.0    Release 1.1
=====================================================  =============  ========================
write of GEOMETRY with ``ROW_COUNT`` 0 or above 200    OKAY, written  SLVERR, no field changes
read of INFO, bits 7:4 (``REVISION``)                  0              1
=====================================================  =============  ========================

In release 1.0 a frame started with ``ROW_COUNT`` 0 never ends. The lift
takes a beat only while its row differs from ``ROW_COUNT``, which it never
does from row 0, and the emit unit waits for row 255, so BUSY stays high until
a core reset. With a count above 200 the block waits for rows that never
come. Release 1.1 closes this at the register file. The access checks of
``ovd_regs`` answer such a write with SLVERR, and the same condition holds off
the enable of the geometry clock gate, so no field of GEOMETRY changes. The
metal-only change is built to equal this RTL. The register fields and the
errors, including when ``ROW_COUNT`` counts as written, are specified in
doc/interface.rst, sections 6.3 and 6.4.

Release 1.2 keeps the logic and register behaviour of release 1.1 and
changes its metal only. Synthesis had joined two or three inputs of one cell
on one net on 76 paths between a port and its first or last register. The
router's timer and sign-off's time such a pair apart, so the timing views of
releases 1.0 and 1.1 missed the 10 ps target at seven AXI4-Lite inputs. In
release 1.2 one input of each pair moves to a constant from a spare cell,
and the views state 10 fF as the ``max_capacitance`` of every output.

Release 2.0 is a re-spin of the release 1.2 function (``REVISION`` 1 in INFO)
at the same outline, 83.592 x 292.572 um, with every pin at release 1.2's
name, layer, size and position. It is synthesized and laid out again to cut
logic power and hold repair (sections 7, 11 and 12.5), and its release run
is run 16. Its figures are given in doc/implementation.rst, section 13.

Release 3.0 is the 1.2 GHz speed grade of the release 2.0 function
(section 1.3) at the same outline and pins. It is synthesized and laid out
again at 0.833 ns, and the one layout is signed off at 1.2 GHz and at
1.066 GHz. Its release run is run 18, and its figures are given in
doc/implementation.rst, section 14.

Release 4.0 is the compact derivative of release 3.0 (section 15). It lays
out release 3.0's synthesized netlist again in an outline of 73.656 x
257.796 um from 65% starting utilization, with the pins on release 1.2's
edges and layers and in its order, and the one layout is signed off at both
speed grades.

Release 5.0 is the low-power derivative of release 4.0 (section 16). Its
slab holds the same three rows in four ``fakeram_256x128`` macros in place
of eight ``fakeram_256x64``, with RTL of its own for the slab, and it keeps
release 4.0's function, ports, modes, clocks, constraints files, outline and
pins, so a chip takes it in place of release 4.0. The one layout is signed
off at both speed grades.

Releases 3.1, 4.1 and 5.1 take one change of the AXI4-Lite slave into the
full-size block, the compact derivative and the low-power derivative. Its
readys now fall at the first ``clk_axi`` edge at or after E0 (section 6.1),
where they had fallen one ``clk_axi`` edge later, after the core logic had
entered reset. Each block is synthesized and laid out again at its outline
and pins, and signed off at both speed grades. ``REVISION`` stays 1.

Each release is built from a checkout of its release commit with ``make
signoff`` and ``make handoff`` (``RELEASE=1.1`` or ``RELEASE=1.2`` at the two
later commits, ``BLOCK=ovd_compact`` or ``BLOCK=ovd_lp`` for the hand-off
set of a derivative). The release run of each release is recorded in
``runs/`` under the release's name (``runs/release_4.0.rst``), and releases
3.1, 4.1 and 5.1 share ``runs/release_3.1.rst``. The release commits,
release runs and committed views are given in the following table.

=======  ======================  ==========================================  =====================  ===============
Release  Commit                  Change                                      Release run            Views
=======  ======================  ==========================================  =====================  ===============
1.0      ``be240a4``             first release                               run 9                  ``views/``
1.1      ``2b199b6``             ``ROW_COUNT`` check, metal only             run 11                 ``views/1.1``
1.2      ``03ed887``             joined port-path inputs, metal only         run 14                 ``views/1.2``
2.0      ``4b6fbe9``             re-spin at the same footprint               run 16                 ``views/2.0``
3.0      ``4558087``             1.2 GHz speed grade, same footprint         run 18                 ``views/3.0``
4.0      ``82de428``             compact outline, both speed grades          run 20                 ``views/4.0``
5.0      ``ccf60b5``             four 256 x 128 slab banks, compact outline  run 22                 ``views/5.0``
3.1      ``ce8534c``             AXI4-Lite ready repair on release 3.0       run 24                 ``views/3.1``
4.1      ``ce8534c``             the same on release 4.0                     run 24                 ``views/4.1``
5.1      ``ce8534c``             the same on release 5.0                     run 24                 ``views/5.1``
=======  ======================  ==========================================  =====================  ===============

Up to release 1.2 the sources in ``rtl/`` and ``tb/`` were those of release
1.0, and the RTL and testbench of release 1.1 were a patch applied to a copy
of them. Commit ``2b74485`` folded that patch into ``rtl/`` and ``tb/``, which
now hold release 1.1's RTL and testbench. Main builds the latest release of
each block: release 3.1 of the full-size block, release 4.1 of the compact
derivative and release 5.1 of the low-power derivative.
The views of the earlier releases stay in ``views/`` as they were released.

1.3 Speed grades
----------------

From release 3.0 one layout serves two speed grades, each ratio-locked to
the command clock of an LPDDR5X memory. It is synthesized and closed at
1.2 GHz, whose budgets are the tighter, and signed off at both grades
(section 13). The function, the throughput, the outline, the pins and the
testbench are those of release 2.0. The targets of the two grades are given
side by side in the following table, each with its basis.

===================================  ====================  ====================  ==========================================
Item                                 1.066 GHz (``ovd``)   1.2 GHz               Basis
                                                           (``ovd_1200``)
===================================  ====================  ====================  ==========================================
``clk`` period                       0.938 ns              0.833 ns              memory command clock
``clk_axi`` period                   1.876 ns              1.666 ns              ``clk`` / 2
Uncertainty, setup and hold          28 ps, 8 ps           28 ps, 8 ps           targets of section 1.1
Register to register, one branch     0.85 ns of logic      0.73 ns of logic      period less uncertainty, setup time and
                                                                                 the 5% derate (section 12.1)
Register to register, distant        0.75 ns of logic      0.65 ns of logic      the same, less 80 ps of skew
branches
Feature and core ports, own share    0.440 ns              0.335 ns              period - 0.470 - 0.028
Records, own share                   0.490 ns              0.385 ns              period - 0.420 - 0.028
AXI4-Lite, own share                 0.908 ns              0.698 ns              ``clk_axi`` period - 0.940 - 0.028
Halo link, own share                 0.330 ns              0.330 ns              each side keeps 330 ps, so the outside
                                                                                 delay is period - 0.358 ns
Port register spread                 25 ps (sign-off       25 ps (sign-off       5% of the period
                                     47 ps)                41.7 ps)
SRAM power for IR drop               2 mW a bank, 4 mW     2.26 mW, 4.51 mW      scaled by 1.2 / 1.066, rounded up
                                     the weight SRAM
Insertion delay and skew             350 ps (420 ps        the same              the neighbours budget against a known
                                     behind the divider),                        latency, so these stay absolute
                                     80 ps
SLVT share                           35% of cells          35% of cells          targets of section 1.1
Logic energy a cycle, workload, SS   10.53 pJ (11.2 mW)    10.53 pJ (12.6 mW)    release 2.0's 9.57 pJ and 10% for
                                                                                 pipeline registers and faster cells
Hold repair cells                    1,600                 1,600                 release 2.0's bound
Cells with two inputs on one net     none                  none                  release 2.0's bound
Outline and pins                     those of release 1.2  those of release 1.2  a chip keeps its floorplan and abutment
Timing views                         within 10 ps          within 10 ps          targets of section 1.1, one set of views
                                                                                 for both grades
===================================  ====================  ====================  ==========================================

Logic energy is ``power_mw - macro_power_mw`` times the ``clk`` period, from
sign-off's power at the workload, which the bench runs at each grade's own
clock. The external delays of the targets are the chip's share of each port
path and stay as given, so the block's own share shrinks with the period,
but for the halo links, where both sides are copies of the block. The
functional constraints take the grade from ``CLK_PERIOD_PS`` (938 or 833),
which each sign-off configuration and every make rule sets. A read of the
constraints without it stops.

2 Function and arithmetic
=========================

This section defines the arithmetic exactly. The reference model and the RTL
must agree on every bit.

2.1 Coordinates
---------------

A voxel is addressed by its grid row ``r``, its global column ``g`` and its
height ``z``. The strip of an instance starts at the global column
``COL_BASE``, so strip column ``s = g - COL_BASE`` runs from 0 to 39. Rows
run from 0 to ``ROW_COUNT - 1`` in arrival order and heights from 0 to 15.
Input channels are ``ci`` (or ``j`` within a voxel), output channels ``co``
and head outputs ``k``.

2.2 Lift
--------

Cell channel ``c`` (0 to 127) becomes channel ``j = c mod 8`` of voxel
``z = c div 8``. The beat layout on the feature stream is given in
doc/interface.rst, section 3.

2.3 Convolution
---------------

For every voxel and output channel the block forms an exact INT32 sum of
INT8 products with no bias::

   acc[r][g][z][co] = sum over dr, dc, dz in {-1, 0, 1} and ci in 0..7 of
                      W[tap][ci][co] * x[r+dr][g+dc][z+dz][ci]

   tap = 9 * (dr + 1) + 3 * (dc + 1) + (dz + 1)

Taps are thus ordered by row offset, then column offset, then height offset.
An offset of -1 means the previous row, the western column and the voxel
below. The input ``x`` is zero at rows -1 and ``ROW_COUNT``, at heights -1
and 16, and across the whole halo column of a side whose PRESENT bit is clear.
The edge instances of the array clear that bit on their outer side, which
gives the zero columns -1 and 200.

The sum cannot leave the INT32 range, because its magnitude is at most
216 x 128 x 128 = 3,538,944. The order of the channel steps within a voxel
therefore has no effect on the result.

2.4 Weight word layout
----------------------

The weight SRAM holds the 1,728 weight bytes in 54 words of 256 bits. One word
holds one tap and one group of four input channels for all eight output
channels. The word address and the byte position are::

   address = 2 * tap + ci div 4                       (0 to 53)
   byte    = 4 * co + ci mod 4                        bits [8*byte+7 : 8*byte]

Words 54 to 63 are not read by the engine. At ``ARRAY_WIDTH`` = 2 each word
serves two cycles, the first for ``ci mod 4`` of 0 and 1 and the second for
2 and 3.

2.5 Requantize
--------------

Each output channel has an unsigned 16-bit scale ``s`` and a 5-bit shift
``n``. The accumulator is scaled, rounded half to even, saturated and
clipped::

   p = acc * s                                        exact, signed
   if n = 0:  q = p
   else:      f = floor(p / 2^n),  e = p - f * 2^n
              q = f + 1            if e > 2^(n-1)
              q = f + (f mod 2)    if e = 2^(n-1)
              q = f                if e < 2^(n-1)
   q = min(max(q, -128), 127)
   a = max(q, 0)                                      0 to 127

The tie cases are shown by example in the following table.

===========  =====  ========  =====  ===================
``p``        ``n``  p / 2^n   ``q``  Reason
===========  =====  ========  =====  ===================
5            1      2.5       2      tie, floor even
7            1      3.5       4      tie, floor odd
6            2      1.5       2      tie, floor odd
9            2      2.25      2      below half
-5           1      -2.5      -2     tie, floor odd
===========  =====  ========  =====  ===================

Negative values are rounded by the same rule but never reach the heads,
because the ReLU clips them to zero.

2.6 Heads
---------

Twenty 1x1x1 projections read the eight activations ``a[j]`` of the voxel.
Each has an INT8 weight per channel and an INT16 bias::

   h[k]   = bias[k] + sum over j in 0..7 of HW[k][j] * a[j]      k = 0..19
   class  = lowest k in 0..17 at which h[k] is largest
   flow_x = sat16(h[18])
   flow_y = sat16(h[19])

``h`` is exact and fits in 19 signed bits. ``sat16`` clamps to the range
-32,768 to 32,767. Ties between class logits go to the lowest index, so a
tie between class 17 and a lower class yields the lower class.

2.7 Records
-----------

Class 17 means free. A record is sent for every voxel of another class and
holds its row, global column, height, class and flow. Records leave in
compute order (row, then strip column, then height). The record format is
given in doc/interface.rst, section 5.

3 Units and pipeline
====================

3.1 Array width
---------------

The parameter ``ARRAY_WIDTH`` is the number of input channels that the
multiply-accumulate array takes each cycle. It divides 8 and lies between 2
and 4, so it is 2 or 4. A voxel needs 27 taps x 8 channels = 216 channel
steps, which sets the cycle counts in the following table.

===============  ===========  ==================  ==========================
``ARRAY_WIDTH``  Multipliers  Cycles per voxel    Weight SRAM reads
===============  ===========  ==================  ==========================
2                16           108                 every second cycle
4 (default)      32           54                  every cycle
===============  ===========  ==================  ==========================

The width is fixed by trial synthesis at the value whose placed cell count
lies nearest 50,000, and the build reports it in the INFO register. Trial
synthesis gave 35,887 cells at a width of 4 and 33,760 at a width of 2.
Width 4 lies nearer the estimate once the clock tree, hold and port buffers
are added. A full frame of 200 rows holds 128,000 voxels an instance. At a
width of 4 it takes about 6.96 million cycles (6.53 ms at 1.066 GHz) from the
first beat to the fall of BUSY, which is 54.35 cycles a voxel, including the
row changes and the fill.

3.2 Units
---------

The units are listed below in the order of the data flow. Each is one module
in one file, and the band column refers to section 8.

===================  ====================================================  ============
Module               Function                                              Band
===================  ====================================================  ============
``ovd_axi_slave``    AXI4-Lite channels, on ``clk_axi``                    north
``ovd_regs``         control, status and parameter registers               north, south
``ovd_lift``         four 256-bit beats into two 512-bit slab words        north
``ovd_halo_rx`` (2)  halo words from a neighbour into the slab             slab
``ovd_halo_tx`` (2)  edge-column voxels read from the slab and sent        slab
``ovd_slab``         eight banks, bank arbitration and addressing          slab
``ovd_window``       3x3x3 window, staging plane and operand select        slab, compute
``ovd_weight_ram``   weight SRAM wrapper and read sequencing               compute
``ovd_mac_array``    multipliers, adder trees and INT32 accumulators       compute
``ovd_sequencer``    row, column, height, tap and channel counters         compute
``ovd_requant``      scale, shift, rounding, saturation and ReLU           south
``ovd_heads``        20 dot products, argmax and flow saturation           south
``ovd_emit``         record format and 8-entry output FIFO                 south
===================  ====================================================  ============

SRAMs, clock gates, reset stages and the clock divider are reached only
through wrappers (``ovd_slab_bank``, ``ovd_weight_ram``, ``ovd_clock_gate``,
``ovd_reset_stages`` and ``ovd_clock_divider``).

3.3 Multiply-accumulate pipeline
--------------------------------

The array has ``ARRAY_WIDTH`` x 8 INT8 multipliers. Its stages at a width of 4
are given in the following table.

=====  ===================================================================
Stage  Registers loaded at the end of the stage
=====  ===================================================================
1      weight word (256 bits) beside the SRAM, one tap of 4 activations
2      32 INT16 products
3      8 sums of 4 products, one for each output channel
4      8 INT32 accumulators (``acc <= first ? sum : acc + sum``)
=====  ===================================================================

The accumulate is one cycle, an INT32 add and a select, so voxels follow one
another with no bubble. At the end of a voxel the eight accumulators are
copied to a holding register. The requantizer then takes one channel a cycle
(8 cycles) through a pipelined 32 x 17 signed multiplier, with the unsigned
scale zero-extended. The heads give one output a cycle (20 cycles). Both
finish well within the 54 cycles of the next voxel.

3.4 Window
----------

The window slides up the column of heights. For output voxel ``(r, g, z)`` it
holds planes ``z-1``, ``z`` and ``z+1`` of the 3 x 3 neighbourhood of
columns, 27 voxels in all. While a voxel is computed, the staging plane loads
the 9 voxels of plane ``z+2`` from bank ``(z+2) mod 8``, and all planes shift
at the voxel boundary. Each staging register can load from any of the eight
banks.

Zero planes (heights -1 and 16, rows -1 and ``ROW_COUNT``, and an absent
neighbour's column) are produced in the operand select and are never read
from a bank or held in registers. At ``z`` = 15 the next cell needs two fresh
planes, which are prefetched to meet the throughput goal of section 14.

3.5 Flow control
----------------

The sequencer starts a voxel only while the output FIFO has room for every
voxel in flight behind it, which it tracks with a credit count. A full FIFO
therefore stops the array at a voxel boundary and no record is lost.

Row ``r + 2`` reuses the slab slot of row ``r - 1``, which the convolution no
longer reads once row ``r`` is complete. The lift and the halo receivers hold
their ready low until the slot of the row that they write is free.

4 Memories
==========

4.1 Macros
----------

The full-size and compact blocks use the nine SRAM macros of the ASAP7
platform listed below. Each has one read-write port, a read latency of one
cycle and no write mask. The low-power derivative holds the slab in four
wider macros (section 16.1).

=====================  ===================  ==========  ================
Instance               Macro                Words       Footprint (um)
=====================  ===================  ==========  ================
``u_slab/bank[0..7]``  ``fakeram_256x64``   256 x 64    16.72 x 42.00
``u_weights``          ``fakeram7_64x256``  64 x 256    33.25 x 46.80
=====================  ===================  ==========  ================

The platform's behavioural model of ``fakeram_256x64`` ORs written data into
the old word, and the one of ``fakeram7_64x256`` is an empty stub. The
project therefore has its own models of both in ``macros/``. Both SRAMs have
typical views only, so every figure that depends on their timing is an
estimate.

4.2 Slab addressing
-------------------

The slab holds three rows of 42 columns. Column 0 is the west halo, columns 1
to 40 are strip columns 0 to 39, and column 41 is the east halo. Voxel ``z``
of a cell lies in bank ``z mod 8`` at the word address::

   address = (slot * 42 + column) * 2 + half
   slot    = r mod 3
   half    = z div 8

The highest address is 251. A cell is therefore two 512-bit words, each made
of one 64-bit voxel in every bank, and the lift writes a word to all eight
banks at once.

4.3 Bank access
---------------

Four users share each bank. The priority in the following table holds in
every cycle.

========  ===================  ==================================================
Priority  User                 Access
========  ===================  ==================================================
1         halo write           in its own parity slot only (doc/interface.rst, 4)
2         lift write           all eight banks at the same address
3         window read          staging plane
4         halo transmit read   edge column for a neighbour
========  ===================  ==================================================

The two halo receivers write on opposite clock parities, so two halo writes
never meet in one cycle. A halo word reaches its bank three cycles after it
leaves the sender's port register, which lies within the bound of four.

4.4 Weight memory
-----------------

The sequencer reads the weight SRAM every cycle of a frame at a width of 4 and
every second cycle at a width of 2. The AXI4-Lite port reaches the SRAM only
while the engine is idle. Because the macro has no write mask, a 32-bit write
is a read-modify-write of one 256-bit word.

5 Clocks
========

The block has the two clocks below. Their names are fixed, because the
sign-off limits use them.

===========  =====================================  =========  =========  ======================
Clock        Source                                 1.066 GHz  1.2 GHz    Domain
===========  =====================================  =========  =========  ======================
``clk``      input port ``clk``                     0.938 ns   0.833 ns   all but AXI4-Lite
``clk_axi``  output of the divider clock gate       1.876 ns   1.666 ns   ``ovd_axi_slave``
===========  =====================================  =========  =========  ======================

The divider works alike at both speed grades, so ``clk_axi`` is always half
the ``clk`` frequency.

5.1 Clock divider
-----------------

The NPU's clock controller drives ``axi_phase`` high in the ``clk`` cycle that
begins at each rising edge of its own 533 MHz clock (doc/interface.rst,
section 2). ``ovd_clock_divider`` holds one flop::

   enable <= axi_phase & !enable

This flop has no reset. It settles in the first cycle in which ``axi_phase``
is low. It drives the enable of an ASAP7 integrated clock gate (instance
``u_clock_divider/u_gate/u_cell``), whose test enable is ``test_mode``. The
gate latches its enable while ``clk`` is low. With the NPU clock rising at
edges e0 and e2, ``enable`` is high in the cycle from e1 to e2 and the gate
passes the pulse that begins at e2. ``clk_axi`` therefore rises on the same
``clk`` edges as the NPU's AXI4-Lite clock. It is declared as a generated
clock with ``-edges {1 2 5}``, which gives a 25% duty cycle.

The edges at which ``clk_axi`` rises end a cycle in which ``enable`` is 1,
and they are the even edges of doc/interface.rst, section 2. If
``axi_phase`` sticks high, ``enable`` still alternates, so ``clk_axi`` never
pulses in two adjacent cycles.

5.2 Crossings
-------------

The two clocks are synchronous. Paths between them are timed as ordinary
synchronous paths with no synchronizer, and the tightest of them has one
``clk`` period.
The divider exports ``enable`` to the core as ``axi_enable``, and two rules
keep every transfer single:

* The core acts on a signal from the ``clk_axi`` domain only at the ``clk``
  edge that ends the cycle after a ``clk_axi`` edge. A strobe that is stable
  for two ``clk`` edges then acts once.
* Every signal from the ``clk`` domain to the ``clk_axi`` domain is held until
  a ``clk_axi`` edge has passed, so no pulse is lost.

6 Resets
========

Both resets are synchronous and active low, and the block has no asynchronous
input. Each reset enters through a chain of reset stages in its own domain.
This section states what a reset of each domain alone does. The edges are
counted as in the following table.

======  ===================================================================
Symbol  Edge
======  ===================================================================
E0      the first ``clk`` edge that samples ``rst_n`` low
R0      the first ``clk`` edge that samples ``rst_n`` high again
A0      the first ``clk_axi`` edge that samples ``s_axi_aresetn`` low
AR0     the first ``clk_axi`` edge that samples ``s_axi_aresetn`` high again
======  ===================================================================

An expression such as E0+1 means the next edge of the same clock.

6.1 Core reset
--------------

``rst_n`` passes three stages clocked by ``clk`` (``stage[0]`` to
``stage[2]``). Each group of logic in the ``clk`` domain clears and restarts
at the edges in the following table.

=============================================  ===============================  ==========  =========
Logic                                          Cleared while                    Cleared at  Runs from
=============================================  ===============================  ==========  =========
port handshake registers                       ``rst_n`` or ``stage[0]`` low    E0          R0+1
all other core logic                           ``stage[0]`` low                 E0+1        R0+1
control and status (CTRL, STATUS)              ``stage[2]`` low                 E0+3        R0+3
parameter registers and SRAM contents          never                            kept        kept
=============================================  ===============================  ==========  =========

The port handshake registers are ``feat_ready``, ``west_rx_ready``,
``east_rx_ready``, ``west_tx_valid``, ``east_tx_valid`` and ``rec_valid``. The
other core logic comprises the sequencer, the slab state, the lift, the halo
units, the window, the pipelines and the output FIFO.

A transfer that completes at E0 is accepted and then lost, because the logic
behind the port is cleared at E0+1. No transfer completes on a core port from
E0+1 until the port is enabled again. After reset the engine is idle, so the
feature and halo ports stay closed until the next start (section 6.3). The
records in the output FIFO and the frame in progress are lost. The parameter
registers have no reset and are undefined until written.

The AXI4-Lite slave sees the core through the ``clk`` register
``core_active``, which falls at E0+1 and rises again at R0+3, once the
register file has left reset. A single-cycle reset pulse still keeps it low
for three cycles, so that a ``clk_axi`` edge always samples it. The slave's
three ready registers clear at every ``clk_axi`` edge that samples ``rst_n``
or ``stage[0]`` low, as the port handshake registers do, and at every edge
that samples ``core_active`` low. The readys are therefore low from the first
``clk_axi`` edge at or after E0 (E0 or E0+1), and may rise again from the
first ``clk_axi`` edge after R0+3. An access that completes at that first edge
is still accepted, and the reset cuts it off. While the slave samples
``core_active`` low, no request is handed to the register file. Every access
that has been accepted but not answered at the edge that first samples
``core_active`` low is answered with SLVERR, and any later reply from the core
for it is discarded. A write answered in this way may or may not have taken
effect.

6.2 AXI4-Lite reset
-------------------

``s_axi_aresetn`` passes one reset stage (``stage[0]``) clocked by
``clk_axi`` inside ``ovd_axi_slave``. Its effects are listed below.

=============================================  ===============================  ==========  =========
Logic                                          Cleared while                    Cleared at  Runs from
=============================================  ===============================  ==========  =========
AXI4-Lite readys, ``bvalid`` and ``rvalid``    ``s_axi_aresetn`` or             A0          AR0+1
                                               ``stage[0]`` low
AXI4-Lite channel state                        ``stage[0]`` low                 A0+1        AR0+1
everything in the ``clk`` domain               never                            kept        kept
=============================================  ===============================  ==========  =========

A write accepted and not yet answered at A0 may or may not take effect, and
no response is sent for it. The frame in progress continues unaffected.

6.3 Start and idle
------------------

While the engine is idle, the feature and halo receive readys and both halo
transmit valids are low. A start initializes the slab state (row slots and
halo word counters) before any of them may rise, so a neighbour that starts
earlier waits. A core reset of one instance aborts its frame, so the array
must be reset and started again as a whole (doc/integration.rst, section 3).

7 Modes and scan
================

The block has two timing modes, given in the following table.

=========  =============  ===========  ==============  ===============================
Mode       ``test_mode``  ``scan_en``  ``clk``         ``clk_axi``
=========  =============  ===========  ==============  ===============================
``func``   0              0            0.938 ns        divided from ``clk``
                                       (0.833 ns at
                                       1.2 GHz)
``shift``  1              1            5.0 ns          every ``clk`` pulse passes
=========  =============  ===========  ==============  ===============================

In ``shift`` the test enable of the divider gate lets every ``clk`` pulse
through, so all flops shift on one clock. Every flop is an ASAP7 scan flop of
the ``SDFH`` family, whose output ``QN`` inverts, so a chain inverts its data
once for every flop. The flops form 16 chains of about 500 flops each, from
``scan_in[15:0]`` on the north edge to ``scan_out[15:0]`` on the south edge.
The chains are stitched in layout, so ``scan_in`` is unread and ``scan_out``
is tied to zero in the RTL.

The chains are first stitched by location after global placement. From
release 2.0 each chain keeps its flops behind the clock tree but is stitched
again leaf net by leaf net, nearest leaf first and nearest flop within a
leaf (``reorder_scan_chains`` in ``flow/scan.tcl``). A shift hop then stays on
one clock branch, where the derates take almost nothing from its hold. The
tree stage writes the chain file again in the new order.

The spare flops of section 8.5 are ``SDFH`` cells as well, but they take no
part in the scan chains. Their ``D``, ``SI`` and ``SE`` inputs are tied low
and ``QN`` is open, so they load 0 at every edge in both modes. The floorplan
check and the scan shift check count them apart from the chained flops, and
each fails if a spare flop is on a chain or any other scan flop is on none.

The RTL's functional clock gates use ``ovd_clock_gate``, a wrapper around an
ASAP7 ``ICG`` cell, with the test enable tied to ``scan_en``. They serve the
large register groups that are rarely written, such as the parameter
registers.

From release 2.0 synthesis also infers ``ICGx1`` gates on registers that hold
their value. Release 2.0 inferred 580 gates for 3,289 register bits, which
with the six gates of the wrappers gave 586. From release 3.0 a gate must
serve at least 16 register bits, the bound that drew the least logic power
in the trial of ``runs/speed_grade.rst``. Synthesis then infers 192 gates,
and with the six of the wrappers 6,627 of the 8,634 registers (76.8%) are
behind a gate. The figures below for release 2.0 are those of its own
netlist. Bits in small sets (33) and bits whose
enable arrives late or is not timed (113) keep their feedback multiplexer. A
halo receive register is gated only where its enable meets its budget at the
gate in synthesis' timing. Synthesis ties the test enable of an inferred gate
low, and the place stage moves every such enable onto ``scan_en``
(``connect_gate_scan_enables``), so every gated register shifts in
``shift``. The stage fails if a gate is left with any other test enable. In
``func`` sign-off holds ``scan_en`` at 0, and the proofs of section 14.1
cover the gates.

8 Floorplan
===========

8.1 Outline
-----------

The outline is derived from the first synthesis and frozen at RTL freeze. The
core area follows from the standard-cell area and the macro footprint at a
starting utilization of 53%::

   A_macro = 8 x 16.72 x 42.00 + 33.25 x 46.80 = 5,617.9 + 1,556.1
           = 7,174 um2
   A_core  = (A_cells + A_macro) / 0.53

The die is a rectangle of aspect 3.5:1 with its long edges west and east. With
a core margin ``m`` on every side, its width ``W`` follows from::

   (W - 2m) * (3.5 W - 2m) = A_core
   H = 3.5 W

The floorplan script uses a core margin ``m`` of 1.08 um. The first cut takes
about 6,500 um2 of standard cells, which gives ``A_core`` = 13,674 / 0.53 =
25,800 um2, a core of about 85 x 303 um and a die of about 87 x 305 um. The
first cut is an estimate and is replaced by the figures of section 8.4.

8.2 Bands
---------

The floorplan follows the data flow from north to south in four bands. The
height of band ``b`` is the smallest one at which its standard cells stay at or
below 60% local density::

   h_b = (A_cells,b / 0.60 + A_macro,b) / W_core

``A_cells,b`` is the synthesized area of the units placed in the band
(section 3.2). ``ovd_regs`` is split between the north band (control, status
and geometry) and the south band (requantize and head parameters). The first
cut of the bands is given in the following table.

+----------+--------------+----------------------------------------------------------+
| Band     | Height (um)  | Contents                                                 |
+==========+==============+==========================================================+
| North    | 20           | AXI4-Lite slave, control registers, clock divider, lift, |
|          |              | and the feature, AXI4-Lite, core and clock pins          |
+----------+--------------+----------------------------------------------------------+
| Slab     | 175          | eight banks in two columns of four, 6 um apart, with 22  |
|          |              | um strips on the west and east sides holding the halo    |
|          |              | units, bank selects, staging plane and bank read selects |
|          |              | beside the halo pins                                     |
+----------+--------------+----------------------------------------------------------+
| Compute  | 75           | window planes and operand select, MAC array, sequencer,  |
|          |              | and the weight SRAM against the east edge                |
+----------+--------------+----------------------------------------------------------+
| South    | 30           | requantize, heads and their parameters, output FIFO,     |
|          |              | record and scan-out pins                                 |
+----------+--------------+----------------------------------------------------------+

The first cut is checked as follows. Four banks stack to 4 x 42.00 = 168 um
within the slab band's 175 um. The slab band is 2 x 16.72 + 6 + 2 x 22 =
83.4 um wide within the 85 um core. The compute band has 85 x 75 - 1,556 =
4,819 um2 free beside the weight SRAM, which holds 2,891 um2 of cells at 60%
against an estimate of about 2,800 um2 of compute logic.

8.3 Macro placement
-------------------

The banks are placed in two columns of four in the middle of the slab band.
The west column is placed R0 and the east column MY, so that the pins of each
bank face its own long edge and strip. The 6 um channel between the columns
carries the clock trunk and its buffers. The weight SRAM is placed R0 against
the east edge of the compute band, with its pins facing west into the array.

Both SRAM views need 50 ps of hold at every corner, so about 870 macro inputs
need hold delay. Room for these buffers is left along the pin edges of the
macros. Signals cross the macros on M5 to M7.

8.4 Figures from the first synthesis
------------------------------------

The following table is filled in from synthesis at the chosen
``ARRAY_WIDTH``, using the formulas of sections 8.1 and 8.2. The first
synthesis (RTL of commit ``2996599``) gave 5,350.8 um2 of standard cells, and
the frozen RTL (commit ``8ebe774``) gives 5,351.1 um2; both round to the same
die. The band figures are those of the frozen RTL: the synthesized area of
the cells whose centres lie in the band after global placement, as
``flow/checks/band_report.py`` counts it.

.. Filled in from synthesis (make synth, then flow/floorplan.tcl and
.. flow/checks/band_report.py). Keep the formulas above unchanged.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
``ARRAY_WIDTH``                        4
Standard-cell area ``A_cells`` (um2)   5,351.1 (5,350.8 at the first
                                       synthesis)
Core area ``A_core`` (um2)             (5,351.1 + 7,174.0) / 0.53 = 23,632.2
Core width x height (um)               81.432 x 290.250 (23,635.6 um2 on
                                       whole rows, 53.0%)
Die width x height (um)                83.592 x 292.572, die area 24,456.7
                                       um2 (``W`` = 83.563 rounded to two
                                       sites, ``H`` = 3.5 ``W``)
North band cells (um2) and height      141; 19.4 um (formula minimum 2.9)
Slab band cells (um2) and height       2,485 beside 5,618 of banks; 169.3 um
                                       (formula minimum 119.9)
Compute band cells (um2) and height    1,946 beside 1,556 of weight SRAM;
                                       72.6 um (formula minimum 58.9)
South band cells (um2) and height      772; 29.0 um (formula minimum 15.8)
=====================================  =====================================

.. End of the table filled in from synthesis.

Each band keeps its first-cut height of section 8.2 scaled to the core
(20, 175, 75 and 30 of 300 um), which is at least the height that the
formula of section 8.2 asks for. The outline is frozen with the RTL: the
Makefile sets ``DIE_WIDTH`` and ``DIE_HEIGHT`` to the die above, and a later
netlist keeps it.

8.5 Spare cells
---------------

Groups of spare cells are placed over the logic of every band, so that a
fix after tape-out can be made in metal alone. ``flow/spares.tcl`` adds them
after global placement, once the scan chains and the scan enable tree are
built, and detailed placement then legalizes them with the rest of the logic.
A group holds ten cells whose inputs are tied low through one ``TIELOx1``
cell, and whose outputs are left open. The spare flop of a group is clocked
from ``clk`` before the clock tree is built, so that the tree builder gives
it a leaf like any other register. The spare gates and tie cells are
``dont_touch``, because repair would otherwise remove cells that nothing
reads. The flops are not, because a ``dont_touch`` flop stops the tree
builder. Every name begins with ``spare_``, followed by the band, the group
number and the kind (``spare_slab_3_nand2_1``), and the placement stage
writes every spare cell with its kind, master, band and location to
``reports/spares.txt`` in the layout folder.

The spare area is 1% of the synthesized standard-cell area::

   A_spare = 0.01 x 5,351.1 = 53.5 um2
   groups  = 53.5 / 1.443   = 37

The groups are divided between the bands in proportion to the placed
logic area of each, with at least three in a band, which gives 39. Within a
band the groups start at the weighted k-means centres of its logic, counted
in bins of 5.4 um. Each group then takes the nearest bin outside the macro
halos and the placement blockages whose density stays at or below 65% with
the group. The library has no 2:1 multiplexer, so ``AO22x2`` stands in for
one, with a spare inverter of the same group giving the inverted select.
Drive strengths are chosen for the longer wires of a late fix, and every
spare cell is RVT.

The following table lists the spare cells of the spare-cell layout run
(``runs/spares.rst``) by kind.

==============  =======================  =========  =====  ==========
Kind            Master                   Per group  Count  Area (um2)
==============  =======================  =========  =====  ==========
inverter        ``INVx4_ASAP7_75t_R``    2          78     6.82
NAND2           ``NAND2x2_ASAP7_75t_R``  2          78     11.37
NOR2            ``NOR2x2_ASAP7_75t_R``   2          78     11.37
buffer          ``BUFx4f_ASAP7_75t_R``   1          39     4.55
2:1 mux (AO22)  ``AO22x2_ASAP7_75t_R``   1          39     5.69
scan flop       ``SDFHx2_ASAP7_75t_R``   1          39     14.78
tie low         ``TIELOx1_ASAP7_75t_R``  1          39     1.71
total                                    10         390    56.29
==============  =======================  =========  =====  ==========

The groups of the same run are divided between the bands as given in
the following table. The reach is the longest Manhattan distance from a bin
that holds logic to the nearest group of its band.

========  ===================  ======  =====  ==========
Band      Placed logic (um2)   Groups  Cells  Reach (um)
========  ===================  ======  =====  ==========
north     179.5                3       30     21.6
slab      2,925.5              17      170    32.4
compute   2,281.6              14      140    21.6
south     810.5                5       50     27.0
========  ===================  ======  =====  ==========

9 Pins and layers
=================

Signal routing uses M2 to M7, and M8 and M9 are left to the chip. The pins
lie on the edges listed in the following table.

==============================================  ======  =====  =========
Ports                                           Edge    Pins   Layers
==============================================  ======  =====  =========
``clk``, ``rst_n``, ``axi_phase``               north   3      M5, M7
feature stream                                  north   258    M5, M7
AXI4-Lite                                       north   107    M5, M7
``test_mode``, ``scan_en``, ``scan_in[15:0]``   north   18     M5, M7
west halo, receive and transmit                 west    132    M4, M6
east halo, receive and transmit                 east    132    M4, M6
records                                         south   66     M5, M7
``scan_out[15:0]``                              south   16     M5, M7
==============================================  ======  =====  =========

The halo pins lie within the height of the slab band. Each west pin is placed
at the height and on the layer of its east counterpart (``west_rx_data[i]``
with ``east_tx_data[i]``), so that two instances abut pin to pin. The 386
north pins need far fewer than the 1,770 M5 tracks of an 85 um edge.

10 Power grid
=============

The grid is built from the M1 and M2 rails and from straps on M5, M6 and M7.
The M7 straps are the block's supply pins, and the chip's M8 straps join them
from above. The M4 supply pins of each SRAM are crossed by M5 straps in a grid
of their own over the macro. The static IR drop stays within 3% of the supply
on each rail at SS, with 2 mW for each slab bank and 4 mW for the weight SRAM.
That is 18.9 mV at 0.63 V, measured from the M7 pins.

11 Clock tree
=============

The clock enters at the middle of the north edge. A trunk on M7 with SLVT
buffers runs south through the channel between the bank columns to the root
of the tree at mid-height, and balanced branches run north and south from
there. The port registers of all four edges hang from branches of equal depth.

The targets of the tree are given in the following table.

================================  =========  =================================
Figure                            Target     Bound
================================  =========  =================================
Insertion delay, ``clk``          300 ps     350 ps at SS
Insertion delay, ``clk_axi``      none       420 ps at SS
Skew                              none       80 ps
Port register spread              25 ps      47 ps about the mean, every corner
================================  =========  =================================

The insertion delay of 300 ps is an estimate. The port register spread is
the distance of any register on a port path from the mean clock arrival of
those registers. Its bound of 47 ps is 5% of the ``clk`` period.

Each SRAM clock pin is driven by a buffer of its own, placed beside the
nearest leaf buffer of the register tree that no gate drives. Up to release
2.0 that buffer was a copy of the leaf, fed from the leaf's input, so the
SRAMs were clocked at the registers' depth, a mean 24 ps after the
registers that launch their inputs. From release 3.0 the buffer copies the
leaf's driver and is fed from that driver's input, one tree level above the
registers. The SRAM inputs then need less hold delay before the macros'
50 ps hold time, and the paths from the SRAM outputs gain the same time
(``runs/speed_grade.rst``, section 2).

Release 2.0 keeps this structure, with the SRAM clock pins on the register
tree, and adds the 586 clock gates of section 7. The placer puts each gate
beside its registers, and the tree builds the branches below it. The
project's clock check measured the tree of run 16 as given in the following
table, in ps.

===========  ======  ========  ======  ====  ==============  ======
Clock        Corner  Earliest  Latest  Skew  Port registers  Spread
===========  ======  ========  ======  ====  ==============  ======
``clk``      SS      272.1     295.5   23.4  848             9.7
``clk_axi``  SS      286.2     290.8   4.5
``clk``      FF      175.2     187.9   12.8
===========  ======  ========  ======  ====  ==============  ======

Release 3.0 keeps the structure with 198 clock gates and the SRAM clocks
one level above the registers. The project's clock check measured its tree
in run 18 as given in the following table, in ps. The tree is the same at
both speed grades.

===========  ======  ========  ======  ====  ==============  ======
Clock        Corner  Earliest  Latest  Skew  Port registers  Spread
===========  ======  ========  ======  ====  ==============  ======
``clk``      SS      274.4     298.3   23.9  880             10.9
``clk_axi``  SS      283.9     291.6   7.6   114             3.9
``clk``      FF      175.8     193.4   17.5  880             4.9
===========  ======  ========  ======  ====  ==============  ======

The tree of release 3.0 has 692 buffers. Sign-off measured a clock latency
of 266.6 ps, a skew of 21.2 ps, a port register skew of 12.2 ps and a clock
slew of 26.6 ps at TT. The text below on release 2.0 gives that release's
figures.

The insertion delay rose from about 251 ps in release 1.2 to 296 ps, within
the bound of 350 ps. The gates add a stage to the branches that they drive,
and the tree is deeper (958 clock buffers against 463). Sign-off measured a
clock latency of 267.5 ps, a skew of 19.3 ps, a port register skew of 8.8 ps
and a clock slew of 29.6 ps at TT.

12 Budgets
==========

The budgets below follow from the targets. External delays count from the
mean clock arrival at the port registers.

12.1 Register to register
-------------------------

A path between two registers of ``clk`` has the period less the setup
uncertainty, less the skew between its clock pins, and less the 5% derate on
data and on the part of the clock path that the two registers do not have in
common. The derivation is given in the following table, in nanoseconds.

=========================================  ===========  ==================  ===========  ==================
Term                                       1.066 GHz,   1.066 GHz,          1.2 GHz,     1.2 GHz,
                                           one branch   distant branches    one branch   distant branches
=========================================  ===========  ==================  ===========  ==================
Period                                     0.938        0.938               0.833        0.833
Setup uncertainty                          -0.028       -0.028              -0.028       -0.028
Skew                                       0            -0.080              0            -0.080
Derate on the separate clock paths         -0.015       -0.030              -0.015       -0.030
Remaining                                  0.895        0.800               0.790        0.695
Divided by 1.05 for the data derate        0.852        0.762               0.752        0.662
Budget (clock to output, logic, setup)     0.85         0.75                0.73         0.65
=========================================  ===========  ==================  ===========  ==================

The clock derate is 5% of about 0.15 ns of separate clock path for each of the
two registers on one branch, and of about 0.30 ns for each of two registers on
distant branches. At 1.2 GHz the budget also leaves room for a setup time
of up to 35 ps within the figure of the last row.

12.2 Port paths
---------------

The internal part of a port path (pin to setup, or clock to pin) gets the
port clock period less the external delay in the constraints and less the
setup uncertainty. The figures are derived in the following table, in
nanoseconds, the first three columns at 1.066 GHz and the last three at
1.2 GHz.

=====================================  ======  ========  ========  ======  ========  ========
Ports                                  Period  External  Internal  Period  External  Internal
=====================================  ======  ========  ========  ======  ========  ========
halo links                             0.938   0.580     0.330     0.833   0.475     0.330
feature stream                         0.938   0.470     0.440     0.833   0.470     0.335
records                                0.938   0.420     0.490     0.833   0.420     0.385
core and test inputs in ``func``       0.938   0.470     0.440     0.833   0.470     0.335
AXI4-Lite                              1.876   0.940     0.908     1.666   0.940     0.698
every port in ``shift``                5.000   2.000     2.972     5.000   2.000     2.972
=====================================  ======  ========  ========  ======  ========  ========

The spread of the port registers about their mean arrival (section 11) comes
out of the internal figure.

12.3 Halo link
--------------

A halo link joins two instances with no logic between them. The whole cycle
is 0.938 - 0.028 = 0.910 ns. The 0.330 ns halo delay of the targets is the
neighbour's share, so each side keeps its own half of the link (clock to pin
at the sender, pin to setup at the receiver) within 0.330 ns::

   external delay = 0.938 - 0.330 - 0.028 = 0.580 ns
   two sides      = 0.330 + 0.330         = 0.660 ns  <  0.910 ns

The constraints set the halo external delays to 0.580 ns at 1.066 GHz and
to 0.833 - 0.330 - 0.028 = 0.475 ns at 1.2 GHz, which is also the figure of
the 1.2 GHz limits. The limits accept 0.580 ns at 1.066 GHz, because a
larger external delay is stricter. Block sign-off then holds
each side to its share, and the 0.250 ns left over covers the difference in
clock arrival between two neighbours. Two copies that each used 0.330 ns as an
external delay could take 0.580 ns each, which needs 1.160 ns across the link.
The two-instance abutment check confirms the link with the timing models.

12.4 Cells
----------

The estimate of about 50,000 placed cells includes about 4,000 hold buffers at
the SRAM inputs. The cells of the routed block of release 1.2 in run 14, of
release 2.0 in run 16 and of release 3.0 in run 18 are given in the
following table, counted as in ``runs/release_2.0.rst``. Placed cells are counted besides fill, decap and taps.

==================================  ==============  ==============  ==============
Cells                               Release 1.2     Release 2.0     Release 3.0
==================================  ==============  ==============  ==============
Synthesized                         36,360          34,055          34,463
Placed                              43,136          40,172          40,008
Hold repair cells                   3,148           788             594
Timing repair buffers               2,446           3,540           3,453
Input port buffers                  455             385             398
Clock tree buffers                  463             958             692
Clock gates inferred by synthesis   0               580             192
Spare cells                         390             340             340
==================================  ==============  ==============  ==============

The rule of section 8.5 gives release 2.0 34 spare groups (3 north, 16 slab,
11 compute and 4 south) of 49.1 um2, 1.03% of the synthesized area. Clock
insertion, skew, the port register spread and the SLVT share are measured by
the project's own scripts (section 13), and the static IR drop by sign-off.

12.5 ECO margins
----------------

The ECO stage (``flow/eco.tcl``) times the routed block on the router's own
extraction with one corner loaded in each session, because the port budgets
take their reference register over all loaded corners. It repairs the
endpoints that fall short of the margins in the following table, first
setup at SS, then hold at FF, then setup at SS again, and from release 3.0
hold at FF again, since the second setup round can move a hold end under
the margin. ASAP7 has one set of
extraction rules, so the maximum RC of SS and the minimum RC of FF are the
same extraction.

==============================  ======  ======  ==============================================
Check                           Corner  Margin  Basis
==============================  ======  ======  ==============================================
Setup                           SS      0 ps    worst slack by the router 20.8 ps, by sign-off
                                                25.7 ps (routed database of run 7)
Hold                            FF      10 ps   slack by the router against sign-off at every
                                                endpoint of release 1.2 (run 14), given below
Slew and capacitance            SS, FF  0       limits of the Liberty and the SDC
==============================  ======  ======  ==============================================

The router reads setup 4.9 ps worse than sign-off, so no setup margin is
kept. Every cell that was placed before the stage stays in place, new and
resized cells are legalized around them, and only the nets whose pins
changed are routed again.

From release 2.0 hold is repaired in this stage, and no hold repair runs
behind the tree or at global route, where estimated wires placed 1,003 cells
at a 0 ps margin against about 750 needed (``runs/hold_repair.rst``). The
setup repairs behind the tree and at global route still pad the hold ends
that their own changes to the clock tree break (39 cells in run 16; 19 and
117 cells in run 18, of release 3.0's 594).

The hold margin rests on the router's hold slack at FF compared with
sign-off's at every endpoint of release 1.2, on the same layout, constraints
and Liberty (``runs/diagnosis_1_2.rst``, section 5). The differences are given
in the following table, in ps. A positive difference is an optimistic
router.

===========================  ======  =====  =====  =====  =====
Endpoints                    Count   Mean   Low    High   99%
===========================  ======  =====  =====  =====  =====
every endpoint               18,385  -1.30  -19.6  +4.70  +2.77
worst 200 by sign-off        200     -0.05  -5.4   +3.71  +2.96
worst 200 by either timer    264     -0.71  -7.0   +3.71  +2.81
release 2.0, every endpoint  18,958  +0.56  -29.9  +8.73  +4.01
release 2.0, worst 200 of    232     +0.94  -1.52  +4.64  +2.99
either timer
release 3.0, every endpoint  18,570  +0.55  -22.2  +7.48  +3.91
release 3.0, worst 200 of    220     +0.66  -1.73  +3.64  +2.90
either timer
===========================  ======  =====  =====  =====  =====

The router is at most 4.7 ps optimistic, at SRAM pins with about 36 ps of
slack, and at most 3.7 ps near the margin. An endpoint that the stage holds
to 10 ps therefore keeps about 6 ps at sign-off, which covers the 4 to 6 ps
by which flat timing of a chip reads hold inside a block below the block
alone. The last two rows repeat the comparison on the layout of run 16
(``make diag-hold-correlation``). Near the margin the router is again at
most 4.6 ps optimistic, and its larger optimism (8.7 ps) lies at endpoints
with over 100 ps of slack. In run 16 the router read 10.1 ps of hold at FF
and sign-off +7.0 ps. The last two rows of release 3.0 come from the layout
of run 17, which run 18 rebuilt byte for byte, timed at 1.2 GHz. Near the
margin the router is at most 3.6 ps optimistic, and it read 10.1 ps of hold
where sign-off read +6.7 ps.

The port budgets set a floor for input hold. The minimum input delay is 0
from the mean clock arrival at the port registers, so with the 5% derates
and the 8 ps uncertainty every input needs about 43 ps of data delay at FF.
From release 2.0 the buffer at each input pin is an ``HB4xp67`` delay cell,
which gives it (42.8 ps measured on ``east_rx_data[5]``).

13 Sign-off configuration
=========================

The sign-off level is ``ovd``. From release 3.0 the one layout is signed off
twice: at 1.2 GHz as ``ovd_1200`` (``signoff/ovd_1200.toml``, which includes
``signoff/ovd_1200.limits.toml`` and names the design file
``design_1200.json``, whose ``clk`` is 0.833 ns) and at 1.066 GHz as
``ovd`` (``signoff/ovd.toml``, which includes ``signoff/ovd.limits.toml``).
The limits hold the clocks, port budgets, routing layers, IR drop, the cell
ceiling and the throughput goal. Each configuration sets ``CLK_PERIOD_PS``
for the functional constraints, 833 or 938, and the shift constraints are
the same at both grades. The level is timed in the modes ``func`` and ``shift``, with
the clocks ``clk`` and ``clk_axi``, at the ASAP7 corners SS, TT and FF. The
macros are ``fakeram_256x64`` and ``fakeram7_64x256``. The throughput goal is
the figure ``bench_cycles_per_voxel * bench_array_width``, at most 220.

Release 2.0 adds the goals in the following table to ``signoff/ovd.toml``.

============================  ==============================  ===============
Figure                        Value                           Bound
============================  ==============================  ===============
``logic_power_mw``            ``power_mw - macro_power_mw``   11.0 at most
``setup_slack_func_SS_ns``    worst setup, ``func``, SS       0.0181 at least
============================  ==============================  ===============

Release 3.0 replaces these goals in both configurations with one goal of
logic energy a cycle, ``logic_energy_pj`` = ``(power_mw - macro_power_mw) *
period_ns``, at most 10.53 pJ (section 1.3). The worst setup is held by the
slack check at each grade.

The ``[frozen]`` table of each configuration holds the ECO stage to new and
resized cells around the cells of the routed database, which keep their
place. Its ``[[rebuilt]]`` entries require the views that the run writes to
equal those committed in ``views/3.0``, which serve both grades.

The SRAM views are typical only (218 ps clock to output, 50 ps setup and
hold), and sign-off times them with a 10% derate. Every timing figure that
depends on them is an estimate.

The project's own scripts cover what the sign-off command does not measure:

* a scan shift simulation through all 16 chains
* a four-state simulation in which no control output is unknown after reset
* clock insertion, skew and the port register spread at SS and FF, at
  each grade
* the SLVT share
* utilization and the floorplan rules (outline, keep-outs, pin sides, macro
  orientation, chains and routing layers)
* the Liberty models against extracted block timing, within 10 ps, at each
  grade's period
* the two-instance abutment check, which joins two ``ovd`` models west to east
  and times the halo links at SS and FF, at each grade's period
* no cell with two inputs on one net (``check-ties``), on the synthesized
  netlist in CI and on the final netlist in ``make signoff``
* the LEF's outline and pins against release 1.2's ``views/1.2/ovd.lef``
  (``check-pins``)
* at most 1,600 hold repair cells in the final netlist (``check-hold-cells``)

Each of the last three was seen to fail on a bad input. ``check-ties``
fails on ``tests/cases/ties/bad.v``, ``check-pins`` on a LEF with one pin
moved by one track (``tests/cases/pins/bad_lef.py``), and ``check-hold-cells``
on release 1.2's final netlist with 3,148.

Flat timing across a hierarchy does not apply, because ``ovd`` is one level
with no block hardened inside it. Its sign-off timing is already flat.

14 Verification
===============

This specification and the bit-exact reference model come before the RTL. The
model is written in Python with NumPy and also writes the test inputs and
expected outputs into ``tests/cases/``. The cases are ``workload`` (instance 2
of 5, ``COL_BASE`` 80, four rows), ``west_edge`` (instance 0),
``east_edge`` (instance 4), ``limits`` and ``small`` (one row).

The self-checking top-level testbench is written from this specification,
independently of the RTL. It models both neighbours, the NPU clock and the
AXI4-Lite master, and it checks every record and every halo word. Its runs are
listed below.

===========================  ==============================================================
Run                          Purpose
===========================  ==============================================================
``test=workload``            sustained frame, throughput figures and activity for power
``test=backpressure``        long random stalls on ``rec_ready`` and feature stream gaps
``test=halo_gaps``           random gaps and readys on both halo links
``test=west_edge``           instance 0, ``WEST_PRESENT`` clear, west readys tied low
``test=east_edge``           instance 4, ``EAST_PRESENT`` clear, east readys tied low
``test=reset_core``          ``rst_n`` alone in mid-traffic, then an access at once
``test=reset_axi``           ``s_axi_aresetn`` alone in mid-traffic, then an access at once
``test=axi_regions``         every region idle and busy, SLVERR cases, ordering rules
``test=axi_phase_stuck``     ``axi_phase`` held high
``test=limits``              rounding ties, saturation, ReLU, extreme shifts and scales, ties
``test=early_neighbour``     halo words offered before the start
``test=tall``                a frame of 130 rows, whose row numbers reach bit 7
===========================  ==============================================================

The testbench checks every record and halo word that a run produces, and the
reset runs check the latencies of section 6.

In release 1.1, ``test=limits`` writes GEOMETRY with ``ROW_COUNT`` 201 and
then 0 after its configuration, both with ``wstrb[1]`` set. It expects SLVERR
and an unchanged read-back for each, and ``REVISION`` 1 with the array width
in INFO, and then runs its frame with the count written before. These checks
report a miss without ending the run, so that on the release 1.0 RTL the frame
starts with ``ROW_COUNT`` 0 and the watchdog ends the run
(``runs/release_1.1_case.rst``). ``test=axi_regions`` writes ``ROW_COUNT``
200, 201, 1 and 0 and reads each back, and it expects SLVERR for each of its
random GEOMETRY writes with an invalid ``ROW_COUNT``. Every run that reads
INFO whole expects ``REVISION`` 1.

An assertion in each halo receiver checks that every word is written to its
bank two edges after it is taken from the link. In every run the AXI4-Lite
master is clocked from the testbench's own model of the NPU clock, and the
testbench asserts that each rising edge of ``clk_axi`` meets it. All runs
together take less than 40 seconds, except ``test=tall``: its frame takes
about 4.5 million cycles, so it is no part of the sign-off bench and its
repeats on the netlists. ``make bench-tall`` writes its case into the build
folder from the reference model and runs it in Verilator on the RTL, in CI.

The workload run prints ``FIGURE cycles_per_voxel`` and ``FIGURE
array_width``. ``cycles_per_voxel`` is the number of ``clk`` cycles from the
first accepted feature beat to the last record of the frame, divided by
``ROW_COUNT * 640``. The goal is::

   cycles_per_voxel * ARRAY_WIDTH <= 220

This allows 216 channel steps a voxel and 1.85% for row changes and pipeline
fill (220 / 216 - 1).

Sign-off repeats the runs on the synthesized and the final netlists, measures
line and branch coverage, and injects mutants. Their results are recorded in
``runs/``. Every figure in this document that is not derived from the targets
is either an estimate, marked as such, or still to be measured.

14.1 Equivalence
----------------

Four proofs tie the netlists to the RTL. The sign-off command reads the final
netlist from the finished DEF, and ``make equivalence-routed`` reads the
netlist that ``flow/finish.tcl`` writes from the same database. The following
table lists the proofs with the figures of run 8.

==============================  ======================  ===========  ==============================================
Proof                           Netlist                 Against      Result
==============================  ======================  ===========  ==============================================
sign-off check ``equiv``        final                   synthesized  8,634 of 8,634 registers, 239 outputs and 865
                                                                     macro inputs proved, register by register
sign-off check ``rtl``          final                   RTL          7,919 of 8,634 registers proved, register by
                                                                     register; 715 of 27,006 compare points rest
                                                                     on 64 random runs of 20,000 cycles
``make equivalence`` (CI)       placed, scan stitched   RTL          proved by the equivalence checker, no point
                                                                     left open
``make equivalence-routed``     routed (``ovd.v``)      RTL          proved by the equivalence checker, no point
(``make signoff``)                                                   left open
==============================  ======================  ===========  ==============================================

The random cycles of the ``rtl`` check cover only the registers whose next
state its proof leaves open. These are the multiplier and adder registers
that synthesis restructures: 384 product and 128 sum bits of the MAC array,
88 product and 17 sum bits of the heads, and 98 partial product bits of
requantize. The equivalence checker does not pair registers one to one, and
it proves both the placed and the routed netlist equal to the RTL with these
registers included, so no part of the routed netlist rests on random cycles
alone. Each power-up state of the netlist is shown to act as some power-up
state of the RTL.

Every proof holds ``scan_en`` and ``test_mode`` at 0 and leaves ``scan_out``
uncompared, so scan shift is covered by the scan shift simulation of section
13. The SRAM macros are compared at their pins in every cycle. The
equivalence checker does not look for glitches on clocks and resets or judge
the crossing between ``clk`` and ``clk_axi``, which are left to sign-off.
Spare cells (section 8.5) stay in the routed netlist for the proof. Nothing
reads them, so they reach no compared point, and a spare cell that a
metal-only change connects is proved with the rest.

15 Compact derivative
=====================

Release 4.0 is a compact derivative of the decoder for chips that need the
same function in less area. It takes release 3.0's RTL, synthesized
netlist, testbench, modes, clocks, ports and both speed grades and lays them
out again in a smaller outline of the same aspect, 3.5:1 with the long
edges west and east, from 65% starting utilization in place of 53%. The one
layout is signed off at 1.2 GHz as ``ovd_compact_1200`` and at 1.066 GHz as
``ovd_compact``, and each configuration includes a locked limits file of
its own name. The top module and the macro keep the name ``ovd``, since a
chip takes one outline or the other. The views and the hand-off manifest
therefore name the outline and the release.

The full-size block keeps the configurations ``ovd_1200`` and ``ovd``, and
it builds at the head of the repository beside the derivative. The two
blocks share the RTL and the synthesized netlist.

15.1 Block settings
-------------------

The two blocks share every stage script. Each block keeps the settings that
set its layout apart in ``flow/blocks/BLOCK``, where the shared scripts read
them, and builds its layout in a folder of its own (``build`` for ``ovd``
and ``build/ovd_compact`` for ``ovd_compact``). The full-size block's
settings are release 3.0's values. The settings are given by stage in the
following table.

==========  ==================  ==========================  ==========================
Stage       Setting             Full-size (``ovd``)         Compact (``ovd_compact``)
==========  ==================  ==========================  ==========================
floorplan   target utilization  0.53                        0.65
floorplan   die size            83.592 x 292.572 um,        73.656 x 257.796 um,
                                frozen at RTL freeze        frozen from the start
floorplan   band plan           20, 175, 75 and 30 of a     section 15.3
                                300 um plan, scaled to
                                the core
floorplan   band density bound  60%                         70%
placement   placement density   0.60                        0.70
ECO         corners and modes   hold at FF, both modes in   hold at SS, TT and FF, one
                                every session               mode a session
==========  ==================  ==========================  ==========================

15.2 Outline
------------

The outline is derived with the formula of section 8.1, the floorplan
script's core margin of 1.08 um and the script's own measure of cell area,
the LEF footprints of the synthesized netlist, as for the full-size block.
By that measure release 3.0's netlist of 34,463 cells has 4,710.4 um2 of
standard cells, which with 7,174.0 um2 of macros gives 11,884.4 um2.
Synthesis reports 4,557.6 um2 of cells from the Liberty areas, which the
outline does not use (doc/design_review.rst, section 8, CD2). The
derivation is given beside the full-size block's in the following table.

==================================  ========================  ============================
Figure                              Full-size (``ovd``)       Compact (``ovd_compact``)
==================================  ========================  ============================
Netlist                             frozen RTL (section 8.4)  release 3.0, 34,463 cells
Standard cells, LEF footprints      5,351.1 um2               4,710.4 um2
Macros                              7,174.0 um2               7,174.0 um2
Starting utilization                53%                       65%
Core area ``A_core``                23,632.2 um2              18,283.7 um2
Die width ``W`` from the formula    83.563 um                 73.669 um
``W`` rounded to two sites          83.592 um                 73.656 um
Die height ``H`` = 3.5 ``W``        292.572 um                257.796 um
Die area                            24,456.7 um2              18,988.2 um2, 22.4% less
Die-area goal of the limits         24,450 to 24,460 um2      18,985 to 18,995 um2
Core                                81.432 x 290.412 um       71.496 x 255.636 um
Core rows of 0.27 um                1,075 rows, 290.250 um    946 rows, 255.420 um
Starting utilization on the rows    53.0%                     65.1%
==================================  ========================  ============================

The derivative's outline is frozen from the start in its floorplan
settings, so a later netlist keeps it.

15.3 Bands
----------

The macros set the height of the slab band. Each column of four banks stands
4 x 42.0 + 3 x 0.096 = 168.3 um tall, as in release 3.0, and leaves 87.1 um
of the 255.42 um of rows for the north, compute and south bands. Release
3.0 gives those bands 120.9 um beside its 169.3 um slab band. The strips
beside the bank columns narrow to (71.50 - 2 x 16.72 - 6) / 2 = 16.0 um,
against 21.0 um in release 3.0. The weight SRAM (33.25 x 46.8 um) stays in
the compute band against the east core edge, with its pins facing west
into the array.

The full-size band plan cannot be scaled to the compact core. Its slab band
would be 175 / 300 x 255.42 = 148.99 um against 168.29 um of bank column,
and the floorplan stage stops there (run on commit ``5a530c3`` with the
full-size scripts at the compact outline). The band plan is therefore a
setting of each block.

The bands are sized from the cells of release 3.0's finished layout (run
18), which holds 5,860.1 um2 of cells, 1.24 times the netlist's LEF area.
The synthesized areas of section 8.2 would undersize them. At a band
density bound ``d`` the formula of section 8.2 becomes::

   h_b = (A_cells,b / d + A_macro,b) / W_core

The heights that it gives on the compact core are listed in the following
table.

========  ==================  ===========  ===========  ===========
Band      Release 3.0 cells   Macros       Height at    Height at
          (um2, run 18)       (um2)        60% (um)     70% (um)
========  ==================  ===========  ===========  ===========
north     384.2               0            9.0          7.7
slab      2,682.1             5,617.9      141.1        132.2
compute   2,128.1             1,556.1      71.4         64.3
south     665.6               0            15.5         13.3
========  ==================  ===========  ===========  ===========

The slab band is set by the bank columns, not by its cells. At 60% the
other three bands need 95.9 um against 87.1 um of rows, so no split holds
every band to the full-size block's bound (doc/design_review.rst,
section 8, CD1). At 70% they need 85.3 um, which fits. The derivative's
band density bound is therefore 70%. Its average density stays near 60%,
because release 3.0's cells fill the free rows, about 9,800 um2 once the
macros with their halos and the trunk channel are taken out, to 60%.

The band plan is given in rows of 0.27 um in the following table, with the
bounds that the floorplan stage prints, the density that each band would
have if it held release 3.0's cells of that band, and the density that the
floorplan check measured on the placed derivative (run 20).

========  =====  ===========  ===============  ===================  ==========
Band      Rows   Height (um)  Bounds (um)      Release 3.0 cells    Placed
========  =====  ===========  ===============  ===================  ==========
north     30     8.10         248.4 to 256.5   66.3%                62.0%
slab      630    170.10       78.3 to 248.4    41.0%                45.3%
compute   238    64.26        14.0 to 78.3     70.0%                64.0%
south     48     12.96        1.1 to 14.0      71.8%                53.5%
total     946    255.42
========  =====  ===========  ===============  ===================  ==========

A band of the plan that is lower than its height at 70% in the table above
holds the bound only if some of its logic is placed in the slab band, whose
strips are far less full. The placement and global-route trial at the
locked outline (``runs/compact.rst``) kept the plan: the placer drew part of
the MAC array and the register file into the strips beside the banks that
they read, and the requantizer and heads from the south band into the
compute band, so the compute band, the fullest, stands 6 points under the
bound. Global routing had no overflow at its end. The floorplan check reads
the band plan and bound from the derivative's outline record.

15.4 Pins
---------

The pins keep the edges, layers and order of release 1.2 (section 9) at new
coordinates. Each west halo pin lies at the height and on the layer of its
east counterpart, so two compact copies abut pin to pin. The halo pins stay
within the slab band, which the bank columns hold at about the height of
release 3.0's. The 386 north pins alternate between M5 and M7, which gives
each layer a pin every 0.368 um of the 73.7 um edge, about 7.7 M5 tracks a
pin.

Every pin moves with the new edges, so the derivative has a pin check of
its own. It compares the pins with release 1.2's edges, layers and order,
and with ``views/4.0`` once those views are committed. The derivative also
has its own abutment check, which joins two compact views west to east.

15.5 Power grid
---------------

The power grid script is shared and finds the macros by query, so the grid
keeps the structure of section 10. It uses the M1 and M2 rails and straps on
M5, M6 and M7 at the same pitches, and the M7 straps are the supply pins.
The same power crosses a shorter grid. The static IR drop is held to 3% a
rail with each grade's SRAM power (section 1.3), 2 mW a bank and 4 mW for
the weight SRAM at 1.066 GHz, and 2.26 mW and 4.51 mW at 1.2 GHz.

15.6 Clock tree
---------------

The clock tree script is shared and finds its objects by query. The clock
enters at the middle of the north edge, and a trunk on M7 runs south down
the 6 um channel between the bank columns to the root at mid-height, as in
section 11. Feature data crosses 258 um of the block instead of 293 um, and
both long edges still reach the banks across the narrower strips. The scan
chains are stitched by the same script, 16 of them as before.

15.7 ECO stage
--------------

Shorter wires and a denser placement are expected to raise the hold repair
at the SRAM inputs and at the feature inputs, whose least hold slack lies
at SS (doc/design_review.rst, section 7). The derivative's ECO stage
therefore times hold at every corner at which sign-off does, and it loads
one mode in each session, so that the port budgets take their
reference register in the mode that is timed. The full-size block keeps
release 3.0's ECO stage, which remains a listed weakness. The
corners and modes of both are given in the following table.

==============================  ==========================  ==========================
Item                            Full-size (``ovd``)         Compact (``ovd_compact``)
==============================  ==========================  ==========================
Hold timed and repaired         FF                          SS, TT and FF
Modes loaded in a session       ``func`` and ``shift``      one, ``func`` or ``shift``
Reference register of the       chosen over both modes      chosen in the mode timed
port budgets
Corners loaded in a hold round  the round's own             the round's own, with SS
                                                            beside FF and TT
Hold padded to                  10 ps                       10 ps, 15 ps with SS
                                                            loaded beside
==============================  ==========================  ==========================

A hold round at FF that sees no setup at SS put its delay cells where setup
at SS had no room for them: in the first trial two cells on ``feat_valid``
left 14 setup misses down to -72.8 ps. With SS loaded beside it, the round
keeps its cells off such paths, but the reference register of the port
budgets is then taken over both corners, and hold at FF read up to 4.2 ps
better than with FF alone. Those rounds therefore pad hold 5 ps above the
10 ps margin. The plan is listed in ``flow/blocks/ovd_compact/eco.mk``.

15.8 Targets
------------

Every target of release 3.0 holds for the derivative at both grades, as
section 1.3 lists them with their basis. The project's own checks of
section 13 run on the derivative's layout at each grade, with its own pin
and abutment checks (section 15.4) and the floorplan check at its own band
plan and bound. The targets that differ are
given in the following table.

=========================  ==========================  ==============================  ==========================
Item                       Full-size (``ovd_1200``,    Compact (``ovd_compact_1200``,  Basis
                           ``ovd``)                    ``ovd_compact``)
=========================  ==========================  ==============================  ==========================
Starting utilization       53%                         65%                             section 15.2
Die area                   24,450 to 24,460 um2        18,985 to 18,995 um2            section 15.2
Outline and pins           those of release 1.2        release 1.2's edges, layers     a chip that takes the
                                                       and order at the compact        compact outline draws a
                                                       outline                         new floorplan
=========================  ==========================  ==============================  ==========================

16 Low-power derivative
=======================

Release 5.0 is a low-power derivative of the decoder for chips that must
cut the power of their decoders. The SRAMs draw 53.13 of release 4.0's
63.29 mW at 1.2 GHz (run 20), and the kit's views charge every macro the
same clock energy in every cycle, whatever its size. The derivative
therefore holds the same three rows of 42 cells in four ``fakeram_256x128``
macros in place of eight ``fakeram_256x64``. It keeps release 4.0's
function (``REVISION`` 1), ports, modes, clocks, constraints files,
testbench, outline (73.656 x 257.796 um) and pins, so a chip takes it in
place of release 4.0. Nothing changes at a port, and doc/interface.rst
holds for all three blocks.

The one layout is signed off at 1.2 GHz as ``ovd_lp_1200`` and at 1.066 GHz
as ``ovd_lp``, and each configuration includes a locked limits file of its
own name. The top module and the macro keep the name ``ovd``. The views and
the hand-off manifest therefore name the release, the outline and the SRAM
set. The full-size block and the compact derivative build at the head of
the repository beside it.

16.1 Memories
-------------

The memory set of the derivative is given in the following table.

=====================  ===================  ==========  ================  ==========================================
Instance               Macro                Words       Footprint (um)    Contents
=====================  ===================  ==========  ================  ==========================================
``u_slab/bank[0..3]``  ``fakeram_256x128``  256 x 128   16.72 x 84.00     three rows of 42 cells, two voxels a word
``u_weights``          ``fakeram7_64x256``  64 x 256    33.25 x 46.80     weights, as in section 4.4
=====================  ===================  ==========  ================  ==========================================

The banks take 4 x 16.72 x 84.00 = 5,617.9 um2, as the eight banks of
release 4.0 do, so the macro area stays 7,174.0 um2. Like
``fakeram_256x64``, the new macro has one read-write port, a read latency
of one cycle, no write mask and typical views only. The kit's behavioural
model of ``fakeram_256x128`` ORs written data into the old word, so the
project has its own model in ``macros/fakeram_256x128.sv``, in which a
write replaces the whole word.

The word address is that of section 4.2. Voxel ``z`` of a cell lies in bank
``(z mod 8) div 2``, in lane ``z mod 2`` at bits ``[64 (z mod 2) +: 64]``.
The voxels that each bank and lane hold are given in the following table,
with the bank number ``z mod 8`` of section 4.2 that the readers and
receivers still use.

====  =================  =================  =======================
Bank  Lane 0, [63:0]     Lane 1, [127:64]   Bank numbers ``z mod 8``
====  =================  =================  =======================
0     ``z`` = 0 and 8    ``z`` = 1 and 9    0 and 1
1     ``z`` = 2 and 10   ``z`` = 3 and 11   2 and 3
2     ``z`` = 4 and 12   ``z`` = 5 and 13   4 and 5
3     ``z`` = 6 and 14   ``z`` = 7 and 15   6 and 7
====  =================  =================  =======================

The half of section 4.2 (``z div 8``) selects the word as before. A 512-bit
slab word is four 128-bit bank words in the order in which the lift holds
it, bits ``[128 b +: 128]`` in bank ``b``, so the lift is unchanged and
writes all four banks at once.

16.2 RTL variant
----------------

The block's design file selects the RTL. The derivative's design files,
``design_lp.json`` (0.938 ns) and ``design_lp_1200.json`` (0.833 ns), list
three files of ``rtl/lp/`` in place of two files of ``rtl/``, as given in
the following table. Every other file, the top module ``ovd``, the
testbench and ``REVISION`` 1 are shared.

===========================  ===========================  ===================================================
Full-size and compact        Low-power derivative         Module
(``design.json``)            (``design_lp*.json``)
===========================  ===========================  ===================================================
``rtl/ovd_slab_bank.sv``     ``rtl/lp/ovd_slab_bank.sv``  one bank, 256 x 128 in place of 256 x 64
``rtl/ovd_slab.sv``          ``rtl/lp/ovd_slab.sv``       four banks, lane selects and arbitration by bank
none                         ``rtl/lp/ovd_halo_pair.sv``  kept even voxel of one halo receiver
===========================  ===========================  ===================================================

The derivative therefore has a synthesized netlist of its own, and its own
coverage, mutants and equivalence proofs. The full-size and compact blocks
keep ``design.json`` and their shared synthesized netlist.

16.3 Halo pair write
--------------------

The macro has no write mask, so a 64-bit halo word cannot be written into
one lane alone. Halo words cross in ``z`` order from 0 to 15
(doc/interface.rst, section 4.1), so the two voxels of a bank word reach
the slab one after the other from the same receiver. Each receiver's
writes therefore pass through a pair register, ``ovd_halo_pair``
(``u_slab.u_west_pair`` and ``u_slab.u_east_pair``), which keeps the even
voxel of the pair. Its register is given in the following table.

==============  ====  ===================  ======================================
Register        Bits  Reset                Loads
==============  ====  ===================  ======================================
``kept_voxel``  64    0, at a core reset   the voxel of every even halo write
==============  ====  ===================  ======================================

The bank word that each halo write puts into its bank is given in the
following table.

=================  ====================  ==================  ==================
Halo write         Bank                  Lane 0, [63:0]      Lane 1, [127:64]
=================  ====================  ==================  ==================
even voxel ``z``   ``(z mod 8) div 2``   the voxel           the voxel
odd voxel ``z``    ``(z mod 8) div 2``   the kept voxel      the voxel
=================  ====================  ==================  ==================

An even write overwrites the odd lane of its word. That lane holds the row
that left the slot, which the window no longer reads, because a receiver
takes a word only once its row slot is free (section 3.5) and the window
reads a halo cell only once its row is complete. The odd write completes
the word before the window can read it. The transmitters read slab columns
1 and 40 only, so no other reader sees the halo columns.

A halo write still takes its bank in its own parity slot, two cycles after
the receiver captures the word and three after the sender's port register,
within the bound of four (doc/interface.rst, section 4.3). The pair
register only selects the write data, and adds no cycle. A core reset
clears the kept voxel, and the next frame starts again at ``z`` = 0,
because every instance of the array is reset and started again together.
An assertion in each pair register (``odd_follows_even``) checks that every
odd voxel directly follows the even voxel of its cell, which has the same
address and a bank number one lower.

The kept voxel sits in the slab's write path, one for each receiver, rather
than in the receivers, so that the receivers and the top stay shared with
the other blocks.

16.4 Reads and arbitration
--------------------------

The window and the halo transmitters keep their 64-bit read ports and the
bank numbers ``z mod 8`` of section 4.2. The slab takes the bank from the
upper two bits of that number and the lane from bit 0. Its read-return
select, which picked one of eight banks, picks one bank and one lane from
the number that it holds for the cycle after the read. The window still
reads one voxel at a time and does not take both lanes of one read for the
planes ``z`` and ``z + 1``, so it too stays shared with the other blocks.

Arbitration is by bank. The priority in the following table holds in every
cycle.

========  ====================  ==================================================
Priority  User                  Access
========  ====================  ==================================================
1         halo write            one bank, in its own parity slot only
2         lift write            all four banks at the same address, while no halo
                                write is made
3         window read           one lane of one bank
4         west transmit read    one lane of one bank
5         east transmit read    one lane of one bank
========  ====================  ==================================================

Two reads of the two lanes of one bank, which lay in two banks before, now
meet, and the read of lower priority waits a cycle. The throughput stays
within the goal of section 14. The workload run of the locked testbench on
the derivative's RTL (commit ``1fc54f0``) measured 54.35 cycles a voxel,
54.35 x 4 = 217.39 against 220, as for release 4.0.

16.5 Power
----------

The kit's views charge every macro 3.36 mW of clock energy at 1.2 GHz and
SS in every cycle, whatever its size, and almost nothing for its data pins.
Sign-off's power adds the fixed power of each macro that the limits give
for the IR drop. For the IR drop a 256 x 128 bank counts as two of the
256 x 64 banks of section 1.1, which gives the figures in the following
table.

=====================  =========  =========  ==========================================
Item                   1.066 GHz  1.2 GHz    Basis
=====================  =========  =========  ==========================================
slab bank, 256 x 128   4 mW       4.52 mW    two 256 x 64 banks, 2 x 2 and 2 x 2.26 mW
weight SRAM            4 mW       4.51 mW    section 1.3
SRAM load, IR drop     20 mW      22.59 mW   four banks and the weight SRAM, as before
=====================  =========  =========  ==========================================

Four fewer macros take about 4 x 3.36 = 13.4 mW of clock energy off the
block at 1.2 GHz, while the IR power over the slab stays the same. The
lane selects and the kept voxels add little logic. The estimate at the
workload at SS and 1.2 GHz is given beside release 4.0's measured figures
(run 20) in the following table.

====================  =====================  =====================
Figure                Release 4.0, run 20    Release 5.0, estimate
====================  =====================  =====================
SRAM macros           9                      5
SRAM power            53.13 mW               39.6 mW
logic power           10.17 mW               about 10.2 mW
power                 63.29 mW               49.8 mW
energy a cycle        52.7 pJ                41.5 pJ
====================  =====================  =====================

The estimate gives about 41.5 pJ a cycle at both grades, against 52.9 pJ
for release 4.0 at 1.066 GHz. The goal of the derivative is the energy of
the whole block a cycle at the workload at SS, ``block_energy_pj`` =
``power_mw * period_ns``, at most 43.5 pJ at both grades. That is 17% below release 4.0, and leaves 2 pJ above the estimate
for the lane selects, the kept voxels and the layout. The logic energy goal
of section 1.3, at most 10.53 pJ, holds beside it. Every SRAM figure is an
estimate, because the views are typical only and give every macro size the
same energy.

16.6 Floorplan
--------------

The derivative shares every stage script with the other two blocks, and its
settings stand in ``flow/blocks/ovd_lp``. The memory set (bank master, bank
count and weight master) is a setting of each block in
``flow/blocks/BLOCK/macros.tcl``, which the floorplan, its check and the
clock tree read. The settings are given beside release 4.0's in the
following table.

==========  ===================  ==================================  ==================================
Stage       Setting              Compact (``ovd_compact``)           Low-power (``ovd_lp``)
==========  ===================  ==================================  ==================================
floorplan   memory set           8 ``fakeram_256x64``,               4 ``fakeram_256x128``,
                                 1 ``fakeram7_64x256``               1 ``fakeram7_64x256``
floorplan   die size             73.656 x 257.796 um                 the same
floorplan   band plan            section 15.3                        the same
floorplan   band density bound   70%                                 70%
placement   placement density    0.70                                0.70
ECO         corners and modes    section 15.7                        the same
==========  ===================  ==================================  ==================================

The banks stand in two columns of two in the slab band, the west column R0
and the east column MY, so that the pins of each bank face its own long
edge. Their places are given in the following table.

========  ===========  ==================  ========================================
Column    Orientation  x (um)              y (um)
========  ===========  ==================  ========================================
west      R0           17.118 to 33.838    79.392 to 163.392, 163.488 to 247.488
east      MY           39.852 to 56.572    79.392 to 163.392, 163.488 to 247.488
========  ===========  ==================  ========================================

A column stands 2 x 84.0 + 0.096 = 168.1 um tall, against 168.3 um in
release 4.0, within the slab band of 170.1 um. The trunk channel between
the columns is 6.014 um wide, and the strips beside them stay about 16.0
um. The weight SRAM keeps its place of section 15.3.

Release 4.0's band plan was the first cut, and the placement and
global-route trial at the locked outline (``runs/low_power.rst``) kept it. The
densities that the floorplan check measured on the placed trial are given
beside those of release 4.0 (run 20) in the following table.

========  =====  ===========  ===============  ==============  ==============
Band      Rows   Height (um)  Bounds (um)      Release 5.0,    Release 4.0,
                                               trial           run 20
========  =====  ===========  ===============  ==============  ==============
north     30     8.10         248.4 to 256.5   61.0%           62.0%
slab      630    170.10       78.3 to 248.4    46.6%           45.3%
compute   238    64.26        14.0 to 78.3     59.6%           64.0%
south     48     12.96        1.1 to 14.0      62.0%           53.5%
========  =====  ===========  ===============  ==============  ==============

Global routing of the same trial is given beside release 4.0's trial 1
(``runs/compact.rst``, section 2) in the following table.

==================================  ========================  ========================
Global route                        Release 5.0, trial        Release 4.0, trial 1
==================================  ========================  ========================
First routes, overflow              2,511 tracks on           3,880 tracks on
                                    2,110 edges               2,398 edges
Final overflow                      0                         0
Die above 100% of fillable tracks   1.1%                      3.2%
Tightest gcell                      118% at (17.1, 165.3)     120% at (50.2, 188.1)
Wire length                         408,933 um                436,077 um
==================================  ========================  ========================

The tightest gcell lies at the west column, between its two banks. The
macros have 816 inputs (4 x 138 + 264) against 856, and each needs the
50 ps hold time of the typical views. On the placed trial 393 of the 816
inputs lay under 50 ps of hold slack at FF, the worst at +3.3 ps, against
564 of 856 and -0.2 ps in release 4.0's trial.

16.7 Pins and power grid
------------------------

The pins are those of release 4.0, equal pin for pin to
``views/4.0/ovd.lef``, and ``check-pins`` holds the derivative to that
view. The halo pins stay within the slab band, and two derivative copies
abut pin to pin as two compact copies do.

The power grid script finds the macros by the block's memory set, so the
grid keeps the structure of section 10, with a grid of its own over each
macro. The static IR drop is held to 3% a rail with the SRAM power of
section 16.5.

16.8 Clock tree
---------------

The clock tree script is shared. It finds the trunk channel between the
columns of the block's bank master, and the trunk runs south on M7 down
that channel to the root at mid-height, as in release 4.0. Each of the five
SRAM clock pins is fed by a buffer of its own one level above the
registers (section 11), against nine in release 4.0. The scan chains are
stitched by the same script, 16 of them.

16.9 ECO stage
--------------

The derivative takes the compact derivative's ECO plan (section 15.7),
listed in ``flow/blocks/ovd_lp/eco.mk``. It times and repairs hold at SS,
TT and FF with one mode a session, and its hold rounds at FF and TT load SS
beside them and pad hold 5 ps above the 10 ps margin.

16.10 Sign-off and verification
-------------------------------

The two sign-off configurations are given in the following table. Both take
the derivative's netlist and layout from ``build/ovd_lp``, name the
project's models of both macros, hold the ECO stage with a ``[frozen]``
table whose start is ``build/ovd_lp/layout/route.def``, and require the
views that a run writes to equal ``views/5.0`` under ``[[rebuilt]]``.

=================  ==========  =========================  ==================================
Configuration      ``clk``     Design file                Limits
=================  ==========  =========================  ==================================
``ovd_lp_1200``    833 ps      ``design_lp_1200.json``    ``signoff/ovd_lp_1200.limits.toml``
``ovd_lp``         938 ps      ``design_lp.json``         ``signoff/ovd_lp.limits.toml``
=================  ==========  =========================  ==================================

The locked testbench runs unchanged on the derivative's RTL and netlists.
The testbench ``tests/bench/ovd_lp_tb.sv`` adds the runs in the following
table to both configurations, for cases of the pair write that the locked
testbench does not reach.

=====================  ===============================================================
Run                    Purpose
=====================  ===============================================================
``test=pair_gap``      a halo column on each link with gaps between the two words of
                       every pair, the pairs of the two receivers overlapping
``test=pair_reset``    a core reset between the two words of a pair, then a new frame
``test=row_complete``  a window read of a halo cell in the first cycle that its row is
                       complete, on the west link, the east link and both
=====================  ===============================================================

The constraints find the SRAM cells that take the 10% derate of their
typical views by query, as every ``fakeram`` cell of the netlist, so the
same files serve all three blocks (doc/design_review.rst, section 9, LP1).
``make signoff`` synthesizes both netlists, builds the three blocks and
runs the six whole sign-offs and the own checks of section 13 on each
block. ``make handoff BLOCK=ovd_lp`` writes the derivative's hand-off set.

16.11 Targets
-------------

Every target of release 4.0 holds for the derivative at both grades, with
the block energy goal beside them. The targets are given in the following
table.

=====================================  ===========================================  ================
Item                                   Target                                       Basis
=====================================  ===========================================  ================
Sign-off                               SIGNOFF PASS in ``func`` and ``shift`` at    section 13
                                       SS, TT and FF, at 833 and 938 ps
Setup and hold uncertainty             28 ps and 8 ps                               section 1.1
Block energy a cycle, workload, SS     43.5 pJ at most                              section 16.5
Logic energy a cycle, workload, SS     10.53 pJ at most                             section 1.3
Clock insertion delay and skew         350 ps (420 ps behind the divider), 80 ps    section 1.1
Port register spread, SS and FF        25 ps                                        section 1.3
SLVT share                             35% of cells at most                         section 1.1
Timing views at SS, TT and FF          within 10 ps of extracted block timing       section 1.1
Abutment of two derivative copies      setup at SS and hold at FF met               section 12.3
Static IR drop                         3% a rail, SRAM load of section 16.5         section 16.5
Hold repair cells                      1,600 at most                                section 1.3
Cells with two inputs on one net       none in the final netlist                    section 1.3
Scan                                   16 chains, each shifted                      section 7
Spare cells                            in every band                                section 8.5
Throughput                             ``cycles_per_voxel * ARRAY_WIDTH`` <= 220    section 14
Die area                               18,985 to 18,995 um2                         section 15.2
Pins                                   equal to ``views/4.0/ovd.lef``               section 16.7
Band density                           70%                                          section 15.3
=====================================  ===========================================  ================

A path that cannot close, or a power goal that the layout cannot reach,
counts as a miss of the derivative, and the released blocks stay as they
are.
