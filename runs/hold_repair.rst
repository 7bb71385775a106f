======================================
Release 2.0 hold repair at its causes
======================================

Release 1.2 carries 3,148 hold buffers, 7.3% of its placed cells. The
diagnosis of release 1.2 (``runs/diagnosis_1_2.rst``) found 1,794 of them
on scan links (SI pins), 553 on input port paths, 546 on SRAM inputs and
255 between registers, added in two repairs on estimated wires: 1,493
behind the clock tree at a 10 ps margin and 1,655 at global route at a
20 ps margin. The ECO stage, which times the router's extraction, added
none. The router's hold slack at FF lies between 19.6 ps below and 4.7 ps
above sign-off's at every endpoint of release 1.2.

The trials below took the release 2.0 netlist (clock gates and the cell
set of ``runs/cell_set.rst``) through every layout stage to the finished
database, four router threads, each in a build folder of its own, with the
flow files of the working tree and one or more settings changed. The figures
are the count of delay cells named ``hold*`` in the finished DEF and the
ECO report's worst setup at SS and hold at FF on the router's extraction,
before and after the ECO stage.

1 Trials
========

The trials are listed in the order they ran. Margins are in ps.

=====  =======================================  ====  =====  ======  =======  ===============  =====
Trial  Change against the row before            CTS   Route  Chains  Cells    Setup SS         Hold FF
=====  =======================================  ====  =====  ======  =======  ===============  =====
1      release 1.2 flow on the 2.0 netlist      10    20     place   5,000    +34.6            +12.7
mA     route margin 10                          10    10     place   3,121    +34.0            +10.2
mB     tree margin 0                            0     10     place   2,892    +21.0            +10.2
mF     chains by clock leaf, margins of 1       10    20     leaf    3,000    +23.7            +16.3
mG     tree margin 0, route margin 10           0     10     leaf    2,176    +32.7            +10.0
mH     HB1xp67 barred from repair               0     10     leaf    1,720    +22.8            +10.6
mI     HB2xp67 barred too, route margin 0       0     0      leaf    1,687    +15.2            +10.2
mJ     HB4xp67 as the input port buffer         0     0      leaf    1,588    +18.1            +10.1
mK     mJ with HB1xp67 and HB2xp67 free         0     0      leaf    1,977    +35.9            +10.2
mL     no hold repair at global route           0     none   leaf    1,148    +18.3            +10.1
mM     no hold repair behind the tree (kept)    none  none   leaf    788      +27.7            +10.1
mN     mM with BUFx4f input buffers, HB free    none  none   leaf    1,017    +19.0            +10.1
mO     mM with HB1xp67 and HB2xp67 free         none  none   leaf    failed   +30.9            +9.3
=====  =======================================  ====  =====  ======  =======  ===============  =====

Three runs between mB and mF (mC, mD, mE) used a first chain reorder that
followed each chain by its SI nets and stopped at a buffer that placement
repair had put on a long hop. It left chains of 9 to 540 flops with the
rest unstitched, so their figures are discarded. The reorder that was kept
reads the chains from the placement stage's chain file and removes the
buffers left without a load (3 in mF and every later trial).

2 Causes and fixes
==================

Scan links. The chains are stitched by location after global placement,
before the clock tree exists, and with 586 clock gates neighbouring flops
often sit on different branches. The derates of 5% then act on the
branches below their common point. Behind the tree each chain now keeps
its flops and takes them leaf net by leaf net, nearest leaf first
(``reorder_scan_chains`` in ``flow/scan.tcl``). Each chain enters 58 to
116 leaf nets. Delay cells on SI pins fell from 3,501 of 5,000 (trial 1)
to 454 of 2,176 (mG).

Repair on estimated wires. Behind the tree a 0 ps margin still placed
1,003 delay cells (mJ), where the ECO stage on the extracted layout needed
749 in all (mM). The trees and global routes estimate hold pessimistic at
the ends that matter, so the flow calls hold repair only in the ECO stage.
The setup repair behind the tree still mends the hold misses that its own
moves leave: in run 16 it inserted 39 hold cells there. At global route its
setup repair inserted 316 and took the whole repair back, as it ended worse
than it began. The ECO stage added the other 749.

Input ports. The locked budgets give every input a minimum delay of 0 from
the mean clock arrival at the port registers. With the derates and the
uncertainty an input needs about 43 ps of data delay at FF, which the
HB4xp67 gives in the port buffer that each input already has (42.8 ps
measured on ``east_rx_data[5]``), in place of a BUFx4f and a chain.

Small delay cells. HB1xp67 and HB2xp67 give 10 to 16 ps at FF, and repair
strung them in chains of two to four (926 single cells and 504 chains in
mG). With them free, one ECO round left hold misses under the margin (mO),
so they are barred from repair.

3 Margin
========

The ECO stage keeps 10 ps of hold at FF on the router's extraction. The
router reads hold at most 4.7 ps above sign-off (99th percentile 2.8 ps)
over all 18,385 endpoints of release 1.2, and a chip's flat timing reads
hold inside a block 4 to 6 ps below the block alone, so 10 ps is kept.
The figures of run 15 with this flow are in ``runs/release_2.0.rst``.

4 Not checked
=============

The trial figures are the router's. Sign-off timed mM alone (slack and
electrical passed, the worst hold figure is in ``runs/release_2.0.rst``).
Each trial ran once, and the placer and router are deterministic at a
fixed thread count, so no spread was measured.
