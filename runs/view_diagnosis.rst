=====================================================
Views against extracted timing: diagnosis for 1.2
=====================================================

The Liberty views of releases 1.0 and 1.1 missed the 10 ps agreement with
extracted block timing at seven AXI4-Lite inputs (17.6 ps at SS, 12.4 ps at
TT). This record gives the measurements that located the cause, on the
release 1.1 database of run11 with sign-off's extraction, and the figures
after the fix in the development run run12. The release figures are in
``runs/release_1.2.rst``.

1 Where the timers part
=======================

Each input was timed on the routed netlist with its extraction by OpenSTA,
sign-off's timer, and by the router's timer, with the constraints of the
views check (``checks/view_compare.tcl``). The worst setup and hold path of
each port are the same in both, and the stage delays agree within 0.5 ps
except at the one cell listed below. The setup of ``s_axi_awvalid`` and the
hold of ``s_axi_arvalid`` part there, while their other figure agrees. Where
the table says "other pin", the worst FF setup path runs through ``A3`` in
OpenSTA and through ``A2`` in the router, the two pins of the one net.

.. table:: Stage delay where the timers part, OpenSTA / router, ps

   ================  ========================  =====  ===========  ===========  ===========
   Port              Cell and tied pins        Kind   SS           TT           FF
   ================  ========================  =====  ===========  ===========  ===========
   s_axi_wdata[17]   _46552_ AO32x1, A2 A3     setup  53.3 / 63.5  34.8 / 41.3  24.1 / 28.8
   s_axi_wdata[17]   _46552_ AO32x1, A2 A3     hold   47.8 / 31.1  32.5 / 21.0  22.9 / 14.4
   s_axi_wdata[18]   _46553_ AO32x1, A2 A3     setup  54.1 / 64.2  36.3 / 43.3  other pin
   s_axi_wdata[18]   _46553_ AO32x1, A2 A3     hold   49.2 / 32.4  34.4 / 22.5  24.8 / 15.6
   s_axi_wdata[21]   _46556_ AO32x1, A2 A3     setup  55.8 / 66.9  37.5 / 45.2  other pin
   s_axi_wdata[21]   _46556_ AO32x1, A2 A3     hold   50.7 / 33.3  35.6 / 23.3  25.6 / 16.1
   s_axi_wdata[23]   _46558_ AO32x1, A2 A3     setup  53.8 / 64.0  36.3 / 43.4  other pin
   s_axi_wdata[23]   _46558_ AO32x1, A2 A3     hold   49.3 / 32.3  34.6 / 22.6  25.0 / 15.7
   s_axi_wstrb[2]    _46569_ AO32x1, A2 A3     setup  53.4 / 63.5  34.9 / 41.3  other pin
   s_axi_wstrb[2]    _46569_ AO32x1, A2 A3     hold   47.7 / 31.1  32.5 / 21.0  22.9 / 14.4
   s_axi_awvalid     _41295_ OA33x2, A1 A2 A3  setup  76.6 / 85.4  50.5 / 56.2  36.4 / 40.5
   s_axi_arvalid     _46764_ AO32x1, A2 A3     hold   32.6 / 27.0  21.8 / 18.3  15.6 / 13.0
   ================  ========================  =====  ===========  ===========  ===========

In every case the cell has two or three inputs on one net, and for all but
``s_axi_arvalid`` the port's path runs through those inputs. Liberty has no
arc for inputs that switch together: OpenSTA takes the tables of one pin, and
the router applies a model of its own for joined inputs, which reads the
falling ``A2``-to-``Y`` arc of ``_46558_`` at 32.3 ps, below every entry of
the cell's tables at that slew. ``s_axi_arvalid`` enters ``_46764_`` on
``B2``, and its tied pair (``A2`` and ``A3`` on an address register's
net) lies off the port's path.

2 One cell untied
=================

In a scratch copy of the release 1.1 database, ``A3`` of ``_46558_`` was moved
off the tied net in two ways, and the view at SS written again from the same
extraction. The stale extraction lacks the moved pin's wire on both sides.

.. table:: ``s_axi_wdata[23]`` at SS, view less block, ps

   ===========================================  ======  ======
   Database                                     Setup   Hold
   ===========================================  ======  ======
   Release 1.1                                  10.22   17.18
   ``A3`` onto the net of ``A1``                 1.60    1.79
   ``A3`` onto a logic 1 from a spare inverter   1.60    1.32
   ===========================================  ======  ======

With all 76 tied pairs on port paths moved to constants in the same way, no
port's setup or hold differed by more than 6.3 ps but the setup of
``s_axi_arvalid`` (10.77 ps), which the router's own timer gives 0.4 ps from
OpenSTA. Moving a pair to the net of ``A1`` would put the tie on ``A1``'s net,
which for the write data captures is on the ``s_axi_wvalid`` path, so the
release uses constants.

3 The writer's output load
==========================

The remaining 10.4 ps of ``s_axi_arvalid`` lies between the router's timer
and the model it writes. The writer times every path that reads an output
port's own net with that output at its driver's capacitance limit (46 to
184 fF), where sign-off loads it with the 10 fF of the constraints.
``s_axi_arvalid`` meets the ``s_axi_arready`` net in an AND2 and the
``s_axi_rvalid`` net in an OA33, and its path to ``s_axi_rdata[0]`` grows by
10.8 ps at the limits. Every input with the same offset meets its own ready
or valid output in a gate, and the data inputs meet none. Port budgets, clock
uncertainty and derates were each taken away in turn without a change to the
offset. The release 1.2 views are written with the design's capacitance
limit set to 10 fF (``eco_1_2/views.tcl``), which the views then state as
every output's ``max_capacitance``.

.. table:: Setup of handshake inputs, view less block, ps, release 1.1 database

   ================  ==============  ==============  ==============
   Port              SS              TT              FF
   ================  ==============  ==============  ==============
   s_axi_arvalid     10.77 to 0.25   6.07 to 0.37    3.22 to 0.31
   east_rx_valid      6.29 to 0.62   2.29 to 0.29    1.77 to 0.19
   feat_valid         5.50 to -0.58  2.86 to -0.34   2.01 to -0.25
   s_axi_rready       5.01 to -0.21  2.93 to -0.16   1.54 to -0.06
   ================  ==============  ==============  ==============

4 After the change
==================

run12 is release 1.2 built in a working tree on a rebuild of releases 1.0
and 1.1 (their netlists equal to the release manifests), with the views
written from sign-off's extraction of the changed layout and compared by
``make check-views``.

.. table:: View less block at the seven inputs, ps, release 1.1 (run11) and 1.2 (run12)

   ================  =====  ============  ============  ============
   Port              Kind   SS            TT            FF
   ================  =====  ============  ============  ============
   s_axi_wdata[17]   setup  10.37 / 0.09  6.50 / -0.05  4.66 / -0.03
   s_axi_wdata[17]   hold   16.94 / 0.07  11.93 / 0.16  8.66 / 0.07
   s_axi_wdata[18]   setup  10.13 / 0.08  6.98 / 0.02   5.37 / -0.02
   s_axi_wdata[18]   hold   17.19 / 0.03  12.19 / -0.01 9.30 / 0.07
   s_axi_wdata[21]   setup  11.45 / 0.05  7.83 / 0.01   5.60 / 0.14
   s_axi_wdata[21]   hold   17.59 / -0.03 12.37 / -0.09 9.56 / 0.03
   s_axi_wdata[23]   setup  10.22 / 0.05  7.09 / 0.02   5.24 / 0.13
   s_axi_wdata[23]   hold   17.18 / 0.07  12.26 / 0.01  9.42 / 0.07
   s_axi_wstrb[2]    setup  10.17 / 0.06  6.56 / 0.10   2.43 / 0.11
   s_axi_wstrb[2]    hold   16.79 / 0.07  11.58 / 0.07  8.45 / -0.07
   s_axi_awvalid     setup  13.20 / -0.07 7.66 / -0.02  5.16 / 0.05
   s_axi_arvalid     setup  10.77 / 0.25  6.07 / 0.38   3.22 / 0.31
   s_axi_arvalid     hold   6.31 / 6.31   3.99 / 4.00   2.85 / 2.85
   ================  =====  ============  ============  ============

The check passed at every corner in run12, with the worst port at 6.3 ps
(SS), 4.0 ps (TT) and 2.8 ps (FF), each the hold of ``s_axi_arvalid``. That
difference is the router's reading of ``_46764_``, whose tied pair is not on
a port path and was left as it is. The query that lists the pairs
(``eco_1_2/tied_pins.tcl``) finds none on a port path of release 1.2, and
fails on release 1.1's netlist with 76.

On the block side, OpenSTA's figures of the write data inputs moved by up to
9.3 ps (setup of ``s_axi_wdata[23]`` at SS, -20.08 to -10.81 ps), because it
merges the slew of the constant net into the cell's output slew. The router
does the same, so both sides moved together, and the port slacks against the
AXI4-Lite budgets keep more than 1.5 ns.
