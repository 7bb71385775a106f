=================================
Sign-off from a clean checkout
=================================

This record gives run 25, ``make signoff`` with no options from a clean
checkout that has no build folder, and a trial of the layout at four router
threads. Both ran on 2026-12-25.

1 The sign-off rule and the records file
========================================

``make signoff`` makes the build folder before it writes the commit of the
run into it (``Makefile``, rule ``signoff``). It removes the three blocks'
summaries before it builds them, prints each block's summary after all three
have run, prints ``FAIL <block> stopped before its sign-off`` for a block
whose layout or synthesis stopped before its sign-off, and exits 0 only
where every sign-off and own check of the three blocks passed. With a
synthesis command that fails at once put ahead on ``PATH``, ``make signoff
BLOCKS=ovd`` printed that line and exited 2.

``LAYOUT_THREADS`` is 8 unless given, whatever ``THREADS`` is, so that a
plain ``make signoff`` lays out at the count at which the committed views
and the release layouts were made.

``runs/signoff.csv`` holds sign-off's recorded figures of the six
configurations that ``make signoff`` builds. The records of releases 1.1
and 1.2 are in that file at their release commits, ``2b199b6`` and
``03ed887``, from which they build.

2 Run 25
========

From a clean clone of ``174cfdb`` beside the locked files, with no build
folder, the following commands ran in turn::

   make signoff
   make handoff
   make handoff BLOCK=ovd_compact
   make handoff BLOCK=ovd_lp

``make signoff`` ran with ``THREADS`` at its default of 4 (synthesis, the
simulators and sign-off's ``-j``) and ``LAYOUT_THREADS`` at 8. It made the
build folder in the clone and exited 0 after 11,017 s (184 minutes). The
summary it printed holds 50 lines, each PASS: the views from sign-off's
extraction of each block, the six whole sign-offs and the 41 own checks.
Each block's first sign-off line is its parasitics-only extraction
(``SIGNOFF PARTIAL``, one check run), from which the views are written;
the six whole sign-offs ended::

    SIGNOFF PASS ovd_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_compact_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_lp_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ovd_lp: 31 passed; not applicable: antenna, levels, faults

The record check of each compares the run with ``runs/signoff.csv``. Read
from each sign-off's ``report.json``, every one of the 122 recorded figures
of the six configurations equals its row to the six digits that the file
holds. The finished DEFs equal those of run 24 (``runs/release_3.1.rst``,
section 3):

==========  ====================================================================
Block       SHA-256 of ``finish.def``
==========  ====================================================================
full-size   ``e33a2da8f20dd92fa6a5abe32f2c7ee31e6d6802f64406debc8c153ab983ac1a``
compact     ``efe28108b1e8183587ab70f10b6a4a0b37bf6f675683da5465e8216876d833c3``
low-power   ``98330fc78f5ada9c2942c33ba9f7a04699945adeba094c1445ff7190550ce05c``
==========  ====================================================================

``make handoff`` exited 0 for each block, in 213, 214 and 222 s. Each set
holds 20 files and a manifest that names the release (3.1, 4.1 or 5.1) and
commit ``174cfdb``. The manifest names the run ``build``, the name of the
clone's build folder (``HANDOFF_RUN`` gives another). Each block's 12
stand-alone constraints files agree with the committed constraints at every
port, with a largest difference of 0.0049 ps.

3 Layout at four router threads
===============================

The layout sources of ``7370ab7`` were synthesized at 4 and at 8 threads in
two build folders, and each block was laid out at ``LAYOUT_THREADS=4`` in
the first and the full-size block at 8 in the second. The netlists were
byte-equal between the two thread counts (SHA-256 ``74789f9c...`` for the
shared netlist and ``1d78084a...`` for the low-power derivative's), and so
was each stage's DEF of the full-size block from floorplan to finish. The
finished DEFs at 4 router threads equal those of run 24 and run 25 for all
three blocks (section 2). Thread counts other than 4 and 8 were not tried.

4 Not checked
=============

Run 25 ran on one machine. It repeats the release layouts and figures; it
does not change the design, and no release figure changed.
