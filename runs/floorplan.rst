==========================
ovd floorplan record
==========================

1 Run
=====

The figures below come from the run in ``build folder run1``,
made on 2026-12-22 from commit 2996599 with ``ARRAY_WIDTH`` 4. It is the
first synthesis of the frozen RTL, and its outline is the one that every
later run keeps.

2 Outline
=========

Synthesis gave 35,887 cells of 5,350.8 um2 beside the nine macros of
7,174.0 um2. At the planned 53% utilization the core needs 23,631.7 um2.
The table gives the outline that the floorplan script derived from these.

============================  ===========================
Item                          Value
============================  ===========================
Die                           83.592 x 292.572 um (3.5:1)
Core                          81.432 x 290.250 um
Core area                     23,635.6 um2
Starting utilization          53.0%
============================  ===========================

3 Bands
=======

Each band keeps its first-cut height, scaled to the core (north 20, slab
175, compute 75 and south 30 of 300 um). A cell counts in the band that
holds its centre after global placement. The synthesized area counts each
of those cells at its synthesized master, and the placed area at its
master after the scan swap and the placer's timing buffers. Density is
taken over the band's area beside the macros.

=======  ======  ========  ========  ========  =======  ========  =======  ========
Band     Height  Area      Macros    Free      Cells    Synth.    Density  Placed
         (um)    (um2)     (um2)     (um2)              (um2)              density
=======  ======  ========  ========  ========  =======  ========  =======  ========
north      19.4     1,576         0     1,576    1,070       166    10.5%     12.4%
slab      169.3    13,787     5,618     8,170   18,003     2,475    30.3%     35.8%
compute    72.6     5,909     1,556     4,353   13,605     1,925    44.2%     49.2%
south      29.0     2,364         0     2,364    5,331       778    32.9%     37.3%
=======  ======  ========  ========  ========  =======  ========  =======  ========

Every band stays under the 60% local density of the plan. The compute band
is the densest, at 49.2% after global placement against the 90% that a
55 um band would have reached, so the fix of the compute band holds.

4 Congestion
============

Global routing after the clock tree and its repair ends with no overflow
on any layer. The table gives the demand on each signal layer.

=====  ========  ========  ======
Layer  Capacity  Demand    Usage
=====  ========  ========  ======
M2      546,067    45,338   8.30%
M3      804,221   159,539  19.84%
M4      593,118    98,246  16.56%
M5      792,904   121,926  15.38%
M6      561,689   109,598  19.51%
M7      579,932   101,961  17.58%
=====  ========  ========  ======

The router names one tightest area, beside the east bank column at
(58.1, 250.8) um, at 115% of what detailed routing can fill, and 1.0% of
the die above 100%. Detailed routing then ended with no violation.

The figures come from these commands::

    python3 flow/checks/band_report.py --def BUILD/layout/global_place.def \
        --netlist BUILD/synth/ovd.synth.v
    grep -A12 'Final congestion' BUILD/layout/logs/route.out
