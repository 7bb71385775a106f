===============================
Compact derivative trial record
===============================

Release 4.0 lays release 3.0's synthesized netlist out again at 73.656 x
257.796 um from 65% starting utilization (doc/specification.rst, section
15). This record holds the trials that decided its band plan and its ECO
stage, each from release 3.0's netlist (34,472 instances with the macros)
and with the flow of the commit named, at the 1.2 GHz grade.

1 Full-size scripts at the compact outline
==========================================

Trial 0 ran the release 3.0 scripts (``5a530c3``) with the outline forced to
the compact die (``make layout-floorplan DIE_WIDTH=73.656
DIE_HEIGHT=257.796``, on a build folder of its own). The floorplan scaled
the full-size band plan to the 255.42 um of core rows and stopped at the
bank columns, as the review had found (doc/design_review.rst, section 8,
CD3)::

    core                     71.496 x 255.420 um = 18261.5 um2
    utilization                65.1 %
    band slab                  90.5 to 239.5 um
    FAIL: bank columns of 168.29 um exceed the slab band of 148.99 um

The band plan, starting utilization, band density bound and placement
density became settings of each block in ``flow/blocks/BLOCK`` (``ec4a9c8``).
The full-size block keeps release 3.0's values, and its finished DEF
rebuilt byte-equal to release 3.0's (SHA-256 ``54edc50b...``).

2 Band plan at placement and global route
=========================================

The first compact plan gives the slab band the bank columns and their
halos, and shares the other 87.1 um of rows by release 3.0's finished band
areas at the 70% bound (specification, section 15.3): north 8.10 um, slab
170.10 um, compute 64.26 um and south 12.96 um, with a placement density of
0.70. Trial 1 placed and routed it (``ec4a9c8``, 4 router threads) and the
working build run19 repeated it at 8 threads with the same placement
figures.

The floorplan check of the placed DEF gives the following densities
(``make floorplan-check BLOCK=ovd_compact``). The full-size block's are
given beside them.

========  ============  =========  ============  ============
Band      Compact (um)  Compact    Full-size     Bound
========  ============  =========  ============  ============
north     8.10          62.0%      23.2%         70% (60%)
slab      170.10        45.3%      32.0%         70% (60%)
compute   64.26         64.0%      48.4%         70% (60%)
south     12.96         53.5%      27.6%         70% (60%)
========  ============  =========  ============  ============

Placed utilization is 70.8% of the core with taps, port buffers and scan
(54.6% for the full-size block). The placer moved logic towards the banks
that it reads. By the band report (``flow/checks/band_report.py``) the slab
band holds 2,911 um2 of the placed 5,701 um2 and the compute band 1,938 um2,
against release 3.0's 2,682 and 2,128 um2 of finished cells. By instance
name, 106 um2 of ``u_mac_array`` and 504 um2 of ``u_regs`` lie in the slab
band's strips, while the window planes stay there as in release 3.0 (635
and 648 um2), and the requantizer and heads moved up from the south band
into the compute band (60 and 149 um2 against 106 and 130). No band needed
the 70% bound, and the compute band, the fullest, kept 6 points of it.

.. image:: ../doc/images/ovd_compact_place.png
   :width: 120

The picture is the placed DEF of run19 (``make layout-picture
BLOCK=ovd_compact PICTURE_STAGE=place``, reduced as ``make readme-picture``
reduces its own). Global routing on M2 to M7 had overflow on its first
routes and none at the end. The tightest gcells lie in the east strip
beside the bank columns, where the halo links, the bank inputs and the
clock channel's branches meet.

==================================  ======================  ======================
Global route                        Compact                 Full-size
==================================  ======================  ======================
First routes, overflow              3,880 tracks on         2,136 tracks on
                                    2,398 edges             1,600 edges
Final overflow                      0                       0
Die above 100% of fillable tracks   3.2%                    1.7%
Tightest gcell                      120% at (50.2, 188.1)   119% at (27.4, 207.5)
Wire length                         436,077 um              422,348 um
Detailed routing                    0 violations after      0 violations
                                    6 passes
==================================  ======================  ======================

The placed timing on estimated wires, before repair and with ideal clocks,
is given by path group at both periods in the following table (``make
diag-speed-grade BLOCK=ovd_compact``, with ``CLK_PERIOD_PS=938`` for the
second column). The groups are those of ``runs/speed_grade.rst``.

===================================  =====  =============  =============
Group                                Ends   Worst, 833 ps  Worst, 938 ps
===================================  =====  =============  =============
product to sum                       147    +2.2           +107.2
operand to product                   515    +24.1          +129.1
slot base to bank address            64     +79.1          +184.1
requantize select                    130    -31.0          +74.0
heads product                        120    +26.4          +131.4
weight word to product               512    +2.3           +107.3
accumulate                           256    -22.1          +82.8
halo receive to bank write data      512    +153.5         +258.5
feature inputs to lift               512    +63.1          +168.1
every SRAM input                     856    +57.6          +162.6
===================================  =====  =============  =============

The port groups at 833 ps, each against its own share of the period
(``runs/speed_grade.rst``, section 1), and the SRAM inputs' hold at FF on
the same placement are given in the following table.

==================  ===========  ======================================
Ports               Worst slack  Worst endpoint
==================  ===========  ======================================
core inputs         +20.5 ps     ``u_emit.rec_valid``
feature inputs      -4.8 ps      ``u_lift.row[4]``
``feat_ready``      +136.8 ps    port
``rec_ready``       +22.6 ps     ``u_emit.read_pointer[2]``
record outputs      +212.0 ps    ``rec_data[35]``
halo inputs         +11.6 ps     ``u_east_rx.port_valid``
halo outputs        +108.0 ps    ``east_tx_valid``
AXI4-Lite inputs    +247.7 ps    ``u_axi_slave.host_address[11]``
AXI4-Lite outputs   +448.0 ps    ``s_axi_rdata[31]``
SRAM inputs, hold   -0.2 ps      ``u_slab.bank[4]`` write data, 564 of
at FF                            856 inputs under 50 ps
==================  ===========  ======================================

The two groups short at 833 ps are arithmetic within the compute band and
were met by the repair behind the clock tree (setup +28.1 ps at SS on
extracted wires at route). The feature inputs, 4.8 ps short of their share
before repair, are the worst setup path of the signed-off derivative at
1.2 GHz (+13.8 ps, ``feat_valid`` to ``u_lift.write_address[0]``). The plan
went on to routing unchanged.

3 ECO stage
===========

Trial 1 ran release 3.0's ECO plan (setup at SS, hold at FF, both modes in
each session). Its hold round put 431 buffers in at FF, where setup has
room, and two of them (``hold6744`` at the ``feat_valid`` input and
``hold6705`` in the lift's column logic) took 170 ps from 14 setup paths at
SS that the following setup round could not repair without removing
them::

    feat_valid (in)                        744.23 v
    hold6744/Y (HB3xp67_ASAP7_75t_R)   78.63  822.86 v
    hold6705/Y (HB3xp67_ASAP7_75t_R)   91.23  977.05 v
    u_lift.column[0]$_DFFE_PP_/D             1078.87 ^
    slack (VIOLATED)                          -72.79

The derivative's own plan (``flow/blocks/ovd_compact/eco.mk``) times every
corner and repairs hold at SS, TT and FF, one mode a session, so that the
shift budgets count from a shift reference register. Its hold rounds at FF
and TT load SS as well, so that the repair sees the setup paths at SS. In
trial 2 that left 78 functional and 47 shift ends at FF between 5.8 and
10 ps, under the 10 ps margin: with SS loaded the reference register is
chosen over both corners, and the hold rounds read those ends at or above
10 ps and added nothing. Trial 3 pads hold 5 ps above the margin in a round
with two corners loaded, and passed.

======================================  ===========  ===========  ===========
Figure at the end of the ECO stage      Trial 1      Trial 2      Trial 3
======================================  ===========  ===========  ===========
Plan                                    release 3.0  per mode,    as trial 2,
                                                     SS beside    +5 ps
                                                     FF and TT
Setup, func, SS (ps)                    -72.78       +20.57       +11.23
Hold, func, SS (ps)                     not timed    +10.86       +17.12
Hold, func and shift, TT (ps)           not timed    +11.70       +17.01
Hold, func, FF (ps)                     +10.11       +5.80        +10.67
Hold, shift, FF (ps)                    +10.11       +7.41        +12.28
Cells added                             433          383          959
Result                                  FAIL         FAIL         PASS
======================================  ===========  ===========  ===========

The routed database of every trial had 20 functional and 16 shift ends at
SS under the 10 ps margin (worst -0.41 ps), which release 3.0's plan does
not time. The derivative's plan repairs them.

4 Floorplan check on a band plan that does not fit
==================================================

The floorplan check reads the bands and their bound from the block's
outline record. It was run on the derivative's placed DEF of run19 with a
record whose bands were replaced by the full-size plan scaled to the
compact rows (``tests/cases/floorplan/bad_bands.py``), and failed, as it
must::

    python3 tests/cases/floorplan/bad_bands.py build/ovd_compact/layout/outline.txt bad_bands.txt
    python3 flow/checks/check_floorplan.py --def build/ovd_compact/layout/place.def \
        --outline bad_bands.txt --chains build/ovd_compact/layout/scan_chains.txt --setup flow/setup.tcl

    FAIL  bank band                u_slab.bank[0].u_bank.u_ram y 205.44 to 247.44, slab 90.48 to 239.47
    FAIL  weight SRAM              u_weights.u_ram R0, pins west, east edge at 72.562 (core 72.576), y 22.70 to 69.50
    FAIL  pin sides                732 pins, 32 misplaced east_rx_data[55](M6 73.62 89.23) ...
    6 failed

The variants ``--change gap``, ``missing`` and ``bound`` of the same script
fail the band plan and band density rules. The pin check in its order mode
(``checks/pin_compare.py --placement order``) failed on a LEF with two halo
pins swapped (``tests/cases/pins/bad_lef.py --change swapped``) and passed on
the derivative's LEF, whose 734 pins keep release 1.2's edges, layers and
order with the 132 halo pairs level.
