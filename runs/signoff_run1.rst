=====================================
First whole sign-off of the routed ovd
=====================================

1 Run
=====

The layout was built to GDS from commit 2996599 in
``build folder run1`` on 2026-12-22, and ``signoff run
signoff/ovd.toml -j 4`` judged it. The run took 2,264 s, and its main
process peaked at 6.6 GB. The verdict was::

    SIGNOFF FAIL ovd (not signed off): 9 passed; failed: gatesim, equiv, rtl,
    crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
    corners, parasitics, slack, electrical; open: mutants, structure, clocks,
    record; not applicable: frozen, rebuilt, levels, faults

2 Findings
==========

Every failed check failed only on its pending row, which had been written
while the flow ended at global placement. Nothing else fails under these
rows, so they were removed. Four checks held real misses.

=============  ============================================================  ==========================
Check          Report line                                                   Action
=============  ============================================================  ==========================
structure      4 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1],  listed under [[allow]]
               s_axi_awaddr[0], s_axi_awaddr[1]
clocks         slew/func/TT 84.097 ps (at most 60),                          flow fixed, section 3
               u_west_tx.hold_data[59]$_DFFE_PP_/CLK; 95 of 8634 pins over
mutants        with no mutant on, run test=workload does not pass on the     kept pending (RTL)
               RTL as Yosys reads it: record 0 is class 12, expected 7
record         runs/signoff.csv has no row for ovd                           next run with --record
=============  ============================================================  ==========================

The address bits [1:0] are ignored by the interface, so their inputs are
unread by design and the entry names them with that reason.

The mutants run fails before any mutant is planted, on the RTL as the
sign-off's own Yosys reads it, while the testbench passes on the RTL in
Verilator and on both netlists. That lies in the RTL or its reading, and
the row stays pending with its figure.

3 Clock slew at the SRAM leaves
===============================

The 95 clock pins over 60 ps hang from four leaf buffers. Each of them is
the leaf that the clock step joined to an SRAM clock pin after the tree was
built, so one BUFx4f drove 24 registers and an SRAM pin up to 12.4 um away.
The table gives the worst slew at typical on each such leaf, read from the
routed database with the sign-off parasitics.

===============================  ======  ==========  ========
Leaf net                         Pins    Worst (ps)  SRAM
===============================  ======  ==========  ========
clknet_leaf_149_clock_trunk3604  24      84.2        bank 2
clknet_leaf_141_clock_trunk3604  23      81.0        bank 6
clknet_leaf_178_clock_trunk3604  24      80.0        bank 5
clknet_leaf_182_clock_trunk3604  24      76.1        bank 4
===============================  ======  ==========  ========

The clock step now gives each SRAM clock pin a buffer of its own, of the
leaf's master and beside it, fed from the leaf's input net. The SRAM stays
at the registers' depth of the tree, and the leaves keep their own load.

4 Figures
=========

The table gives the main figures of the run, from its report.

==========================  =========
Figure                      run1
==========================  =========
Setup slack, func SS        +26.9 ps
Hold slack, func FF         +3.8 ps
Hold slack, shift FF        +3.8 ps
Port register spread, SS    33.0 ps
Clock slew at TT            84.1 ps
Placed cells                42,714
Cell area                   6,555.1 um2
Utilization                 58.3%
Router violations           0
DRC violations              0
Static IR drop              0.59%
Power (workload)            59.0 mW
==========================  =========

Both SRAM views are typical only, so the slack figures that touch them are
estimates.
