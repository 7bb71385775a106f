===========================
Release 1.2: release run 14
===========================

1 Change
========

Release 1.2 is release 1.1 (commit ``2b199b6``) with the same logic and a
metal-only change on its finished database. Synthesis had tied two or three
inputs of one cell to one net on 76 paths between a port and its first or
last register. The router's timer, and so its views, time such cells apart
from OpenSTA, sign-off's timer, which made the views of releases 1.0 and 1.1
miss the 10 ps agreement with extracted timing at seven AXI4-Lite inputs
(17.6 ps at SS). The change moves one input of every such pair to a constant
from a spare cell. The views are also written with the model writer's output
load bounded at the 10 fF of sign-off, which removes a second offset of up to
10.4 ps at the handshake inputs. The diagnosis is ``runs/view_diagnosis.rst``.

Release 1.2 is commit ``03ed887``. Run 14 started from a clean clone of that
commit with an empty build folder on 2026-12-23 and ran, in order:

1. ``make signoff THREADS=10 LAYOUT_THREADS=8``, which rebuilds release 1.0,
   applies the change of release 1.1 and then that of release 1.2, and signs
   off all three configurations;
2. ``signoff run signoff/ovd_1_2.toml -D build=build -j 10 --release --out
   build/signoff/release_1_2`` on the same build;
3. ``make handoff RELEASE=1.2``, then ``RELEASE=1.1`` and 1.0.

Run 13 was the same sequence on commit ``0992de9``. It gave the verdicts and
figures below, but its hand-off manifest of release 1.2 named the changed
layers as those from release 1.0, where the comparison is with release 1.1.
Commit ``03ed887`` corrects that line, with a base release given to
``scripts/handoff_manifest`` by the hand-off rule, and changes nothing else
that a build reads.

Run 12 was release 1.2 built in a working tree on a rebuild of releases 1.0
and 1.1, whose netlists carried the sums of their manifests. It wrote the
views that ``make eco12-commit-views`` copied to ``views/1.2`` (commit
``e100f0b``) and, with ``--record``, the ``ovd_1_2`` rows of
``runs/signoff.csv``. Its first sign-off run, before the views were
committed, failed on ``rebuilt`` and ``record`` alone; the run with
``--record`` gave SIGNOFF PASS with 30 checks.

2 Verdicts
==========

The verdicts were::

   make signoff, ovd (1.0):       SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults
   make signoff, ovd_1_1 (1.1):   SIGNOFF PASS ovd_1_1: 31 passed; not applicable: antenna, levels, faults
   make signoff, ovd_1_2 (1.2):   SIGNOFF PASS ovd_1_2: 31 passed; not applicable: antenna, levels, faults
   signoff --release, ovd_1_2:    SIGNOFF PASS ovd_1_2: 31 passed; not applicable: antenna, levels, faults

``make signoff`` exited 2 because the own check ``check-views`` failed for
releases 1.0 and 1.1, whose released views it times, as listed in
``signoff/pending``. In the release 1.2 run the ``rebuilt`` check (4 of 4,
``views/1.2``), ``frozen`` (4 of 4 against the finished release 1.1 DEF),
``goals`` (7 of 7, with no cell added, removed, moved or resized) and
``record`` (21 of 21, against run 12's rows) passed. The own checks of each
release::

   release 1.0                  release 1.1                  release 1.2
   PASS views from extraction   PASS views from extraction   PASS views from extraction
   PASS check-clocks            PASS check-clocks            PASS check-clocks
   PASS check-vt                PASS check-vt                PASS check-vt
   PASS check-xprop             PASS check-xprop             PASS check-xprop
   PASS check-scan              PASS check-scan              PASS check-scan
   PASS check-abutment          PASS check-abutment          PASS check-abutment
   FAIL check-views             FAIL check-views             PASS check-views
   PASS floorplan-check         PASS eco-equivalence-routed  PASS eco12-equivalence-routed
   PASS equivalence-routed      PASS eco-compare             PASS eco12-compare
                                PASS eco-paths               PASS eco12-ties
                                PASS eco-base-check          PASS eco12-paths
                                                             PASS eco12-base-check

3 Views
=======

``check-views`` on ``views/1.2`` gave the worst figures below, view less
block in picoseconds, with releases 1.0 and 1.1 against them in the same
run::

   corner  release 1.0 and 1.1           release 1.2
   SS      hold 17.6 s_axi_wdata[21]     hold 6.3 s_axi_arvalid     PASS
           setup 13.2 s_axi_awvalid      setup 0.6 east_rx_valid
   TT      hold 12.4 s_axi_wdata[21]     hold 4.0 s_axi_arvalid     PASS
           setup 7.8 s_axi_wdata[21]     setup 0.4 west_tx_ready
   FF      hold 9.6 s_axi_wdata[21]      hold 2.8 s_axi_arvalid     PASS
           setup 5.6 s_axi_wdata[21]     setup 0.3 s_axi_arvalid

Outputs agree within 1.5 ps in all three releases. The seven inputs that
missed are within 0.4 ps in release 1.2 at every corner but the hold of
``s_axi_arvalid``, whose path meets a tied pair off its own path (section 4
of ``runs/view_diagnosis.rst``). The abutment check on the release 1.2 views
gave setup +439.5 ps (``eastbound_valid``, SS) and hold +52.0 ps
(``eastbound_data``, FF), against +435.0 ps and +52.0 ps on the release 1.1
views.

4 The base is release 1.1
=========================

``make eco12-base-check`` wrote the netlist with supply pins from the
rebuilt finished release 1.1 database and compared both netlists with the
sums of the release 1.1 manifest (``eco_1_2/release_1_1.sha256``), and the
release 1.1 views written from sign-off's extraction with ``views/1.1``::

   ovd.v: OK
   ovd_pg.v: OK
   build/eco/layout/ovd_ss.lib: equal to the committed view
   build/eco/layout/ovd_tt.lib: equal to the committed view
   build/eco/layout/ovd_ff.lib: equal to the committed view
   build/eco/layout/ovd.lef: equal to the committed view

``make eco-base-check`` did the same for release 1.0 against its manifest
and ``views/``, and both earlier sign-offs passed their ``rebuilt`` and
``record`` checks.

5 Change list
=============

``eco_1_2/tied_pins.tcl`` found 76 tied pairs on port paths of release
1.1, and ``eco_1_2/tie_list.py`` wrote ``eco_1_2/ovd_1_2.changes.tcl`` from
them. It moves 78 pins of 75 cells and uses 12 spare cells (table in
``doc/implementation.rst``, section 12.2). The groups by port::

   rec_ready        60 groups   57 AO32x1 A2 A3, 2 AO332x1 A2 A3, A1 B1 of the AO332x1 _50645_
   feat_valid        8 groups   3 AO32x1 A2 A3, 3 AO332x1 A2 A3, 2 OA33x2 A2 A3
   axi_phase, rst_n  2 groups   2 AO221x1 A1 A2
   s_axi_wdata       4 groups   AO32x1 A2 A3 of bits 17, 18, 21 and 23
   s_axi_wstrb[2]    1 group    AO32x1 A2 A3
   s_axi_awvalid,    1 group    OA33x2 A1 A2 A3 of _41295_
   s_axi_wvalid

The layout reports of ``make eco12-layout`` give::

   nets kept with the base's wires  46057
   nets routed again                 22
   nets added                        12

   total                             447.8      628.2      (um before, after)

The 12 new nets hold 162.7 um, and the 22 nets routed again went from
447.8 um to 465.5 um. One call of the router closed the routing with no
violation, and the antenna check found nothing. Sign-off's frozen check
counted 0 cells added, removed, resized or moved and 34 nets rerouted, and
its wire length grew by 180.1 um (371,071.7 to 371,251.9 um). The query
found no tied pair on a port path of release 1.2 (``make eco12-ties``)::

   tied-pins: 0 tied pin groups on port paths, listed in build/eco12/ties/changed.txt

It failed on release 1.1's netlist with ``TIED_EXPECT=0`` (run 12)::

   tied-pins: FAIL: found 76 tied pin groups, expected 0

``make eco12-list`` wrote the list again from the query and found it equal
to the committed one (run 12).

In development the first list moved ``A3`` of ``_49450_``, and the router
left five spacing faults on M2 between the wires to its ``A1``, ``A2`` and
``A3`` in the bottom row, with ``A1``'s wire held. Two more calls of the
router and a list with ``A2`` moved left the same five. The list of record
moves ``A1`` to the logic 1 and its net to ``A2``, which frees that wire.

6 Equivalence and netlist
=========================

``make eco12-equivalence-routed`` proved the routed netlist of release 1.2
equal to the release 1.1 RTL::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

Sign-off's ``equiv`` compared it with the synthesized release 1.1 RTL, and
its ``rtl`` check left 716 of 27,006 compare points to random cycles, one
more than for releases 1.0 and 1.1 (715). ``make eco12-compare`` compared
the routed netlists of releases 1.1 and 1.2::

   spares used              12
   pins changed on spares   13
   pins changed elsewhere   78
   pins permuted            1
   new nets                 12
   removed nets             0

   NETLIST DIFF PASS

The permuted pin is ``A2`` of ``_49450_``, which took the net that its
``A1`` left. On copies of the release 1.2 netlist of run 12 the script
failed with that pin moved to a net of another cell and with it moved to the
net of ``B2``, which ``B2`` still holds::

   FAIL: pin _49450_/A2 moved from net1978 to net40, which no spare drives
   FAIL: pin _49450_/A2 moved from net1978 to net1975, which no spare drives

7 Layers
========

``make eco12-compare`` XORed the release 1.1 and 1.2 GDS layer by layer::

   Layers that differ: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0),
   V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0),
   M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)
   GDS LAYER DIFF PASS

Every front-end layer, M1, V0, every pin and label layer and the boundary
are unchanged. The script's failure on a moved cell is recorded in
``runs/release_1.1.rst``, section 6.

8 Timing of the changed cells
=============================

A moved pin sits on a constant and has no path, so ``make eco12-paths``
timed the paths through the output of each of the 75 cells and through the
two pins that moved onto a signal, in OpenSTA on sign-off's extraction and
effective constraints of release 1.2 (mode ``func``). The worst of them::

   pin (SS)                                         setup ps      hold ps
   _65501_/Y                                           109.4        125.0
   _65748_/Y                                           129.5        129.7
   pin (FF)                                         setup ps      hold ps
   _47396_/Y                                           294.1         39.7
   _47406_/Y                                           294.0         39.7

9 Figures against run 11
========================

The figures of sign-off in run 14 are given in the following table against
release 1.1 in run 11. The release 1.0 and 1.1 sign-offs of run 14 gave
every figure of runs 9 and 11.

=============================================  ==============  ==============
Figure                                         Run 11 (1.1)    Run 14 (1.2)
=============================================  ==============  ==============
setup slack, func, SS                          +22.9 ps        +23.1 ps
hold slack, func, FF                           +12.2 ps        +12.6 ps
setup slack, shift, SS                         +2,455.9 ps     +2,455.2 ps
hold slack, shift, FF                          +12.6 ps        +11.9 ps
clock insertion and skew, clk, SS              251.2, 16.2 ps  251.2, 16.2 ps
placed cells besides fill and taps             43,136          43,136
cells added, removed, resized, moved           0               0
nets rerouted against the frozen start         42              34
wire length                                    371,071.7 um    371,251.9 um
vias                                           439,151         439,346
power at the workload, SS (estimate)           59.56 mW        59.56 mW
static IR drop, VDD (estimate)                 0.450%          0.450%
mutants caught, control mutants                93.3%, 95.0%    93.3%, 95.0%
views against extracted timing, SS             17.6 ps         6.3 ps
views against extracted timing, TT             12.4 ps         4.0 ps
views against extracted timing, FF             9.6 ps          2.8 ps
=============================================  ==============  ==============

The worst setup and hold paths lie at the halo ports in both releases. The
shift hold at FF fell by 0.7 ps on a path that the change does not touch:
its input budget counts from the clock arrival of a reference register near
the mean, and sign-off took another one.

10 Hand-off
===========

``make handoff RELEASE=1.2`` wrote ``build/handoff_1_2``. Each of its six
stand-alone constraint files was read without the sign-off procedures and
gave every port slack of the committed constraints::

   PASS ovd_func_ff.sdc: 732 ports and the design, setup and hold at FF, largest difference 0.000000 ps
   PASS ovd_func_ss.sdc: 732 ports and the design, setup and hold at SS, largest difference 0.000000 ps
   PASS ovd_func_tt.sdc: 732 ports and the design, setup and hold at TT, largest difference 0.000000 ps
   PASS ovd_shift_ff.sdc: 732 ports and the design, setup and hold at FF, largest difference 0.000000 ps
   PASS ovd_shift_ss.sdc: 732 ports and the design, setup and hold at SS, largest difference 0.000000 ps
   PASS ovd_shift_tt.sdc: 732 ports and the design, setup and hold at TT, largest difference 0.000000 ps

Its manifest::

   ovd release 1.2 hand-off set, built by make handoff from commit 03ed887, run ovd-run14

   file                         bytes  sha256
   ovd.gds                   61162718  0d0b9b4ef689a1cff8db2740ec90cef97bac59dc9e73833cbf0bb051e376ae2c
   ovd.lef                    1489553  3e7a21c66b64bc42b3bf1bfb788b4d9035fac9741898a580fb75aaee3402bca8
   ovd_ss.lib                 1902557  6fa1382b71bbc303793d5b1b89e7558733452721c9a3dbfeeda308df68c590d8
   ovd_tt.lib                 1943336  8202513a6366c77873b28d40ddb51390dfb021b0e1f98cf5b24cd6553f4bb57a
   ovd_ff.lib                 1932210  a94ffa9e0f98daba17521d3f94320d0ec2b0ea31032b92f68d2c14adb14e39db
   ovd.v                      5691280  5effb5b714cb43a81cbfe1683c8bfd687b5be0359038ff008a100f6d7c9ecbe5
   ovd_pg.v                   6985672  01016271205dd9756d826eba504dccbfe6ed8f975ae21f5e673240d79d69980a
   ovd.spef                  71616900  a5d95a350786d30c1a4d48ae70005e4dfd37a7e0abf5e17d0551272b373b83fe
   ovd_func_ss.sdc             325456  8ab421fb72052c176676cb636ae78a708ebfa363fbf450e7d69eccec36e727ee
   ovd_func_tt.sdc             322960  635a2c683d492e822a35f63d8f1f8b0f18117451a48e18760f8efe70f81a09ce
   ovd_func_ff.sdc             316078  1be929cb3966bd8ad2f20c3cc387e3403dd23b2f95382b58269e74ac9b18db15
   ovd_shift_ss.sdc            325683  cb70184f4f19bc4851235952355757e7ed6b4c4ce6275d6a32d11b02eca1a42e
   ovd_shift_tt.sdc            322759  073dc91aa2f95d2b14525bca15284ee19caeb8dc3218376d76e442e5eebc3b58
   ovd_shift_ff.sdc            321297  828f49ff5015d9fd983bd3a0582bf5cfcd3dd3d4c781098b7072f222344485ab

   ovd.spef is the one extraction of the routed block and serves every corner, SS, TT and FF,
   because the kit has one set of extraction rules.
   Each ovd_<mode>_<corner>.sdc holds the constraints of one mode with the port budgets resolved
   to the reference pin of that corner, and reads without any other file.

   Layers changed from release 1.1: M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0), V6 drawing (65/0), M7 drawing (70/0)

``make handoff RELEASE=1.1`` and ``make handoff`` wrote the sets of the
earlier releases in the same form. Their netlist and view sums equal those of
the release 1.0 and 1.1 manifests in ``runs/release_1.0.rst`` and
``runs/release_1.1.rst``. The GDS and SPEF sums differ from those runs,
because both files carry the date they were written.

The README's picture is the routed release 1.2 block of run 14 (``make
readme-picture``).

11 Not checked
==============

* ``check-views`` misses its 10 ps target on the released views of releases
  1.0 and 1.1 (17.6 ps at SS, 12.4 ps at TT), as in ``signoff/pending``.
  Those views stay as they were handed off.
* Cells on port paths hold 918 tied pairs in release 1.1, and the 842 whose
  own net lies off the port's path were left tied. The pair of ``_46764_``
  among them is behind the 6.3 ps of ``s_axi_arvalid`` hold at SS.
* Sign-off's ``rtl`` check left one more compare point to random cycles than
  for release 1.1 (716 of 27,006). Which register it is was not looked up;
  the equivalence checker proves the routed netlist with every register.
* The flow's own shift-mode timing was not measured with the ICG condition
  that sign-off removes (doc/integration.rst, section 5.2).
* The release 1.1 bench was run on the release 1.2 netlists by sign-off's
  ``bench`` and ``gatesim``; no new test was written, since the logic is
  unchanged.
