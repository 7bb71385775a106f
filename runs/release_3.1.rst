=================================
Releases 3.1, 4.1 and 5.1 record
=================================

Releases 3.1, 4.1 and 5.1 are the full-size block, the compact derivative
and the low-power derivative with one repair of the AXI4-Lite slave. Each
is synthesized and laid out again at its outline and pins, and signed off
at 1.2 GHz and at 1.066 GHz. Their sources are commit ``ce8534c``.

1 Cause and repair
==================

The slave cleared its three readys only from ``core_active``, which the
register file registers from the first core reset stage. ``core_active``
falls at E0+1, and the slave samples it at the next ``clk_axi`` edge (E0+2
or E0+3), so the readys stayed high one ``clk_axi`` edge after the core
logic had entered reset. An access that completed at that edge was taken
and answered SLVERR as cut off, and a START offered in the first
``clk_axi`` cycle after a one-cycle reset with E0 at an odd edge was
refused. The requirements allow no transfer into logic in reset.

The ready registers now also clear from the core's port reset term
(``rst_n`` and the first reset stage), which already clears the core ports'
handshake registers. The readys are low from the first ``clk_axi`` edge at
or after E0, and return from the first ``clk_axi`` edge after R0+3 as
before (commit ``709c57a``, doc/specification.rst, section 6.1).

The updated testbench allows no access from E0+2 to R0+2 in the run
``reset_core``, and adds resets of one and four cycles from an edge of each
parity with an INFO read and a START offered around them. On the previous
RTL it failed at clk edge 274948 with a read accepted at E0+2. On the
repaired RTL it passes, and the four resets gave::

    bench: reset of 1 cycles at E0 274946, read accepted at E0+8, start at R0+7
    bench: reset of 4 cycles at E0 315664, read accepted at E0+10, start at R0+6
    bench: reset of 1 cycles at E0 356383, read accepted at E0+7, start at R0+6
    bench: reset of 4 cycles at E0 397099, read accepted at E0+11, start at R0+7

2 Two faults found on the way
=============================

The first synthesis of the repaired RTL joined ``A1`` and ``A2`` of one
``AO222x2`` on one net in the shared netlist and in the low-power netlist.
CI's ``check-ties`` and ``lp-check-ties`` failed on it, as they must.
``AO222x2`` is barred since (commit ``c78ebfd``, ``runs/cell_set.rst``).
The layouts of that first synthesis were dropped.

On the layouts of ``c78ebfd`` both compact sign-offs failed ``electrical``
with 29 checks passed. One leaf of the scan enable tree,
``scan_enable_leaf_775036`` (``BUFx4f``, 33 loads spread over 55 x 138 um),
drove ``u_regs.u_requant_gate.u_cell/SE`` at 322.4 ps at SS against the
limit of 320 ps::

    electrical  slew/func/SS   1 pins over; worst u_regs.u_requant_gate.u_cell/SE 0.3224 ns (at most 0.32)

The constraints hold ``scan_en`` constant, so the ECO stage's repair saw
no slew on the tree, and the 20% margin of the repair at placement was the
only guard. The first setup round of the ECO stage now times the tree with
the enable free and sizes up every tree buffer whose loads reach 90% of
the limit (commit ``f30447a``). In the compact layout it sized the leaf to
``BUFx6f`` (315.1 ps on the router's extraction before, 236.6 ps after).
No leaf of the full-size or low-power layout reaches 233 ps, and their
finished DEFs stayed byte-equal.

3 Runs
======

Run 23 was the working build. ``make signoff SIGNOFF_FLAGS=--record`` on
commit ``2c391c4`` signed off the full-size and low-power blocks, with
every own check passed, and gave the compact failure of section 2. On
commit ``acfabd8``, ``make signoff-block BLOCK=ovd_compact
SIGNOFF_FLAGS=--record`` signed off the repaired compact layout, again with
every own check passed. ``runs/signoff.csv`` holds the figures of these
runs.

Run 24 is the release run. From a clean clone of ``ce8534c`` beside the
locked files, with an empty build folder and eight router threads, the
following commands ran in turn::

   make signoff THREADS=8 LAYOUT_THREADS=8 SIGNOFF_FLAGS=--release
   make handoff THREADS=8
   make handoff THREADS=8 BLOCK=ovd_compact
   make handoff THREADS=8 BLOCK=ovd_lp

``SIGNOFF_FLAGS=--release`` makes each of the six whole sign-offs a release
run. ``make signoff`` exited 0 after 124 minutes. Sign-off gave SIGNOFF PASS
with ``--release`` for all six configurations, each with 31 checks passed,
lock and record included. Antenna (the kit has no antenna rules), levels
and faults were not applicable. All 41 own checks of the three blocks
passed, and the views written from sign-off's extraction equal
``views/3.1``, ``views/4.1`` and ``views/5.1``. The last lines of the six
sign-offs were::

    SIGNOFF PASS ovd_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_compact_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_lp_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_lp: 31 passed; not applicable: antenna, levels, faults

The finished DEFs of run 24 equal those of run 23, with the SHA-256 sums
given in the following table.

==========  ====================================================================
Block       SHA-256 of ``finish.def``
==========  ====================================================================
full-size   ``e33a2da8f20dd92fa6a5abe32f2c7ee31e6d6802f64406debc8c153ab983ac1a``
compact     ``efe28108b1e8183587ab70f10b6a4a0b37bf6f675683da5465e8216876d833c3``
low-power   ``98330fc78f5ada9c2942c33ba9f7a04699945adeba094c1445ff7190550ce05c``
==========  ====================================================================

``make handoff`` exited 0 for each block. Each set holds 20 files and a
manifest that names the release (3.1, 4.1 or 5.1), the outline, the SRAM
set, commit ``ce8534c`` and run 24, and each block's 12 stand-alone
constraints files agree with the committed constraints at every port, with
a largest difference of 0.0049 ps. The README's picture was drawn from run 24's three finished
layouts (``make readme-picture``).

4 Figures against releases 3.0, 4.0 and 5.0
===========================================

The figures of each block at 1.2 GHz are given in the following table
against the release before, from run 24 and from runs 18, 20 and 22.
Timing is sign-off's on its own extraction, at SS for setup and at every
corner for hold. Figures that rest on the typical-only SRAM views, power
and energy among them, are estimates.

===================================  =========  =========  =========  =========  =========  =========
Figure                               3.0        3.1        4.0        4.1        5.0        5.1
===================================  =========  =========  =========  =========  =========  =========
Worst setup, ``func``, SS (ps)       +26.4      +21.5      +13.8      +0.7       +24.2      +12.5
Worst setup at 1.066 GHz (ps)        +37.0      +41.4      +36.8      +28.1      +33.0      +35.9
Worst hold, every corner (ps)        +6.7       +8.2       +10.5      +12.6      +11.5      +13.1
Power at the workload (mW)           63.12      63.20      63.29      63.24      49.44      49.48
Logic energy a cycle (pJ)            8.35       8.42       8.47       8.42       8.15       8.12
Block energy a cycle (pJ)            52.58      52.65      52.7       52.68      41.18      41.22
Static IR drop, worst rail           0.58%      0.64%      1.01%      0.86%      0.89%      0.64%
Clock insertion ``clk``, SS (ps)     298.3      303.6      293.9      308.6      285.8      267.7
Clock skew ``clk``, SS (ps)          23.9       27.4       30.8       37.6       34.1       16.2
Port register spread, SS (ps)        10.9       16.0       21.2       24.5       18.3       7.5
Views against extraction, SS (ps)    6.3        7.2        9.5        5.8        6.0        6.5
Abutment setup, SS (ps)              +316.0     +345.0     +335.1     +346.0     +314.8     +355.9
Abutment hold, FF (ps)               +50.1      +45.1      +48.5      +48.6      +55.1      +53.6
SLVT share                           8.02%      8.97%      8.12%      9.40%      7.80%      6.94%
Placed cells                         40,008     40,255     40,657     40,843     40,434     40,282
Hold repair cells (bound 1,600)      594        723        1,105      1,287      861        790
===================================  =========  =========  =========  =========  =========  =========

The repair adds one term to the clear condition of three registers.
The differences in the table come from new layouts of new netlists, and
each figure meets its target. Setup of release 4.1 at 1.2 GHz fell to
+0.7 ps, on the path from ``rst_n`` to ``u_emit.rec_valid``. Its route
stage left hold at -27.7 ps at SS on a scan hop in ``u_west_tx``, and the
1,267 cells of its hold repair took setup from +14.4 to +2.3 ps by the
router's timer. The full-size block's IR drop rose from 0.58% to 0.64% and
its abutment hold fell from +50.1 to +45.1 ps, which a chip must allow for
(doc/integration.rst, section 12.2). The release 3.0, 4.0 and 5.0 figures
come from runs 18, 20 and 22, and the 3.0 block energy is its power times
the period.

5 Not checked
=============

The repair was simulated in the locked testbench on the RTL, the
synthesized and the final netlists of all three blocks (sign-off's bench
and gate-level checks). A row of instances
of mixed releases, such as 4.0 beside 4.1, was not checked by the abutment
check, which joins two copies of one layout. The ECO stage's scan enable
rule was seen to act on one leaf only, and its 90% bound is not derived
from a spread of extraction results.
