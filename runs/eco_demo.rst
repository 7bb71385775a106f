=====================================
ECO stage trials on the routed block
=====================================

The ECO stage (``flow/eco.tcl``, specification section 12.5) was tried on
copies of one routed database, before it joined a whole sign-off run. The
database was made by ``make build/layout/eco.odb`` with the flow files of
commit ``cc18487``, every layout stage run again from the netlist of run 7
on eight router threads. Its route stage gives the figures of run 7 (setup
20.79 ps at SS, hold 9.89 ps at FF, both on the router's extraction with one
corner loaded). Each trial ran the stage, fill and the GDS
(``make build/layout/ovd.gds``) in a copy of that folder. The
reports quoted are ``build/layout/reports/eco.rpt``.

1 Trials
========

The trials and their results are given in the following table.

=====  ======================================  ==========  ========  ======  ======  ===========
Trial  Settings                                Misses      Added     Moved   Nets    Result
                                               found       cells     cells   routed
=====  ======================================  ==========  ========  ======  ======  ===========
A      defaults (hold margin 10 ps)            2 at FF     1         0       2       pass
B      change list removing 40 hold buffers    10 at FF    7         0       41      pass
C      ``ECO_HOLD_MARGIN=15``                  7 at FF     4         0       8       pass
D      ``ECO_HOLD_MARGIN=25``                  6,868       3,241     0       6,500   fail
=====  ======================================  ==========  ========  ======  ======  ===========

Misses are counted in each mode, so an endpoint that misses hold in ``func``
and ``shift`` counts twice.

Trial B is the check that the stage finds and mends misses. The change
list ``tests/cases/eco/remove_hold_buffers.tcl`` takes out ``hold4657`` to
``hold4696``. Timed again at FF, the block then missed hold at five
endpoints, down to -0.81 ps (``u_slab.bank[4].u_bank.u_ram/wd_in[28]``). The
hold round added six BUFx2 and one BUFx4 and routed the changed nets
without a violation::

   round     corner    worst  misses  added removed resized  moved   nets
   setup         SS    20.79       0      0      40       0      0     31
   hold          FF    -0.81      10      7       0       0      0     12
   resetup       SS    20.79       0      0       0       0      0      0

   hold func FF worst (ps)             9.89       10.32
   PASS: no miss at the margins after the ECO

Sign-off's ``routing`` check on trial B's finished layout passed (6 of 6
items, no router violation). Its ``frozen`` check against the routed
database failed on the 40 removed cells, as it must, and counted 7 cells
added, 40 removed and 81 nets rerouted; the stage counts 41 rerouted nets,
because it does not count the 40 nets that left with the buffers.

Sign-off's ``routing`` and ``frozen`` checks on trial A's finished layout
both passed. ``frozen`` counted 1 cell added, none removed, resized or moved,
and 2 nets rerouted, the stage's own figures.

Trial D shows the stage failing. A hold margin of 25 ps at FF cannot be met
on the halo inputs without breaking setup at SS, whose paths already carry
two or three hold buffers. The hold round added 3,203 buffers, the last setup
round found 14 setup misses down to -29.38 ps, and the stage stopped with
``FAIL: misses after the ECO`` and no database.

The guard of a metal-only change was tried once on a bad input: with
``ECO_METAL_ONLY=1`` and the change list of trial B, on a layout with the
spare cells of commit ``a5408ad``, the setup round stopped with ``FAIL:
metal-only change list adds, removes, resizes or moves cells``. A metal-only
change that rewires spare cells has not been tried.

2 Fix made during the trials
============================

In a first form of trial D, before commit ``cc18487``, hold repair moved 90
hold buffers that were already placed, to make room for new ones. Every cell
that the stage finds in place is now locked before repair, and only resized
cells are legalized with the new ones. The trials above were run after that
fix, and none moved a cell.

3 Not checked
=============

Trials C and D were not judged by sign-off's routing check, and no trial
had a whole sign-off run. The spare cells were not yet in the layout.
