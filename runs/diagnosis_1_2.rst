=====================================
Diagnosis of release 1.2 for 2.0
=====================================

1 Scope
=======

Release 1.2 of ``ovd`` was measured for the re-spin to release 2.0. The
layout is the release 1.2 build of run 14 (``eco12/layout``: ``finish.def``,
the final netlist ``ovd.v``), and the sign-off run is run 14's ``ovd_1_2``
(``report.json``, ``power/instances.tsv``, ``activity/activity.tcl``,
``parasitics/FF.spef`` and ``timing/func/FF``). Release 1.2 has the cells of
release 1.0, so the hold repair described here is that of the 1.0 layout
run of run 14. Every figure below names the file or run that it comes from.

Each measurement is one command on a layout folder and a sign-off run
folder, so that release 2.0 can be measured the same way.

=========================  ===================================================
Make target                Script
=========================  ===================================================
``diag-power``             ``scripts/diagnosis/power_split.py``
``diag-registers``         ``scripts/diagnosis/registers.py``
``diag-hold-buffers``      ``scripts/diagnosis/hold_buffers.py``,
                           ``hold_paths.tcl``, ``hold_before.tcl``
``diag-hold-correlation``  ``scripts/diagnosis/hold_correlation.py``,
                           ``flow_hold.tcl``
=========================  ===================================================

The folders are given as ``DIAG_LAYOUT`` and ``DIAG_SIGNOFF``, and the
results go to ``DIAG_DIR``, for example::

   make diag-power diag-registers diag-hold-buffers diag-hold-correlation \
        DIAG_LAYOUT=<build>/eco12/layout DIAG_SIGNOFF=<build>/signoff/ovd_1_2 \
        DIAG_DIR=<build>/diagnosis

2 Logic power
=============

Sign-off gives 59.56 mW at SS on the workload run (``report.json``,
``power_mw``), of which 47.33 mW is macro power. That macro figure holds
20.00 mW more than the SRAM rows of ``instances.tsv`` (the 2 mW per slab bank
and 4 mW for the weight SRAM that the IR-drop target counts). Logic power is
therefore 12.23 mW. The split by the timer's classes is given in the next
table, summed from ``instances.tsv``. It agrees with the class figures of
``report.json`` to 0.001 mW.

=================  ========  =========  =======  =======
Class (mW)         Internal  Switching  Leakage  Total
=================  ========  =========  =======  =======
Sequential         5.625     0.468      0.053    6.146
Clock network      1.137     1.706      0.090    2.932
Combinational      1.201     1.796      0.159    3.156
Logic              7.963     3.970      0.301    12.235
=================  ========  =========  =======  =======

The netlist is flat, so combinational cells carry no unit name. Each is
given to the units whose registers, SRAMs or output ports its output cone
reaches, in equal shares. 1,157 cells (0.187 mW) are shared in this way. The
clock tree row holds the clock buffers and the six clock gates. Logic power
by group is given in the following table, in mW.

================  ========  =========  =======  =====  ========
Group             Internal  Switching  Leakage  Total  Share
================  ========  =========  =======  =====  ========
u_mac_array       2.331     1.399      0.050    3.780  30.9 %
clock tree        1.137     1.706      0.090    2.932  24.0 %
u_window          0.772     0.199      0.027    0.999  8.2 %
u_weights         0.507     0.382      0.003    0.892  7.3 %
u_heads           0.603     0.169      0.017    0.790  6.5 %
u_requant         0.564     0.063      0.029    0.655  5.4 %
u_lift            0.545     0.002      0.004    0.552  4.5 %
u_emit            0.528     0.004      0.005    0.537  4.4 %
four halo units   0.666     0.007      0.028    0.700  5.7 %
u_regs            0.089     0.004      0.025    0.118  1.0 %
u_sequencer       0.081     0.014      0.002    0.096  0.8 %
u_axi_slave       0.059     0.001      0.001    0.061  0.5 %
spare             0.040     0.000      0.001    0.041  0.3 %
hold buffers      0.022     0.009      0.005    0.035  0.3 %
u_slab (logic)    0.011     0.006      0.012    0.029  0.2 %
port buffers      0.002     0.002      0.001    0.005  0.0 %
scan              0.000     0.001      0.002    0.003  0.0 %
================  ========  =========  =======  =====  ========

The halo units are ``u_west_rx``, ``u_west_tx``, ``u_east_rx`` and
``u_east_tx`` (0.173 to 0.176 mW each). ``u_clock_divider`` and
``u_core_reset`` take 0.007 mW together.

Clocking dominates. Sequential internal power (5.63 mW) is mostly clock-pin
power of registers that are clocked every cycle, and with the clock network
it makes 8.56 mW, 70% of logic power. Section 3 shows where it goes.

3 Registers
===========

A register has an RTL enable when its cell name holds ``$_DFFE_`` (the
feedback multiplexer is in the logic). Value changes per cycle are the QN
toggle rate of ``activity.tcl`` over the core clock's 2.13217e9 toggles/s.
These are changes of value, so they give a lower bound on how often a
register loads. A register is behind a clock gate when its clock pin traces
through clock buffers to one of the six ``ICGx1`` wrapper cells. The trace
agrees with the clock-pin toggle rates of ``activity.tcl`` at every register.
The 39 spare registers are left out. The registers of each unit are given in
the following table.

===============  =========  ======  =====  ======  =====  ======  ==================
Unit             Registers  Enable  Gated  Mean    < 5%   < 20%   Enable, not gated
===============  =========  ======  =====  ======  =====  ======  ==================
u_window         2,379      611     1,728  0.71%   98.5%  100%    611
u_regs           1,872      1,869   1,786  0.00%   100%   100%    83
u_mac_array      1,176      512     0      12.87%  34.7%  98.9%   512
u_lift           560        558     0      0.05%   100%   100%    558
u_emit           553        548     0      0.07%   100%   100%    548
u_requant        504        4       0      2.17%   96.6%  100%    4
u_heads          456        117     0      6.42%   30.7%  100%    117
u_weights        291        290     0      20.12%  12.0%  29.2%   290
u_east_rx        171        168     0      0.01%   100%   100%    168
u_west_rx        171        168     0      0.01%   100%   100%    168
u_east_tx        151        150     0      0.01%   100%   100%    150
u_west_tx        151        150     0      0.01%   100%   100%    150
u_axi_slave      114        107     114    0.05%   100%   100%    0
u_sequencer      72         46      0      3.40%   84.7%   95.8%  46
u_slab           9          0       0      0.18%   100%   100%    0
u_core_reset     3          0       0      0.00%   100%   100%    0
u_clock_divider  1          0       0      50.00%  0.0%    0.0%   0
All              8,634      5,298   3,628  3.13%   83.7%   97.4%   3,405
===============  =========  ======  =====  ======  =====  ======  ==================

Of the 8,634 registers, 3,628 (42.0%) are behind a clock gate. 3,514 (40.7%)
are behind the five enable gates (``u_window.u_plane_gate`` 1,728,
``u_regs.u_head_weight_gate`` 1,280, ``u_head_bias_gate`` 320,
``u_requant_gate`` 168, ``u_geometry_gate`` 18). The other 114 are the AXI4-Lite
registers behind the divider's gate, whose rates above are still per core
cycle. 3,405 registers have an enable and no gate, and 88.8% of them change in
under 5% of cycles (their mean is 2.64%).

The power of each class of register, taken from ``instances.tsv``, is given
in the next table.

================================  =========  =====  ===============
Class                             Registers  mW     uW per register
================================  =========  =====  ===============
Enable, no clock gate             3,405      3.703  1.088
Of these, changing under 5%       3,022      2.988  0.989
No enable, no clock gate          1,601      2.273  1.420
Behind an enable clock gate       3,514      0.070  0.020
Behind the divider's gate         114        0.059  0.521
================================  =========  =====  ===============

A gated register costs about 1/50 of an ungated one on this workload. The
3,022 registers that have an enable, no clock gate and change in under 5% of
cycles take 2.99 mW, a quarter of logic power. They are mainly in
``u_lift``, ``u_emit``, the staging registers of ``u_window``, the
accumulators of ``u_mac_array`` and the four halo units, and clock gating
in release 2.0 can remove most of that power. ``u_weights.weight_word``
changes in 20% of cycles and gains less.

4 Hold buffers
==============

4.1 Where they are
------------------

The finished block holds 3,148 hold buffers (``hold*``, 2,540 ``BUFx2`` and
608 ``BUFx4``). The layout logs of run 14 show that the repair after the
clock tree inserted 1,493 (margin 10 ps, placement estimates) and the repair
after global routing 1,655 (margin 20 ps, global-route estimates). The ECO
stage added none (``reports/eco/hold_changes.txt``). OpenSTA timed the final
netlist at FF with sign-off's ``FF.spef`` and ``effective.sdc`` (worst hold
12.6 ps, equal to sign-off's 12.565 ps), and the worst hold path through each
buffer gives its launching and capturing group. Every buffer lies on a
functional-mode hold path. The endpoint pins of those paths are given in the
following table.

===============================  =======
Endpoint of the worst path       Buffers
===============================  =======
Scan input (SI) of a register    1,794
D from an input port             553
SRAM input (wd_in, addr_in)      546
D from a register                255
===============================  =======

More than half of the buffers sit on scan chain links. The functional mode
times their SI hold checks with ``scan_en`` at 0, and sign-off's own hold
report lists SI endpoints among its worst. The largest groups are given in the next table (buffers, then
the worst endpoint before repair, see 4.2).

===============  ===========  =======  ====  ========  ==========
Launch           Capture      Buffers  SI    Slack ps  Under 20 ps
===============  ===========  =======  ====  ========  ==========
u_window         u_window     1,044    792   -3.2      1,021
u_lift           u_slab       488      0     -8.0      112
feat_*           u_lift       221      0     -13.5     260
west_*           u_west_rx    150      0     -21.4     64
s_axi_*          u_axi_slave  106      0     -0.1      25
u_regs           u_regs       95       95    1.3       105
u_west_tx        u_west_tx    72       72    1.8       71
east_*           u_east_rx    69       0     -11.5     55
u_mac_array      u_mac_array  61       60    -0.9      66
u_requant        u_requant    50       48    7.1       49
u_east_tx        u_window     50       50    -11.5     38
scan_*           three units  55       55    -36.9     16
===============  ===========  =======  ====  ========  ==========

The full table of 109 launch and capture pairs is ``hold_groups.txt`` in
the result folder of section 6.

4.2 Slack before repair
-----------------------

OpenROAD read the finished DEF, took the 3,148 buffers out with
``remove_buffers``, estimated every wire from placement (the clock's too)
and timed hold at FF with ``effective.sdc``, once with the 5% derates and
once with every derate set to 1. The wires are estimates. On the finished
layout, with the buffers in, the same estimates read hold 0.5 ps above
sign-off on average over 18,172 endpoints, from -14.8 to +39.2 ps. Without
the buffers, 2,472 endpoints fall under the 20 ps margin and 272 under zero.

Each endpoint's slack is split as follows. The skew is the launch clock
arrival less the capture clock arrival, with common-path pessimism removed,
without derates. OCV is the slack with derates less the slack without. The
uncertainty is 8 ps. The hold time is the library's, and the data delay runs
from the launching clock pin to the endpoint. For a path from a port, the
launch arrival is that of the reference register of the port budgets
(``u_heads.pair_bias[9]$_DFF_P_/CLK``). The means over the endpoints under the
margin are given in the following table, in ps.

=================  =======  ==========  =====  =====  =====  =====  =====
Path               Buffers  Endpoints   Slack  Skew   OCV    Hold   Data
=================  =======  ==========  =====  =====  =====  =====  =====
D from a port      553      438         3.5    -10.5  -19.0  -5.6   46.6
D from a register  255      278         15.4   -8.1   -13.0  -4.8   49.2
SRAM input         546      121         10.4   -12.4  -9.7   -50.0  90.5
Scan input (SI)    1,794    1,635       10.9   -4.9   -9.6   -6.3   39.8
=================  =======  ==========  =====  =====  =====  =====  =====

The uncertainty (-8 ps) and the router's 20 ps margin come on top of each
row. The buffers supply the difference between the slack and the margin.

The port budgets force most of the port rows. The minimum input delay is 0
relative to the reference register's clock arrival, and the reference
register takes the mean arrival of the port registers. A port register that
is clocked later than the mean therefore loses the difference (-10.5 ps on
average), and because the launch and capture clocks share no modelled path,
no pessimism is removed and OCV falls on both full clock paths (-19 ps,
against -13 ps between registers). These budgets are locked and stay in 2.0.

The SRAM rows are set by the macros' 50 ps hold time, which comes from the
typical-only SRAM view and is therefore an estimate. The ``u_window`` scan
links have the worst skew (-17.4 ps at the worst endpoint). Their skew does
not depend on whether either end is behind ``u_plane_gate`` (the four
combinations of gated and ungated ends differ by 3 ps), and the cause was not
traced further. The scan links need the buffers only because a link has
almost no logic (39.8 ps of data delay), so chains stitched with a delay cell
or a lock-up latch per link, or ordered by clock leaf, would remove most of
the 1,794 buffers.

5 Hold correlation
==================

The ECO stage repairs hold at FF to 10 ps on the router's own extraction
(``flow/eco_timing.tcl``). In run 14 it read 10.238 ps on release 1.0
(``layout/reports/eco/eco_ff.txt``). To compare endpoint by endpoint,
``flow_hold.tcl`` ran in the router (``make diag-hold-correlation``, 4 threads)
on the release 1.2 ``finish.def``. It extracted with the kit's
``rcx_patterns.rules`` and the ECO stage's options, and timed hold at FF with
sign-off's ``effective.sdc`` and Liberty. The router's slack less sign-off's
(``timing/func/FF/sta.tsv``) is given in the following table, in ps. A
positive difference is an optimistic router.

=============================  =========  =====  =====  =====  =====
Endpoints                      Count      Mean   Low    High   99%
=============================  =========  =====  =====  =====  =====
Every endpoint                 18,385     -1.30  -19.6  +4.70  +2.77
Worst 200 by the router        200        -1.30  -7.0   +1.81  +1.51
Worst 200 by sign-off          200        -0.05  -5.4   +3.71  +2.96
Both worst sets                264        -0.71  -7.0   +3.71  +2.81
=============================  =========  =====  =====  =====  =====

The router's worst hold is 10.14 ps against sign-off's 12.56 ps. Near the
margin it reads hold 0.7 ps pessimistic on average and at most 3.7 ps
optimistic, so the 10 ps ECO margin holds at least 6 ps at sign-off. The
largest optimistic endpoints are SRAM pins (``u_weights.u_ram/wd_in``, 4.6 ps
at 36 ps of slack).

OpenROAD's own ``extract_parasitics`` with the same rules was also run on
``finish.def``. It reads hold 5.1 ps pessimistic on average and 34.6 ps on
the router's worst 200 endpoints (worst slack -7.3 ps). The two extractions
differ at least in coupling capacitance (the router's log reports none, and
OpenROAD 555,682 coupling capacitors), but the cause of the gap was not
traced. This extraction does not stand for the flow's timer and is not used
above.

6 Runs and limits
=================

The commands below were run on 2026-12-23 from the working tree, on the
build folder of run 14 (``RUN14``) and with the results in a diagnosis
folder of their own (``DIAG``)::

   make diag-power diag-registers diag-hold-buffers DIAG_DIR=$DIAG/final \
        DIAG_LAYOUT=$RUN14/eco12/layout \
        DIAG_SIGNOFF=$RUN14/signoff/ovd_1_2
   make diag-hold-correlation DIAG_DIR=$DIAG/corr \
        DIAG_LAYOUT=$RUN14/eco12/layout \
        DIAG_SIGNOFF=$RUN14/signoff/ovd_1_2
   scripts/diagnosis/hold_correlation.py $RUN14/eco12/layout \
        $RUN14/signoff/ovd_1_2 --out $DIAG/corr_or

Each script fails on a missing file, an unparsed line or a row that does
not match the netlist. Two bad inputs were tried, and both stopped with exit
1: an ``activity.tcl`` with one damaged line, and an ``instances.tsv``
cut to 50,000 rows.

The following were not measured:

* hold in the shift mode, and at SS and TT
* setup, since the re-spin question was power and hold
* before-repair timing on extracted wires (placement estimates only)
* the loads of a register that keep its value, which toggle rates miss
* power at another workload or corner than the sign-off workload at SS
