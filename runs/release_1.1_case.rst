===============================
Release 1.1: the ROW_COUNT case
===============================

1 Cause and fix
===============

Release 1.0 takes any value of ``ROW_COUNT`` (GEOMETRY bits 15:8). A frame
started with ``ROW_COUNT`` 0 never ends, because the lift takes a beat only
while its row differs from ``ROW_COUNT`` and the emit unit waits for row 255.
BUSY then stays high until a core reset. Release 1.1 answers a write of
GEOMETRY with ``wstrb[1]`` set and ``ROW_COUNT`` 0 or above 200 with SLVERR,
changes no field of GEOMETRY, and reads ``REVISION`` 1 in INFO bits 7:4
(doc/specification.rst, section 1.2, and doc/interface.rst, section 6.4).

The RTL and testbench change is ``eco/ovd_1_1.patch``. Its case runs inside
``test=limits``, after the run has written its configuration. It writes
GEOMETRY with ``ROW_COUNT`` 201 (all strobes, the other fields changed as
well) and then with ``ROW_COUNT`` 0 (``wstrb`` 0x2 only), and reads GEOMETRY
back after each. It reads INFO, and then starts the run's frame and checks
its records against the count written before. These checks report a miss
and let the run go on, so that a block which takes both writes starts the
frame with ``ROW_COUNT`` 0.

2 Commands
==========

The runs used copies of ``rtl/``, ``tb/``, ``design.json``, ``tests/``,
``macros/``, ``model/`` and ``scripts/`` in a build folder. The patch was
applied to two of them by ``patch -p1 < eco/ovd_1_1.patch``, and one of these
then had its ``rtl/`` replaced by the unpatched one, so that it pairs the
release 1.0 RTL with the release 1.1 testbench. The third copy stayed
unpatched. Each copy was built and run as the Makefile's bench rule does::

   verilator --binary --timing -j 4 -Wno-fatal --top-module ovd_tb -Mdir bench/verilator \
       -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
       macros/fakeram_256x64.sv macros/fakeram7_64x256.sv \
       $(scripts/design_field files) $(scripts/design_field bench.files)
   scripts/bench_runs bench/verilator/Vovd_tb bench/runs

3 Release 1.0 RTL
=================

``test=limits`` failed. Every miss of the case was reported, and the frame
then hung until the watchdog ended the run::

   bench: case limits, 2 rows, column base 120, west 1, east 1, 1152 records
   BENCH FAIL GEOMETRY write of 0000c987 with strobe f answered OKAY, expected SLVERR (test limits, clk edge 5788, 5429613)
   BENCH FAIL GEOMETRY reads 0000c987 (OKAY) after the refused write, expected 00030278 (test limits, clk edge 5796, 5437117)
   BENCH FAIL GEOMETRY write of 00030078 with strobe 2 answered OKAY, expected SLVERR (test limits, clk edge 5804, 5444621)
   BENCH FAIL GEOMETRY reads 00000087 (OKAY) after the refused write, expected 00030278 (test limits, clk edge 5812, 5452125)
   BENCH FAIL INFO reads 00000004 (OKAY), expected 00000014 (test limits, clk edge 5820, 5459629)
   BENCH FAIL watchdog: run still going after 300001 clk cycles (test limits, clk edge 300001, 281401876)

The second read-back shows ``ROW_COUNT`` 0 in the block. START was seen at
the pins at edge 5,824, so the frame hung for 294,177 cycles before the
watchdog of 300,000 cycles ended it at edge 300,001. The testbench's own frame
budget of 316,480 cycles for two rows would have ended it later. A copy of the
testbench that printed the block's state at the watchdog read BUSY 1,
``ROW_COUNT`` 0, and no beat, record or halo word taken on any port. The
watchdog is about four times the length of the passing run, and the failing
run took 1.2 s, so it needs no change.

Two more runs of the patched testbench failed at their first check, since
their checks are fatal::

   BENCH FAIL AXI write of ffffffff to 0x008 answered OKAY, expected SLVERR (test axi_regions, clk edge 2272, 2131605)
   BENCH FAIL register 0x00c reads 00000004, expected 00000014 (test axi_phase_stuck, clk edge 5802, 5442745)

The four-state simulator gave the same six lines for ``test=limits``.

4 Release 1.1 RTL
=================

All eleven runs of ``design.json`` passed on the patched RTL with the patched
testbench. ``test=tall``, with its case written into the build folder by
``model/gen_cases.py --tall``, passed as well, and so did ``test=limits``,
``test=workload`` and ``test=axi_regions`` in the four-state simulator. The
unpatched testbench was also run on the release 1.0 RTL in the same way. The
three pairings are compared in the following table, with the cycles of each
passing run.

=========================  ====================  ==============================  ====================
Run                        1.0 testbench,        1.1 testbench,                  1.1 testbench,
                           1.0 RTL               1.0 RTL                         1.1 RTL
=========================  ====================  ==============================  ====================
``test=limits``            pass, 75,586          fail, 5 misses, then watchdog   pass, 75,626
``test=axi_regions``       pass, 66,922          fail at edge 2,272              pass, 66,986
``test=axi_phase_stuck``   pass, 46,490          fail at edge 5,802              pass, 46,490
eight other runs           pass                  pass                            pass
total                      11 passed             8 passed, 3 failed              11 passed
=========================  ====================  ==============================  ====================

The five register accesses of the case add 40 cycles to ``test=limits``.
``test=axi_regions`` also writes ``ROW_COUNT`` 200, 201, 1 and 0 with only
``wstrb[1]`` set and reads GEOMETRY back after each, which adds 64 cycles. A
copy of the patched RTL in which the check reads ``>= 200`` failed that run at
the write of 200::

   BENCH FAIL AXI write of 0000c800 to 0x008 answered SLVERR, expected OKAY (test axi_regions, clk edge 8896, 8344917)

5 Not checked
=============

The case was run on the RTL only. The patched RTL was not synthesized here,
and neither the metal-only change nor its netlists were simulated or proved
against it. Coverage and mutants were not run on the patched sources.
