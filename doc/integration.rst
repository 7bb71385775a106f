============================
Pequin-OVD integration notes
============================

1 Array
=======

Five ``ovd`` instances form one row across the 200 columns of the BEV grid.
They abut on their long edges, with instance 0 at the west and instance 4 at
the east. The settings of each position are given in the following table.

========  ============  ================  ================  ======================
Instance  ``COL_BASE``  ``WEST_PRESENT``  ``EAST_PRESENT``  Unused inputs tied low
========  ============  ================  ================  ======================
0         0             0                 1                 ``west_rx_valid``, ``west_rx_data``, ``west_tx_ready``
1         40            1                 1                 none
2         80            1                 1                 none
3         120           1                 1                 none
4         160           1                 0                 ``east_rx_valid``, ``east_rx_data``, ``east_tx_ready``
========  ============  ================  ================  ======================

The outer halo outputs of the edge instances stay low and can be left open.
All five instances run the same frame with the same ``ROW_COUNT``, and each
sends its own records on its south edge.

1.1 Abutment
------------

The halo pins of the two long edges mirror each other, so that two instances
join pin to pin. The pairs are given in the following table.

=========================  ===========================  ====================
Instance k, east edge      Instance k+1, west edge      Direction
=========================  ===========================  ====================
``east_tx_valid``          ``west_rx_valid``            k to k+1
``east_tx_data[i]``        ``west_rx_data[i]``          k to k+1
``east_tx_ready``          ``west_rx_ready``            k+1 to k
``east_rx_valid``          ``west_tx_valid``            k+1 to k
``east_rx_data[i]``        ``west_tx_data[i]``          k+1 to k
``east_rx_ready``          ``west_tx_ready``            k to k+1
=========================  ===========================  ====================

No logic, buffer or repeater may sit between two instances. Every halo output
is a register output, and every halo input reaches a register through at
most one gate. Each instance keeps its own half of a link within 0.330 ns from
its mean clock arrival, which leaves 0.250 ns of the 0.910 ns cycle for the
difference in clock arrival between the two neighbours. The derivation is in
doc/specification.rst, section 12.3.

The two-instance abutment check joins two timing models west to east and
times the halo links at SS and FF with the uncertainties of the specification.
Its slack table in ``runs/`` bounds the clock arrival difference that the
chip may allow between neighbours.

2 Clocks
========

Every instance takes the same ``clk`` at 1.066 GHz. The clock tree inside the
block adds at most 350 ps of insertion delay at SS, which the timing models
include, and the chip's tree should reach the five ``clk`` pins with equal
arrival.

The AXI4-Lite master of each instance must run on the NPU's 533 MHz clock,
whose rising edges must fall on rising edges of ``clk``. ``axi_phase`` must be
high in exactly every second ``clk`` cycle, namely the one that begins at each
rising edge of that 533 MHz clock. The block then builds ``clk_axi`` with the
same edges, and its AXI4-Lite ports are timed against them with 0.940 ns of
external delay. All instances receive the same ``axi_phase``. It is a
``clk`` input with a budget of 0.470 ns.

``axi_phase`` must run whenever the AXI4-Lite port is used or reset, because
``clk_axi`` does not pulse without it. After power-up the divider settles in
the first cycle in which ``axi_phase`` is low.

``test_mode`` and ``scan_en`` are held low in functional operation. In scan
shift both are high, ``clk`` runs at up to 200 MHz, and ``clk_axi`` follows
every ``clk`` pulse.

The block also holds 39 spare scan flops (``spare_<band>_<group>_flop_0``)
for metal-only changes, which are on none of the 16 scan chains. Their
``D``, ``SI`` and ``SE`` are tied low and their outputs are open, so they
load 0 at every clock edge in both modes, cannot be observed, and need no
bits in a test pattern. The chain lengths of 539 and 540 flops are those of
the functional flops alone.

3 Resets and restart
====================

``rst_n`` is synchronous to ``clk`` and ``s_axi_aresetn`` to the NPU's
533 MHz clock. Both are active low, and a pulse of one cycle of the reset's
own clock is enough. ``axi_phase`` must be running during either reset,
because the AXI4-Lite side samples both resets on ``clk_axi``.

A core reset of one instance aborts its frame, while its neighbours go on
waiting for halo words. After a core reset of any instance, the chip must
therefore reset all five instances and start them again. The parameter
registers and the weight SRAM keep their contents through a core reset, so a
restart needs only the start written to each instance (CTRL.START). The starts
may be written in any order, because an instance that starts early waits for
its neighbours with its halo valids high. An AXI4-Lite reset alone does not
touch the frame and needs no restart.

The outcome of each reset at the ports is specified in doc/interface.rst,
section 7.

4 Power
=======

The block's supply pins are its M7 straps for VDD and VSS, which run north to
south across the whole block. The chip's M8 straps cross them and join them
through vias at every crossing. M8 and M9 are free for the chip above the
block, because no signal or strap of the block uses them.

The block keeps its static IR drop within 3% of the supply on each rail at
SS, measured from its M7 pins. That is 18.9 mV at 0.63 V. It counts 2 mW for
each of the eight slab banks and 4 mW for the weight SRAM. The drop of the
chip's grid down to those pins adds to the block's own, so the chip must
budget its grid so that the two together stay within the chip's limit. At
the workload (activity of the testbench's workload run, SS) the block draws
59.6 mW, and its own static drop is 0.450% on VDD and 0.421% on VSS (run 8);
both are estimates, since the SRAM power comes from typical views.

5 Views
=======

``make signoff`` builds the views below from the signed-off routed database.
The Liberty views are written after the sign-off run, from its extraction at
each corner, one corner a session.

==========  ==================================================================
View        Content
==========  ==================================================================
GDS         full layout with the SRAM macros merged
LEF         abstract with pins on M4 to M7, obstructions up to M7, M7 supply
Liberty     timing models at SS, TT and FF
netlist     final Verilog netlist with the scan chains stitched
SPEF        extracted parasitics of the routed block
SDC         the constraints of the ``func`` and ``shift`` modes
==========  ==================================================================

Each Liberty view holds the block's clock insertion delay in its arcs, which
all relate to the pin ``clk``. A chip timing them should propagate its clock
to that pin: with an ideal clock, OpenSTA takes the view's own tree delay
back out of every arc and reads the block 25 to 35 ps better than the arcs
as written. The AXI4-Lite ports are captured and launched on the divided
clock, whose rising edges are the even ``clk`` edges (doc/interface.rst,
section 2), so a chip times them against a clock of period 1.876 ns with
those edges at ``clk``, and not against ``clk`` itself. The views carry no
derate: the chip's own derate applies to their delay arcs as to any cell.

The port setup, hold and clock-to-output of the views were compared with
extracted block timing in OpenSTA (``check-views``). Every output agrees
within 1.5 ps and every input of ``clk`` within 10 ps. Seven AXI4-Lite
inputs (``s_axi_awvalid``, ``s_axi_arvalid``, ``s_axi_wdata[17]``,
``[18]``, ``[21]``, ``[23]``, ``s_axi_wstrb[2]``) read up to 17.6 ps
pessimistic at SS and 12.4 ps at TT, against the 10 ps target, and within it
at FF (run 8). The cause and the attempts are in ``runs/signoff_run6.rst``.
Both SRAMs have typical views only, so the timing of every view that depends
on them is an estimate. ``runs/signoff_run8.rst`` is the implementation
report that comes with the views.

6 Measured figures
==================

The figures below come from the whole sign-off run 8 and the own checks on
its layout (``runs/signoff_run8.rst``, commit ``a5408ad``).

+--------------------------------------------------------------+------------------------------------------------+
| Figure                                                       | Value                                          |
+==============================================================+================================================+
| ``ARRAY_WIDTH`` and cell count                               | 4; 36,055 synthesized, 43,136 placed besides   |
|                                                              | fill and taps, 390 of them spare cells         |
+--------------------------------------------------------------+------------------------------------------------+
| outline and band heights (doc/specification.rst, 8.4)        | 83.592 x 292.572 um; bands 19.4, 169.3, 72.6   |
|                                                              | and 29.0 um                                    |
+--------------------------------------------------------------+------------------------------------------------+
| setup and hold slack in ``func`` and ``shift`` at SS and FF  | setup +22.8 ps (func, SS), hold +12.6 ps       |
|                                                              | (func, FF)                                     |
+--------------------------------------------------------------+------------------------------------------------+
| clock insertion, skew and port register spread               | 251.2 ps, 16.1 ps, 5.4 ps at SS                |
+--------------------------------------------------------------+------------------------------------------------+
| SLVT share                                                   | 5.01%                                          |
+--------------------------------------------------------------+------------------------------------------------+
| static IR drop of each rail                                  | 0.450% VDD, 0.421% VSS (estimate)              |
+--------------------------------------------------------------+------------------------------------------------+
| power at the workload                                        | 59.6 mW at SS (estimate)                       |
+--------------------------------------------------------------+------------------------------------------------+
| halo link slack between two abutted views                    | setup +435.0 ps (SS), hold +52.0 ps (FF)       |
+--------------------------------------------------------------+------------------------------------------------+
| Liberty against extracted block timing                       | within 10 ps but at seven AXI4-Lite inputs,    |
|                                                              | 17.6 ps at SS (open)                           |
+--------------------------------------------------------------+------------------------------------------------+
| ``cycles_per_voxel * ARRAY_WIDTH``                           | 54.35 x 4 = 217.39                             |
+--------------------------------------------------------------+------------------------------------------------+
| exact AXI4-Lite response latency                             | not measured; the testbench checks the bound   |
|                                                              | of 16 ``clk_axi`` cycles in every run          |
+--------------------------------------------------------------+------------------------------------------------+

7 Changes after hand-off
========================

A change to the signed-off block goes through the ECO stage on the routed
database (``flow/eco.tcl``), as a change list named by ``ECO_CHANGES``. The
list holds OpenROAD commands and, for a metal-only change,
``spare_connect`` and ``pin_disconnect`` on the spare cells. With
``ECO_METAL_ONLY=1`` the stage repairs nothing and fails if the list adds,
removes, resizes or moves a cell. A metal-only change on the spare cells
has not been tried on this block. The stage then times the block one corner a session, routes the
changed nets and writes ``reports/eco.rpt``, and ``make signoff`` judges the
result with the frozen check against the routed database. Each of the 39
spare groups holds two INVx4, two NAND2x2, two NOR2x2, a BUFx4f, an AO22x2
that serves as a 2:1 mux, an SDFHx2 on the ``clk`` tree and a TIELOx1 that
ties their inputs (doc/specification.rst, section 8.5).
