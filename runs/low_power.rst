=================================
Low-power derivative trial record
=================================

Release 5.0 holds the slab in four ``fakeram_256x128`` banks in place of
eight ``fakeram_256x64`` at release 4.0's outline and pins
(doc/specification.rst, section 16). This record holds the trial that
decided its band plan, from the derivative's own netlist at the 1.2 GHz
grade, with the flow of commit ``1fc54f0`` and 8 router threads in the
working build folder.

1 Synthesis
===========

The derivative's RTL differs from release 4.0's in the slab, its bank
wrapper and the two pair registers. Both netlists were synthesized at
0.833 ns (``make synth`` and ``make synth BLOCK=ovd_lp``). The following
table compares them.

=================================  ==============  ==============
Figure                             Release 4.0     Low-power
=================================  ==============  ==============
Instances, macros included         34,472          34,709
Registers                          8,634           8,762
Liberty area (um2)                 11,731.6        11,777.9
LEF footprint of the cells (um2)   4,710.4         4,756.7
LEF footprint of the macros (um2)  7,174.0         7,174.0
Estimated slack at 833 ps (ps)     +2              +4
=================================  ==============  ==============

The 128 new registers are the two kept voxels. The four banks write 128
bits each, so the slab's write multiplexers are as wide as before, and its
read-return select picks a bank and a lane where it picked one of eight
banks. The outline is release 4.0's, frozen, so the floorplan reports a
start of 65.3% from the new footprint.

2 Placement and global route at release 4.0's band plan
=======================================================

The first cut is release 4.0's band plan and settings: north 8.10 um, slab
170.10 um, compute 64.26 um and south 12.96 um at a band density bound of
70% and a placement density of 0.70. A bank column of two 84.0 um banks is
168.1 um tall and stands in the slab band as release 4.0's column of four
did. The floorplan check of the placed DEF gives the following densities
(``make floorplan-check BLOCK=ovd_lp``).

========  ============  =========  ============  =======
Band      Height (um)   Low-power  Release 4.0   Bound
========  ============  =========  ============  =======
north     8.10          61.0%      62.0%         70%
slab      170.10        46.6%      45.3%         70%
compute   64.26         59.6%      64.0%         70%
south     12.96         62.0%      53.5%         70%
========  ============  =========  ============  =======

Placed utilization is 71.0% of the core with taps, port buffers and scan
(70.8% in release 4.0). The compute band lost 4.4 points and the south band
gained 8.5, and no band came within 8 points of the bound.

.. image:: ../doc/images/ovd_lp_place.png
   :width: 120

The picture is the placed DEF (``make layout-picture BLOCK=ovd_lp
PICTURE_STAGE=place``, reduced to 655 pixels in height as the other
records' pictures). Global routing on M2 to M7 ended with no overflow. The
tightest gcell lies in the west strip between the two banks of the column,
where the bank pins of both banks meet the halo links.

==================================  ======================  ======================
Global route                        Low-power               Release 4.0
==================================  ======================  ======================
First routes, overflow              2,511 tracks on         3,880 tracks on
                                    2,110 edges             2,398 edges
Final overflow                      0                       0
Die above 100% of fillable tracks   1.1%                    3.2%
Tightest gcell                      118% at (17.1, 165.3)   120% at (50.2, 188.1)
Wire length                         408,933 um              436,077 um
Detailed routing                    0 violations            0 violations
==================================  ======================  ======================

The placed timing on estimated wires, before repair and with ideal clocks,
is given by path group at both periods in the following table (``make
diag-speed-grade BLOCK=ovd_lp``, and with ``CLK_PERIOD_PS=938`` for the
second column). Release 4.0's figures at 833 ps are from
``runs/compact.rst``, section 2.

===================================  =====  =============  =============  ==============
Group                                Ends   Worst, 833 ps  Worst, 938 ps  Release 4.0,
                                                                          833 ps
===================================  =====  =============  =============  ==============
product to sum                       147    -16.2          +88.8          +2.2
operand to product                   515    +19.5          +124.5         +24.1
slot base to bank address            32     +91.5          +196.5         +79.1
requantize select                    130    +28.9          +133.9         -31.0
heads product                        120    +26.5          +131.5         +26.4
weight word to product               512    -2.6           +102.4         +2.3
accumulate                           256    +29.9          +134.9         -22.1
halo receive to bank write data      512    +152.2         +257.2         +153.5
feature inputs to lift               512    +67.0          +172.0         +63.1
every SRAM input                     816    +66.7          +171.7         +57.6
===================================  =====  =============  =============  ==============

The port groups at 833 ps against their own shares, and the SRAM inputs'
hold at FF on the same placement, are given in the following table.

==================  ===========  ======================================
Ports               Worst slack  Worst endpoint
==================  ===========  ======================================
core inputs         -79.9 ps     ``u_emit.rec_valid`` from ``rst_n``
feature inputs      +1.7 ps      ``u_lift.feat_ready``
``feat_ready``      +182.3 ps    port
``rec_ready``       +33.9 ps     ``u_emit.read_pointer[0]``
record outputs      +167.7 ps    ``rec_data[60]``
halo inputs         +42.1 ps     ``u_east_tx.hold_valid``
halo outputs        +98.2 ps     ``east_rx_ready``
AXI4-Lite inputs    +212.2 ps    ``u_axi_slave.s_axi_bresp[1]``
AXI4-Lite outputs   +449.1 ps    ``s_axi_bresp[0]``
SRAM inputs, hold   +3.3 ps      ``u_slab.bank[0]`` write data, 393 of
at FF                            816 inputs under 50 ps
==================  ===========  ======================================

The groups short at 833 ps are arithmetic in the compute band, 16.2 ps and
2.6 ps, and the synchronous reset into the record valid register, which
crosses the compute band from the north pin through a 161 ps input delay
cell. The repair behind the clock tree met all three (setup +21.0 ps at SS
on the router's extraction at the end of the ECO stage). The SRAM inputs
under 50 ps of hold fell from 564 of 856 to 393 of 816.

3 Decision and sign-off of the trial
====================================

Release 4.0's band plan holds every band at least 8 points under the bound,
routes with no overflow and less congestion than release 4.0, and its
placed misses are of the kind that the repair met in release 4.0. The band
plan, density bound, placement density and ECO plan therefore stay those
of release 4.0 (``flow/blocks/ovd_lp``). No other plan was routed.

The trial's finished layout was signed off at 1.2 GHz (``signoff run
signoff/ovd_lp_1200.toml --out build/signoff/lp_trial1``). It passed 29
checks and failed only ``rebuilt``, because ``views/5.0`` did not exist
yet, and ``record``, because ``runs/signoff.csv`` had no row of the
derivative. Its main figures follow::

    setup_slack_ns=0.024153 hold_slack_ns=0.011495 power_mw=49.44
    macro_power_mw=39.656 block_energy_pj=41.183 logic_energy_pj=8.1498
    clock_latency_ns=0.24368 clock_skew_ns=0.032294 port_skew_ns=0.022247
    ir_drop_pct=0.8935 placed_cells=40434 cells_added=711
    SIGNOFF FAIL ovd_lp_1200 (not signed off): 29 passed; failed: rebuilt, record

4 Constraints and checks on three memory sets
=============================================

Both constraints files find the SRAM cells that take the 10% derate of
their typical-only views by query, from the masters of the netlist's
``fakeram`` instances. The derated cells of each netlist were listed with
``scripts/diagnosis/sram_derate.tcl`` (``sta`` with ``NETLIST``,
``SRAM_MACROS`` and ``CLK_PERIOD_PS=833`` as make sets them), which counts
the macro instances separately by the Liberty ``is_memory`` attribute::

    full-size and compact   sram-derate: 9 instances derated, masters fakeram7_64x256 fakeram_256x64
                            sram-derate: 9 macro instances in the netlist
    low-power               sram-derate: 5 instances derated, masters fakeram7_64x256 fakeram_256x128
                            sram-derate: 5 macro instances in the netlist

With the new constraints the full-size synthesized netlist is byte-equal to
release 4.0's, and the full-size and compact finished DEFs rebuilt
byte-equal to releases 3.0 and 4.0 (SHA-256 ``54edc50b...5d0c`` and
``8b4a54f0...ef3b``).

The floorplan check reads the block's memory set from
``flow/blocks/BLOCK/macros.tcl``. Run on the derivative's placed DEF with
the full-size block's memory set, it failed, as it must::

    python3 flow/checks/check_floorplan.py --def build/ovd_lp/layout/place.def \
        --outline build/ovd_lp/layout/outline.txt --macros flow/blocks/ovd/macros.tcl \
        --chains build/ovd_lp/layout/scan_chains.txt --setup flow/setup.tcl

    FAIL  macro count              0 slab banks of fakeram_256x64 against 8, 1 weight SRAM, other macros fakeram_256x128
    FAIL  band density             slab     71.3% of 12161 um2 beside the macros, bound 70%
    FAIL  bank columns             0 west, 0 east
    3 failed

With its own memory set it passed every rule, and so did the full-size
block's placed DEF with its own.
