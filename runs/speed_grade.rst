===========================
1.2 GHz speed grade record
===========================

Release 3.0 closes the release 2.0 function at 1.2 GHz (``clk`` 0.833 ns,
``clk_axi`` 1.666 ns) and signs off the same layout at 1.066 GHz. This
record holds the trial of the release 2.0 sources at 0.833 ns, its
diagnosis by path group, and the three fixes that followed it, each judged
at the layout stage named and by sign-off runs of ``ovd_1200`` limited to
the checks given. Every build below ran synthesis and all layout stages
from its own empty build folder, four or eight router threads, with the
flow of the commit named.

1 Trial at 0.833 ns
===================

Trial A is release 2.0's RTL, cell set and flow (``4b6fbe9``) synthesized
and placed with the constraints of the 1.2 GHz grade (``CLK_PERIOD_PS``
833, commit ``507d699``), with scan flops, clock gates, 5% OCV and 28 ps of
uncertainty in. Synthesis gave 34,901 cells, 8,634 of them registers, and
estimated a clock tree of 167 ps with the clock missed by 49 ps, on the path
from ``u_weights.weight_word[211]`` to ``u_mac_array.product[6][2][14]``.

The placed timing at SS on estimated wires, before any repair and with
ideal clocks, is given by path group in the following table
(``make diag-speed-grade``, ``scripts/diagnosis/speed_grade.tcl``). "Near"
counts the endpoints within 50 ps of the group's worst. Cells, flavours and
the wire share belong to the worst path, from the launching clock pin to the
endpoint.

====================================================  =====  =======  ====  =====  ====  ===  ===  =====
Group                                                 Ends   Worst    Near  Cells  SLVT  LVT  RVT  Wire
====================================================  =====  =======  ====  =====  ====  ===  ===  =====
``u_mac_array.product`` to ``sum``                    147    -1.4     23    22     5     16   1    0.2%
``u_window.operand`` to ``u_mac_array.product``       515    -15.9    33    16     6     7    3    4.0%
``u_window.load_slot_base`` to a slab bank address    64     +81.3    25    15     4     10   1    7.4%
``u_requant.select_value`` to the partial products    130    +7.7     20    16     11    5    0    3.0%
``u_heads.activations`` to ``u_heads.product``        120    +22.7    24    17     2     14   1    0.1%
``u_weights.weight_word`` to ``u_mac_array.product``  512    +25.3    78    16     5     9    2    0.6%
accumulate, ``sum`` to ``accumulator``                256    +22.7    53    18     4     13   1    3.9%
halo receive to slab bank write data                  512    +119.7   34    11     3     0    8    4.6%
feature inputs to ``u_lift.write_data``               512    +9.9     8     3      2     0    1    10.5%
every SRAM input                                      856    +70.0    39    20     13    6    1    6.0%
====================================================  =====  =======  ====  =====  ====  ===  ===  =====

The port groups were timed against their own share of the period (section
10 of the specification) in the following table. The slack is that of the
worst path of the group, so a path that uses its share to the end has 0.

=================  ===========  ===========  ======================================
Ports              Own share    Worst slack  Worst endpoint
=================  ===========  ===========  ======================================
core inputs        335 ps       +58.3 ps     ``u_emit.rec_valid``
feature inputs     335 ps       -14.6 ps     ``u_lift.feat_ready``
``feat_ready``     335 ps       +93.4 ps     port
``rec_ready``      385 ps       -52.3 ps     ``u_emit.popped``
record outputs     385 ps       +148.6 ps    ``rec_valid``
halo inputs        330 ps       -1.8 ps      ``u_east_tx.hold_valid``
halo outputs       330 ps       +97.4 ps     ``east_tx_valid``
AXI4-Lite inputs   698 ps       +178.0 ps    ``u_axi_slave.s_axi_bresp[1]``
AXI4-Lite outputs  698 ps       +454.5 ps    ``s_axi_bresp[1]``
=================  ===========  ===========  ======================================

Two findings follow from the tables. First, a synthesis at 0.833 ns leaves
every register group within 16 ps of the period before any repair. Release
2.0's own layout was repaired to the 0.938 ns period and no further, so it
is no guide to what the netlist can reach. The worst multiplier path has 16
cells, 6 of them SLVT, and almost no wire, so the timing repair behind the
clock tree was expected to close it without the multiplier split of the
plan. Trial A's own clock tree stage did so: the router read no setup miss
after it, and +20.8 ps after global routing.
Second, the worst port path is ``rec_ready``, whose HB4xp67 input buffer
takes 167 ps at SS with its 8.4 fF load. The same repair sizes that buffer,
so no port budget needs a change of structure.

2 Fixes and their runs
======================

Each fix was estimated from the reports above before it was tried. The
runs are listed in the following table, with sign-off's worst setup and
hold at 0.833 ns and its power at the workload, all at SS but hold (every
corner). Logic power is ``power_mw - macro_power_mw``. The hold cells are
the ``hold*`` cells of the finished netlist (``check-hold-cells``).

=====  ===============================================  =====  =======  ======  =====  ======  ========  ==========
Build  Change against the build before                  Gate   Hold     Setup   Hold   Logic   Energy    Sign-off
                                                        bits   cells    (ps)    (ps)   (mW)    (pJ)      checks
=====  ===============================================  =====  =======  ======  =====  ======  ========  ==========
A      release 2.0 flow at 0.833 ns, first whole run    any    836      +8.3    +8.1   11.68   9.73      all but
                                                                                                         electrical
B      scan enable tree repaired free and kept          any    721      +24.6   +7.5   11.73   9.78      slack,
                                                                                                         electrical,
                                                                                                         power
C      B with the SRAM clocks one level up              any    523      +25.3   +8.5   11.70   9.75      the same
G8     B with at least 8 bits behind a clock gate       8      923      +3.9    +7.8   10.89   9.07      the same
G16    B with at least 16 bits                          16     805      +27.0   +8.1   10.04   8.36      the same
G32    B with at least 32 bits                          32     943      +28.4   +7.2   9.83    8.19      the same
G32C   G32 with the SRAM clocks of C                    32     479      +28.0   -7.4   9.81    8.17      slack fails
G64C   64 bits, SRAM clocks of C                        64     ECO      \-      \-     \-      \-        ECO stage
                                                               failed                                    failed
G128C  128 bits, SRAM clocks of C                       128    495      +6.3    +3.6   11.45   9.54      the same
F      C with at least 16 bits                          16     465      +24.2   +2.5   10.12   8.43      slack,
                                                                                                         electrical,
                                                                                                         power, clocks
R      F with ``AO221x2`` barred (release 3.0)          16     594      +26.4   +6.7   10.01   8.34      slack,
                                                                                                         electrical,
                                                                                                         power
=====  ===============================================  =====  =======  ======  =====  ======  ========  ==========

The macro power of the SRAM views is a fixed figure a macro and read
between 53.05 and 53.11 mW in these runs, so logic power is taken from each
run's own ``macro_power_mw``.

Scan enable tree (build A to B). Build A passed every check of sign-off
but ``electrical``: 17 pins of the scan enable tree had 0.356 to 0.362 ns of
slew at SS against 0.32 ns. Setup repair behind the clock tree had cut the
tree's root and half buffers from BUFx12f to BUFx2, since the constraints
hold ``scan_en`` constant and the router's timer gives the tree no slew and
no wires. The place stage now repairs the tree with the enable free and a
20% slew and load margin, and keeps its cells and nets untouched from then
on. Build B passed ``electrical`` with the buffers at BUFx12f.

SRAM clock arrival (build B to C). The hold diagnosis of build A
(``make diag-hold-buffers``) found 353 of its 836 hold cells on SRAM
inputs, where the mean miss before repair was made of the macros' 50 ps
hold time, 8 ps of uncertainty, 14.3 ps of OCV and 24.0 ps of skew: the
SRAMs were clocked later than the registers that launch their inputs,
because each SRAM clock buffer copied a leaf buffer at the registers' depth.
The SRAM inputs had 70 ps of setup slack at placement, and the paths from
the SRAM outputs gain what the clock moves, so the estimate was that one
tree level (a buffer of 20 to 25 ps at FF) would remove most of those cells.
Each SRAM clock buffer now copies its leaf's driver and is fed from that
driver's input. Build C took 523 hold cells against 721, with setup and
hold unchanged within 1 ps.

Clock gate size (builds G8 to G128C). Release 2.0's 580 inferred gates
served about six registers each, and its clock network drew 4.35 mW. The
least number of register bits behind one inferred gate was set in synthesis
and measured by sign-off's power at the workload. Logic power fell from
11.73 mW with no bound to 10.04 mW at 16 bits and 9.83 mW at 32, and rose
again to 11.45 mW at 128 bits, where only 56.8% of the registers stay
behind a gate. The gates and the share of registers behind them were as
follows.

=========  =====  =================
Bound      Gates  Registers behind
=========  =====  =================
none       586    6,917 (80.1%)
8 bits     408    6,767 (78.4%)
16 bits    198    6,627 (76.8%)
32 bits    101    6,572 (76.1%)
64 bits    46     6,084 (70.5%)
128 bits   16     4,908 (56.8%)
=========  =====  =================

The bound of 16 bits is kept. At 32 bits the gain is a further 0.2 mW,
but the larger gated branches arrive later than the mean clock at the port
registers, and with the SRAM clocks of C the feature inputs into
``u_lift.write_data`` missed hold by 7.4 ps at SS, which the ECO stage does
not time. At 64 bits the hold round of the ECO stage broke setup by
10.9 ps and the stage failed. In build F the split of logic power
(``make diag-power``) gives the clock network 3.01 mW against 4.90 mW in
build B, sequential 4.34 against 3.97 mW and combinational 2.77 against
2.87 mW.

Joined inputs (build F to R). The synthesis of build F joined inputs
``A1`` and ``B1`` of three ``AO221x2`` cells on one net, which CI's
``check-ties`` found. ``AO221x2`` is barred with the other complex gates of
``runs/cell_set.rst``, and build R, the layout of release 3.0, has no
joined cell in its synthesized or final netlist.

Multiplier split, pipeline registers and SLVT. The plan's pipeline split
inside the multiplier (about 1,000 registers, one cycle of latency) and any
other RTL change were not needed: the repair behind the tree took every
register group of build R to at least +26 ps on the router's extraction,
and sign-off's worst setup is +26.4 ps. No RTL file changed for release
3.0. The SLVT share is 8.02% of cells in build R (7.44% in release 2.0),
chosen by the repair alone.

3 Build R by path group
=======================

The finished database of build R, timed by the router's timer on its own
extraction at SS, gives the following worst slack by group
(``make diag-speed-grade DIAG_STAGE=finish``). Sign-off's figures are in
``runs/release_3.0.rst``.

====================================================  =======  ====  =====  ====
Group                                                 Worst    Near  Cells  SLVT
====================================================  =======  ====  =====  ====
``u_mac_array.product`` to ``sum``                    +26.9    26    19     10
``u_window.operand`` to ``u_mac_array.product``       +28.0    122   19     10
``u_window.load_slot_base`` to a slab bank address    +47.3    30    15     3
``u_requant.select_value`` to the partial products    +45.8    35    17     9
``u_heads.activations`` to ``u_heads.product``        +47.4    26    14     3
``u_weights.weight_word`` to ``u_mac_array.product``  +50.4    107   17     6
accumulate, ``sum`` to ``accumulator``                +26.0    77    23     14
halo receive to slab bank write data                  +110.2   112   10     5
feature inputs to ``u_lift.write_data``               +71.7    211   3      0
every SRAM input                                      +44.8    58    21     11
====================================================  =======  ====  =====  ====

Hold cells. Of build R's 594 hold cells, 19 were inserted by the setup
repair behind the clock tree, 117 by the setup repair at global routing
(both pad the hold ends that their own changes to the clock tree break,
``RSZ-0032`` in their logs) and 458 by the ECO stage.

4 Layout fixes met on the way
=============================

Two faults of the flow showed only at the new period and were mended as
follows.

- The ECO stage's setup round after the hold round left one hold end at
  7.5 ps, under the 10 ps margin, so the stage failed. A last hold round at
  FF now follows it.
- Detailed routing of one build left two markers (``Lef58EolKeepOut`` on
  M2) where an OAI31xp67 abutted a scan flop, in every pass and with other
  router seeds. The route stage now gives the cells that a violation names a
  site of room on each side and routes their nets again, and the ECO stage
  routes the named nets again without moving cells.

5 What was not run
==================

The layout of release 2.0 was not timed again at 0.833 ns here, and the
multiplier split was not built. Builds G8 to G128C were not taken through
the whole of sign-off, and no run measured the bound of 16 bits together
with a different SRAM clock tap.
