===============================
Spare cells in the placed block
===============================

The spare cells of specification section 8.5 were added by
``flow/spares.tcl`` in the placement stage. Every layout stage was run again
from the netlist of run 7, with the flow files of commit ``3889d97`` and the
spare-cell change, on four router threads, through the ECO stage to the GDS.
The sign-off command then ran the logic and timing groups and the placement,
grid, routing, antenna and macro checks on the finished layout
(``--only``, not a whole run).

1 Results
=========

The spare cells take 56.3 um2 (1.05% of the 5,351.1 um2 of synthesized
cells) in 39 groups of ten. The sign-off figures are compared with run 7 in
the following table.

=================================  ===================  ===================
Figure                             Run 7                With spare cells
=================================  ===================  ===================
setup, ``func``, SS                +25.7 ps             +22.8 ps
hold, ``func``, FF                 +8.2 ps              +12.6 ps
hold, ``shift``, FF                +8.0 ps              +13.0 ps
setup, ``shift``, SS               +2,465.2 ps          +2,456.1 ps
clock skew                         16.5 ps              15.4 ps
port register skew                 9.4 ps               9.2 ps
cell area                          6,539.2 um2          6,623.2 um2
wire length                        368,129 um           370,720 um
cells besides fill and taps        42,700               43,136
hold and repair buffers            3,025 and 2,635      3,148 and 2,430
=================================  ===================  ===================

The worst setup path moved from the MAC array to the west halo receive
port. Sign-off reports it as follows::

   setup/func/SS  0.022822 ns (at least 0), west_rx_valid to u_west_rx.port_data[13]$_DFFE_PP_/D

The ECO stage found no miss at its margins and changed nothing, and
sign-off's ``frozen`` check counted no change against the routed database.

2 Spare density
===============

The density that a group may bring its bin to was tried at two values,
with two further trials of the same flow before the ECO stage was added.
Their slack on the router's own extraction is given in the following table.

============================================  ==========  ========================================
Trial                                         Setup, SS   Worst endpoint
============================================  ==========  ========================================
no spare cells (run 7)                        +20.7 ps    ``u_mac_array.sum[5][16]``
bins of 5.4 um, density 70%                   +6.5 ps     ``u_east_rx.port_data[14]``
bins of 4.32 um, density 65%                  +11.8 ps    ``u_east_rx.port_data[22]``
bins of 5.4 um, density 65%, no spare flop    -4.8 ps     ``u_west_rx.port_data[45]``
bins of 5.4 um, density 65% (kept)            +22.5 ps    ``u_west_rx.port_data[13]``
============================================  ==========  ========================================

Sign-off read the 70% trial at +8.4 ps (setup, ``func``, SS) and +7.7 ps
(hold, ``func``, FF), and the kept setting at +22.8 ps, and both passed the logic and timing
groups. The other two trials were not signed off.

3 Cause
=======

In every trial the worst path is a halo receive path from the port's valid
input to its data registers. In run 7 as well, these paths carry one to three hold
buffers at each data register (up to 78 ps at SS), although their hold slack
at FF is 48 to 65 ps. Any change of placement changes what repair does on
them, so their setup slack moves by up to 25 ps. In the 70%
trial, hold repair put a BUFx2 (``hold5021``, 43.6 ps at SS) on the common
enable branch of ``east_rx_valid`` at the clock tree stage and another at
``port_data[14]`` at routing, which left +6.5 ps on the router's extraction.
In the kept trial, setup repair added one BUFx3 (``rebuffer2478``, 26.0 ps
at SS) to the enable fan-out of ``west_rx_valid``, beside the same three hold
buffers as in run 7, and the path went from +34.1 to +22.5 ps. The trial
without spare flops came out worse, so the loss is not caused by the flops
on the clock tree. The kept setting is the best of those tried, and a later change
of placement can move this slack again.

4 Checks
========

An ``[[allow]]`` entry for the spare cells (``constant_output``,
``spare_*``) made the ``structure`` check fail, because no finding matches
it::

   fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

Without the entry, ``structure`` found no latch, loop, constant output,
unread input, undriven net or fighting driver, so ``signoff/ovd.toml`` lists
no spare cell. ``equiv`` proved 8,634 of 8,634 registers, ``rtl`` proved
7,919 and left 715 to its random runs as in run 7, and ``placement``,
``grid``, ``routing`` and ``macros`` passed. The equivalence proof of the
placed netlist, the early sign-off on the placed DEF, the floorplan check,
the scan shift check on the final netlist, the SLVT share (5.01%) and the
clock check all passed.

The floorplan check and the scan shift check were each run on bad inputs
made from this layout, and each failed: a chain record with a spare flop
added to chain 3, a record with one functional flop left out of chain 5,
and, for the scan shift check, a netlist whose spare flop takes ``SI`` from
the first flop of chain 0. The floorplan check also failed on the placed DEF
of run 7, which has no spare cells.

Not run on this layout: the bench on the netlists (``gatesim``), power, IR
drop, DRC, LVS, the ``record`` check, the Liberty views and their check, and
the abutment check. The cell area and the slack differ from
``runs/signoff.csv``, so the next whole run must record its figures again.
