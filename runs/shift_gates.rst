==========================================
Shift timing behind the clock gates
==========================================

The ovd block holds 198 clock gates (``ICGx1_ASAP7_75t_R``), 192 inferred
by synthesis and six instantiated (the AXI4-Lite divider gate, four in
``u_regs`` and one in ``u_window``). They clock 6,627 of its 8,668 flops.
In scan shift (``constraints/ovd_shift.sdc``, ``clk`` at 5.0 ns) both
``test_mode`` and ``scan_en`` are held at 1, so every gate has SE at 1 and
is open. With the kit's own library, OpenROAD's timer passes no clock
through such a gate, and sign-off times these registers on a copy of the
library in which the condition on the gate's falling clock arc is removed.
The layout flow repairs shift paths with the router's own timer, so this
record checks whether that timer clocks and checks the registers behind the
gates in shift as sign-off does.

1 What was run
==============

``make diag-shift-gates`` runs ``scripts/diagnosis/shift_gates.tcl`` in the
router once a corner (SS, then FF) with the shift constraints alone and the
extraction of the ECO stage. It walks each gate's clock tree through its
buffers to the register clock pins, and writes the rising and falling clock
arrival of every such register and the worst setup and hold slack at its D
and SI inputs. ``scripts/diagnosis/shift_gates.py`` then compares these
with sign-off's ``timing/shift`` reports of the same layout. It stops with
an error unless both timers read the same netlist (all 40,167 cells with a
timing view equal by name and master), and on any missing file, cut-short
table or unread line. It was seen to fail on a router table cut within a
line, a sign-off table cut after 60,000 lines, a sign-off folder without
its FF corner, and on the router's timing of the rebuilt layout against
run b16 (27,249 cells differ).

Two layouts were timed, both of the release 3.0 working build:

- the layout of sign-off run b16. Its finish database had been rebuilt
  before this check, so the router read the DEF that sign-off exported
  (``DIAG_SIGNOFF=build/signoff/b16``,
  ``DIAG_SHIFT_DEF=build/signoff/b16/layout/final.def``). The router does
  not read the schema of sign-off's own database.
- the rebuilt layout in ``build/layout/finish.odb``, which sign-off run
  ``ovd_1200`` read (``DIAG_SIGNOFF=build/signoff/ovd_1200``).

2 Results
=========

The shift figures of both timers are given in the following table. A
register counts as clocked when a rising clock edge reaches its clock pin.
"Checked" counts the 13,247 D and SI inputs behind the gates that carry
both a setup and a hold slack. The differences are the router's slack less
sign-off's at these inputs. Slacks are in ps.

========  ======  ========  =======  =======  =======  =====  ================  ===============
Run       Corner  Timer     Clocked  Checked  Worst    Worst  Setup difference  Hold difference
                                              setup    hold   mean / largest    mean / largest
========  ======  ========  =======  =======  =======  =====  ================  ===============
b16       SS      router    6,627    13,247   +2467.8  +16.9  -3.4 / -22.9      +1.8 / +14.6
b16       SS      sign-off  6,627    13,247   +2475.6  +10.6
b16       FF      router    6,627    13,247   +2721.4  +3.3   -0.8 / +8.9       +0.7 / +6.7
b16       FF      sign-off  6,627    13,247   +2719.4  +2.6
ovd_1200  SS      router    6,627    13,247   +2464.5  +17.6  -3.6 / -20.3      +1.7 / +15.2
ovd_1200  SS      sign-off  6,627    13,247   +2475.5  +18.9
ovd_1200  FF      router    6,627    13,247   +2712.9  +10.1  -1.0 / +10.2      +0.6 / -9.9
ovd_1200  FF      sign-off  6,627    13,247   +2711.2  +6.7
========  ======  ========  =======  =======  =======  =====  ================  ===============

Both timers time 18,570 endpoints at each corner, and no register input
that is not held constant is left without a check in the router. The
router's rising clock arrivals behind the gates are 1.8 to 2.2 ps earlier
than sign-off's on average, and at most 6.8 ps (run ``ovd_1200``, SS,
``u_regs.col_base[1]``). Setup differs by at most 22.9 ps, on ends with
more than 2.8 ns of slack. Among the ends that sign-off gives less than
50 ps of hold, hold differs by at most 9.9 ps (run ``ovd_1200``, FF,
``u_east_rx.port_data[46]``).

The worst hold at SS in run b16 is a feature input path, on which the
router reads 6.3 ps more than sign-off. Its data arrives 5.2 ps later in the
router, 4.9 ps of it in the input buffer ``rebuffer22`` (37.7 against
32.8 ps) and 2.2 ps in the clock of the register that the port budget counts
from. The constraints choose that register nearest the mean clock arrival
when they are read, which in the router is before extraction, so the two
timers count from different registers:

.. code-block:: text

   router    Startpoint: feat_data[138]   Endpoint: u_lift.write_data[394]$_DFFE_PP_
             240.71 ^ u_east_rx.rows_received[4]$_DFFE_PP_/CLK   ...   16.89  slack (MET)
   sign-off  Startpoint: feat_data[138]   Endpoint: u_lift.write_data[394]$_DFFE_PP_
             0.2385 ^ u_regs.head_weight[532]$_DFFE_PP_/CLK      ...   0.0106 slack (MET)

3 Conclusion
============

The router's timer passes the rising clock edge through a gate held open
by SE, so every register behind the 198 gates is clocked and every D and SI
input behind them is checked in shift, at SS and at FF, as at sign-off. The
shift-mode repair of the flow therefore sees the gated registers, and the
flow needs no change for them. The trap of the open gate belongs to
OpenROAD's timer with the kit's own library. A copy of the script, run once
in OpenROAD 26Q2 on the layout of run b16 with OpenROAD's own extraction,
clocked none of the 6,627 registers and left 13,369 register inputs without
a check at SS and at FF.

The flow's ECO sessions load both modes at once. A one-off session loaded
that way on the layout of run b16 also clocked all 6,627 registers in the
shift scenes at SS and FF, and gave the same worst shift setup and hold at
SS as the shift-only session. At FF it gave 10.1 ps of hold on
``scan_in[0]`` to ``u_window.staging[1][5]`` SI, sign-off's worst shift
hold end, against 3.3 ps in the shift-only session and 2.6 ps at sign-off.
Its port budgets count from a register clocked 6.8 ps later (157.3 against
150.5 ps). In the flow's view that end clears the ECO stage's 10 ps hold
margin by 0.1 ps and is not repaired. This concerns the port budgets, not
the gates.

4 What was not checked
======================

The TT corner was not timed. The falling-edge arrivals that the router
writes were not compared with sign-off's, nor were minimum pulse widths or
the gating checks at the gates' enables. The netlist check does not cover
placement or wiring. The two-mode session is not part of the make rule, and
the ECO stage's repair was not run again.
