=========================
Release 1.0: release run 9
=========================

1 Run
=====

Release 1.0 is commit ``be240a4``. Run 9 started from a clean clone of that
commit with an empty build folder on 2026-12-22 and ran, in order:

1. ``make signoff THREADS=10 LAYOUT_THREADS=8`` (without ``--record``, so
   that the record check compared the run with ``runs/signoff.csv`` of
   run 8);
2. ``signoff run signoff/ovd.toml -D build=build -j 10 --release --out
   build/signoff/release`` on the same build;
3. ``make handoff``.

The verdicts were::

   make signoff:     SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults
   signoff --release SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults
   make handoff:     exit 0

``make signoff`` exited 2 because one own check, ``check-views``, failed as
listed in ``signoff/pending``. The sign-off command itself passed, and the
release run of the command passed with nothing open. Its pending list holds
only the own check, which the command does not run.

2 Sign-off and own checks
=========================

Every sign-off figure of run 9 equals that of run 8
(``runs/signoff_run8.rst``); only the RTL simulation time differed. Two
checks that run 8 did not have passed::

   PASS  rebuilt      4 of 4 items passed, 2 s
           0 entries differ from build/layout/ovd_ss.lib (and TT, FF)
           views/ovd.lef equals build/layout/ovd.lef
   PASS  record       21 of 21 items passed, 0 s

The own checks ran on the committed views in ``views/`` and the release
run's extraction::

   PASS views from sign-off's extraction
   PASS check-clocks
   PASS check-vt
   PASS check-xprop
   PASS check-scan
   PASS check-abutment
   FAIL check-views
   PASS floorplan-check
   PASS equivalence-routed

The abutment check named the worst link of each direction::

   worst eastbound: setup eastbound_valid 435.0 ps hold eastbound_data 127.5 ps    (SS)
   worst westbound: setup westbound_ready 511.1 ps hold westbound_data 122.6 ps    (SS)
   worst eastbound: setup eastbound_valid 652.4 ps hold eastbound_data 52.0 ps     (FF)
   worst westbound: setup westbound_ready 695.3 ps hold westbound_data 54.8 ps     (FF)

On run 8's views with ``ABUTMENT_PERIOD=300`` the same check failed at SS
(``eastbound_valid setup slack -203.0 ps`` and five more links), which shows
it fails on a bad input.

``check-views`` gave the run 8 figures: 17.6 ps at SS (hold of
``s_axi_wdata[21]``), 12.4 ps at TT, 9.6 ps at FF, against 10 ps.

3 Hand-off set
==============

``make handoff`` wrote ``build/handoff`` with this manifest::

   ovd hand-off set, built by make handoff from commit be240a4, run ovd-run9

   file                         bytes  sha256
   ovd.gds                   61116994  92b10931b142d3cdcbdcb6ba2498edd6ad578d2564dede6bdcce13aa632df9db
   ovd.lef                    1490043  0be3dd680205806e6f273fbb546d430086234b65fa3584aed410e3f5dbba7a28
   ovd_ss.lib                 1903504  4f669728e489962d3571d94ad2259060e27394ae5527ebabb781e78508848b68
   ovd_tt.lib                 1944211  7143da881f59113cfd090d918ecd80c3d58801ff66844b4f4d67cce785b62767
   ovd_ff.lib                 1933294  af08a1b0142bea34de02fc9cbca744a968352ce7d3b3db43c98242f12960f0ce
   ovd.v                      5688206  518d5c15eaa925fe7a7993ed436cfd3d72583e5176100e2754be2adf6f9245a4
   ovd_pg.v                   6982598  c99cf3fd6c3db0e788b847660a2d5e8228eb474a84b5131f98179c214daa83af
   ovd_ss_max_rc.spef        71543959  ac9ea929351bf167b003f647844ad31e188dc636143f44173d9b64996303979a
   ovd_tt.spef               71543959  ac9ea929351bf167b003f647844ad31e188dc636143f44173d9b64996303979a
   ovd_ff_min_rc.spef        71543959  ac9ea929351bf167b003f647844ad31e188dc636143f44173d9b64996303979a
   ovd_func.sdc                  4541  e05e5131330b8af2eab00528e6ad573bedf9a985a34e591248b49c3c57790cf1
   ovd_shift.sdc                 2245  aa70667f4c3353cf6ddd627f454a21c08cbcb44eee34bc4e4e728af906440acb

The three SPEF files are one file, because ASAP7 has one set of extraction
rules: sign-off's maximum RC of SS, typical RC of TT and minimum RC of FF
are the same extraction. The Liberty views, the LEF and both netlists have
the same sums as those that ``make handoff`` wrote from run 8's build. The
GDS and the SPEF differ in their bytes from run 8's; the GDS merge and the
extraction write a date into their files. The SDC files are the committed
constraints, which source sign-off's procedures in ``/opt/signoff/sdc.tcl`` for the
port budgets, so a chip that reads them needs that file or its own budgets.

4 Figures against run 8
=======================

The main figures of run 9 are given in the following table beside run 8.

=========================================  =====================  =====================
Figure                                     run8 (``a5408ad``)     run9 (``be240a4``)
=========================================  =====================  =====================
Setup slack, func SS                       +22.8 ps               +22.8 ps
Hold slack, func FF and shift FF           +12.6 ps, +13.0 ps     +12.6 ps, +13.0 ps
Placed cells, cell area                    43,136, 6,623.2 um2    43,136, 6,623.2 um2
Die area                                   24,456.7 um2           24,456.7 um2
IR drop VDD, VSS                           0.450%, 0.421%         0.450%, 0.421%
Power at the workload (estimate)           59.6 mW                59.6 mW
Views against extraction SS, TT, FF        17.6, 12.4, 9.6 ps     17.6, 12.4, 9.6 ps
ECO stage                                  no miss, no change     no miss, no change
=========================================  =====================  =====================

5 Not checked
=============

The hand-off set was not read back by a chip-level flow. A metal-only change
on the spare cells has not been tried. The SRAM timing and power figures
rest on typical-only views and are estimates. The flop mutant survivors 5
and 7 are not proved equivalent (``runs/mutants.rst``).
