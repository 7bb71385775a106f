====================================
Release 2.0 cell set and clock gates
====================================

Release 1.2's synthesis barred every ``*xp*`` and ``*x1p*`` cell of the kit
and inferred no clock gate. The mapper then built AND, OR and two-input
select functions from the larger AO and OA cells with two or three inputs
joined on one net: 10,153 such cells in the synthesized netlist of the
release 2.0 sources (release 1.1's RTL and testbench folded into ``rtl/``
and ``tb/``), counted by ``checks/tied_inputs.py``. Registers that hold
their value did so through a feedback multiplexer and were clocked on every
edge.

The trials below ran synthesis alone on those sources, four threads, each
from the script of the row before with one change. Every figure is the
synthesis estimate (cells, area in the first library's units, slack of the
938 ps clock by an estimate of the layout) and the joined count of
``checks/tied_inputs.py`` on the netlist. The trial scripts were copies of
``tools/synth.tcl`` outside the repository.

1 Trials
========

Each step of the following table freed or barred cells as named.

===  ====================================  ======  ========  =====  =====  ======
Row  Change                                Cells   Area      Slack  Gates  Joined
===  ====================================  ======  ========  =====  =====  ======
t0   release 1.2 script                    36,369  12,402.9  +1 ps  6      10,153
t1   ``*xp*`` and ``*x1p*`` freed          35,268  11,872.3  +2 ps  6      1,435
t2   t0 with clock gates (ICGx1)           32,707  12,122.1  +4 ps  586    7,310
it1  t1 with clock gates                   33,174  11,765.7  +1 ps  586    1,191
it2  it1, 13 cells that it1 joined barred  32,637  11,754.5  +1 ps  586    61
it3  it2, 8 more barred                    33,841  11,778.2  +3 ps  586    6
it4  it3, 4 more barred                    33,944  11,778.8  +4 ps  586    3
it5  it4, 2 more barred (kept)             34,064  11,783.9  +7 ps  586    0
===  ====================================  ======  ========  =====  =====  ======

The gate count includes the six gates of the RTL's wrappers. Synthesis
reported 580 inferred gates for 3,289 register bits, none keeping its
multiplexer, and no gate for 33 bits in small sets and 113 bits with a late
or untimed enable (the halo receive registers among them).

In it1 the mapper joined inputs on 927 of 1,000 ``OAI322xp33`` and 112 of
163 ``AO32x1``, so these cells serve almost only as smaller functions. Two
barred cells had real uses beside the joined ones: ``OAI222xp33`` (1 of
1,032 joined) and ``AOI222xp33`` (2 of 117). Both are barred, because the
rule is absolute and it5 shows no cost. Against t0 the kept set has 2,305
fewer cells, 5.0% less area and 6 ps more slack by the estimate.

2 Cell set
==========

``flow/cell_set.tcl`` holds the barred cells, read by synthesis and by every
repair of the layout, with the reason for each group:

* scan and state cells without a scan twin, and latches, as in release 1.2
* the 27 complex gates that the trials joined, from release 3.0
  ``AO221x2``, which synthesis at 0.833 ns joined in three cells (inputs
  ``A1`` and ``B1``, found by ``check-ties`` in CI), and from release 3.1
  ``AO222x2``, joined in one cell of each netlist (inputs ``A1`` and ``A2``)
* for repair alone, ``HB1xp67`` and ``HB2xp67`` (``runs/hold_repair.rst``)

The ``xp`` and ``x1p`` cells had been barred as the platform bars them.
Their pins routed without a violation in every trial layout of
``runs/hold_repair.rst`` and in run 15, so they are free.

3 Not checked
=============

The trials judge by the synthesis estimate. The layout figures of the kept
set are those of run 15. Power was not estimated per trial. Each barring
round could make the mapper join inputs of a cell that it had not used
before, so a later RTL change can bring a joined cell back. CI runs
``check-ties`` on the synthesized netlist, which fails in that case.

Release 3.0 showed this: its first synthesis at 0.833 ns with at least 16
bits behind a clock gate joined ``A1`` and ``B1`` of three ``AO221x2``
cells, and CI's ``check-ties`` failed on it. ``AO221x2`` is barred since.
Release 3.1 showed it again: with the AXI4-Lite ready repair, both the
shared and the low-power netlist held one ``AO222x2`` with ``A1`` and ``A2``
on one net (``_37659_`` and ``_50556_``), and CI's ``check-ties`` and
``lp-check-ties`` failed. With ``AO222x2`` barred, both pass, at 34,496 and
34,868 cells against 34,522 and 34,904 with the cell free.
