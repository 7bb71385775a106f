========================
Pequin-OVD design review
========================

1 Findings against the architecture
===================================

The architecture of ``ovd`` was reviewed before design work, against the
requirements and the specification's limits alone. Each finding was worked
through a concrete case and recomputed with the ASAP7 Liberty and LEF views
and the sign-off rules, and the architecture was fixed before the RTL was
started. Every fix below is part of doc/specification.rst and
doc/interface.rst.

The findings are listed in the following table, with the test or run that
covers each of them. The results of these runs are recorded in ``runs/`` as
they are made.

+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| ID   | Failing case                                 | Sev.   | Fix                                          | Covered by               |
+======+==============================================+========+==============================================+==========================+
| DR1  | ``clk_axi`` is one ``clk`` cycle late. With  | high   | ``axi_phase`` is high in the cycle that      | the clock edge assertion |
|      | a register ahead of the divider gate, the    |        | begins at the NPU clock edge, the gate       | in every run,            |
|      | gate passes the edge after each edge of the  |        | enable is ``enable <= axi_phase & !enable``, | ``test=axi_phase_stuck`` |
|      | NPU's AXI4-Lite clock, so every AXI4-Lite    |        | and ``clk_axi`` is declared with             |                          |
|      | transfer gets 0.938 ns. Static timing misses |        | ``-edges {1 2 5}``. Two adjacent pulses      |                          |
|      | it, because the generated clock is declared  |        | cannot pass even with ``axi_phase`` stuck    |                          |
|      | on the intended edges.                       |        | high.                                        |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR2  | Halo words contend for banks. Both incoming  | high   | Contention is removed instead of arbitrated. | halo-latency assertion   |
|      | columns start at ``z`` = 0 and want the same |        | Each receiver takes eastbound words only at  | in the receiver,         |
|      | bank, and under a fixed priority one gap in  |        | even edges and westbound words only at odd   | ``test=workload``,       |
|      | the west stream delays the next east word to |        | edges, and a halo write takes its bank first | ``test=halo_gaps``       |
|      | 5 and then 6 cycles, beyond the bound of 4.  |        | in its slot. Every word reaches its bank     |                          |
|      |                                              |        | three cycles after it leaves the sender's    |                          |
|      |                                              |        | port register.                               |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR3  | A sender that only registers ``tx_ready``    | medium | Every halo output comes straight from a      | ``test=halo_gaps``,      |
|      | still offers the same word in the cycle      |        | register. ``*_tx_ready`` drives the load     | ``test=backpressure``    |
|      | after a transfer, and the receiver takes it  |        | enable of the sender's port register and     |                          |
|      | twice.                                       |        | ``*_rx_valid`` the capture enable of the     |                          |
|      |                                              |        | receiver's, each through one gate. No logic  |                          |
|      |                                              |        | lies between two instances.                  |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR4  | The handshake outputs are registers, so they | medium | Each reset enters through stages in its own  | ``test=reset_core``,     |
|      | stay high in the cycle after the first edge  |        | domain. The port handshake registers clear   | ``test=reset_axi``       |
|      | that samples a reset low, and a transfer in  |        | from the edge that samples the reset low,    |                          |
|      | that cycle is dropped by logic already in    |        | the logic behind them one edge later, and    |                          |
|      | reset. The AXI4-Lite readys lag further,     |        | the register file two edges after that. The  |                          |
|      | since they see a core reset only at a        |        | AXI4-Lite readys clear at the first          |                          |
|      | ``clk_axi`` edge.                            |        | ``clk_axi`` edge that samples the core's     |                          |
|      |                                              |        | reset pin or its first stage low, and no     |                          |
|      |                                              |        | request is handed to the core while it is in |                          |
|      |                                              |        | reset. The latencies are stated in the       |                          |
|      |                                              |        | specification.                               |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR5  | The compute band is overfull. At 55 um it    | high   | Band heights are derived from the            | floorplan record in      |
|      | leaves 3,119 um2 beside the weight SRAM for  |        | synthesized area of each unit at no more     | ``runs/``                |
|      | about 2,800 um2 of logic, a local density of |        | than 60% local density. The staging plane    |                          |
|      | 90% before scan, clock and hold buffers,     |        | and the bank read selects move into the slab |                          |
|      | while the slab strips stay below 10%.        |        | strips. The first cut is 20, 175, 75 and 30  |                          |
|      |                                              |        | um from north to south.                      |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR6  | The halo budget does not close across the    | medium | Each side's own halo path is held to 0.330   | abutment check at SS and |
|      | abutment. Each side may take 0.938 - 0.330 - |        | ns from the mean clock arrival. The          | FF, with its slack table |
|      | 0.028 = 0.580 ns, and two copies that do so  |        | constraints set the halo external delays to  | in ``runs/``             |
|      | need 1.160 ns against 0.910 ns.              |        | 0.580 ns, which the limits allow, so block   |                          |
|      |                                              |        | sign-off guarantees the link.                |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR7  | Port registers fall outside sign-off's       | medium | The bank columns are 6 um apart for the      | clock report in          |
|      | window of 47 ps about their mean arrival. A  |        | trunk and its buffers. The root is at        | ``runs/``, sign-off      |
|      | tree fanned out from the compute band leaves |        | mid-height, and the port registers of all    | clock check              |
|      | the south record registers about 50 ps       |        | four edges hang from balanced branches, with |                          |
|      | early, and a trunk drawn between abutted     |        | a target of 25 ps about their mean at SS and |                          |
|      | bank columns has no room for buffers.        |        | FF.                                          |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR8  | A write strobe from the ``clk_axi`` side is  | medium | The divider enable is given to the core,     | ``test=axi_regions``     |
|      | stable for two ``clk`` edges, so a start, a  |        | which acts on a ``clk_axi`` signal only in   |                          |
|      | write-one-to-clear or a weight               |        | the cycle after a ``clk_axi`` edge. Every    |                          |
|      | read-modify-write acts twice. A one-cycle    |        | signal from ``clk`` to ``clk_axi`` is held   |                          |
|      | pulse from the core can fall between two     |        | until a ``clk_axi`` edge has passed.         |                          |
|      | ``clk_axi`` edges, and a response is never   |        |                                              |                          |
|      | sent.                                        |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR9  | An AXI4-Lite read of the weight window       | medium | Weight window accesses and parameter writes  | ``test=axi_regions``     |
|      | during a frame finds no free SRAM port. It   |        | while busy are answered with SLVERR and have |                          |
|      | either corrupts a MAC step or holds the bus  |        | no effect. BUSY lasts until the last record  |                          |
|      | for up to a frame.                           |        | is in the output FIFO and the last halo word |                          |
|      |                                              |        | has been sent. A start while busy is also    |                          |
|      |                                              |        | answered with SLVERR.                        |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR10 | Record backpressure has no path back to the  | medium | The sequencer starts a voxel only while the  | ``test=backpressure``    |
|      | array. With ``rec_ready`` low the 8-entry    |        | FIFO has room for every voxel in flight, so  |                          |
|      | FIFO covers only 8 voxels, and the pipeline  |        | the array stops at a voxel boundary.         |                          |
|      | has no stall.                                |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| DR11 | An absent neighbour blocks transmission.     | medium | A side whose PRESENT bit is clear neither    | ``test=west_edge``,      |
|      | With its ready tied low, a sender that must  |        | sends nor receives, and its halo column      | ``test=east_edge``       |
|      | send its edge column stalls, and an instance |        | reads as zero.                               |                          |
|      | that frees a slot only after sending         |        |                                              |                          |
|      | deadlocks after three rows.                  |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+

2 Further cases
===============

Two further cases, R1 and R2, were found by reading the architecture against
the requirements. Nothing was run to find them. R3 is a hazard of release 1.0
that release 1.1 removes (doc/specification.rst, section 1.2). The cases are
listed in the following table.

+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| ID   | Failing case                                 | Sev.   | Fix                                          | Covered by               |
+======+==============================================+========+==============================================+==========================+
| R1   | A core reset arrives while an AXI4-Lite      | high   | Every access that is accepted and not        | ``test=reset_core``      |
|      | access is accepted but not yet answered. The |        | answered when the AXI4-Lite side first sees  |                          |
|      | core drops the access, no response is ever   |        | the core in reset is answered with SLVERR,   |                          |
|      | sent, and the bus hangs.                     |        | and a late reply from the core is discarded. |                          |
|      |                                              |        | A write answered in this way may or may not  |                          |
|      |                                              |        | have taken effect.                           |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| R2   | A neighbour starts earlier and sends halo    | high   | The receive readys and ``feat_ready`` are    | ``test=early_neighbour`` |
|      | words before this instance has started. The  |        | low while idle. A start initializes the slab |                          |
|      | words land in a slab whose row slots and     |        | state before any of them rises, so the early |                          |
|      | counters are not yet set, or are lost.       |        | neighbour waits with its valid high.         |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| R3   | GEOMETRY is written with ``ROW_COUNT`` 0 and | medium | Fixed in release 1.1. A write of GEOMETRY    | ``test=limits`` and      |
|      | a frame is started. The lift takes a beat    |        | with ``wstrb[1]`` set and ``ROW_COUNT`` 0 or | ``test=axi_regions`` of  |
|      | only while its row differs from              |        | above 200 is answered with SLVERR and        | the release 1.1          |
|      | ``ROW_COUNT``, which it never does from row  |        | changes no field, and INFO reads             | testbench                |
|      | 0, and the emit unit waits for row 255, so   |        | ``REVISION`` 1 in bits 7:4. Release 1.0      |                          |
|      | BUSY stays high until a core reset. With a   |        | keeps its behaviour.                         |                          |
|      | count above 200 the block waits for rows     |        |                                              |                          |
|      | that never come.                             |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+

3 Smaller points taken into the design
======================================

The following points were taken into the specification without a failing case
of their own.

* The record carries the global column, ``COL_BASE`` plus the strip column
  0 to 39.
* The requantize multiply is 32 by 17 bits signed, with the unsigned scale
  zero-extended.
* The register-to-register budget between distant clock branches is about
  0.75 ns, and the AXI4-Lite port paths are budgeted on the 1.876 ns period.
* Both SRAM views are typical only (218 ps clock to output, 50 ps setup and
  hold), and sign-off derates them by 10%. Figures that rest on them are
  estimates. The hold repair that they need at about 870 macro inputs is
  counted in the cell estimate and given room along the macro pin edges.
* The 3.5:1 aspect applies to the die outline.
* The zero planes at heights -1 and 16 come from the operand select and are
  not held in registers.
* The throughput allowance is 220 / 216 - 1 = 1.85% over the channel steps.

4 Findings not taken
====================

Two findings were not taken, for the reasons below.

The ceiling of 100,000 cells in the limits stays. The figure of 50,000 is an
estimate, and synthesis settings alone move the count by up to half. The size
is set by choosing the ``ARRAY_WIDTH`` whose placed cell count lies nearest
50,000, and that count is reported.

Clock insertion, skew and the SLVT share stay out of the limits. The sign-off
clock figures count only registers, and the SLVT share is not one of its
figures. The project's own scripts measure all three against the targets of
the specification.

5 Status of the tests and runs
==============================

The following table gives the result of the test or run named for each
finding, as of the whole sign-off run 8 (``runs/signoff_run8.rst``, build from
commit ``a5408ad``, RTL frozen at ``8ebe774``). The testbench runs were read
from the sign-off bench and gate-level checks of that run, which repeat every
run on the RTL, the synthesized netlist and the final netlist.

======  ==========================================  ======  ===========================================
ID      Test or run                                 Result  Checked
======  ==========================================  ======  ===========================================
DR1     clock edge assertion, ``axi_phase_stuck``   pass    every ``clk_axi`` edge met the model's
                                                            NPU clock in all 11 runs
DR2     halo-latency assertion, ``workload``,       pass    no assertion fired
        ``halo_gaps``
DR3     ``halo_gaps``, ``backpressure``             pass    every halo word and record checked
DR4     ``reset_core``, ``reset_axi``               pass    latencies of doc/interface.rst, section 7
DR5     floorplan record, floorplan check           pass    compute band 50.9% after global
                                                            placement (bound 60%)
DR6     abutment check at SS and FF                 pass    worst halo link setup +435.0 ps (SS),
                                                            hold +52.0 ps (FF)
DR7     own clock report, sign-off clocks check     pass    port registers 5.4 ps (SS) and 7.5 ps (FF)
                                                            about their mean, target 25 ps; sign-off
                                                            port skew 5.9 ps against 46.9 ps
DR8     ``axi_regions``                             pass    each strobe acted once
DR9     ``axi_regions``                             pass    SLVERR for every busy access
DR10    ``backpressure``                            pass    no record lost or reordered
DR11    ``west_edge``, ``east_edge``                pass    edge columns read as zero
R1      ``reset_core``                              pass    SLVERR for the access cut by the reset
R2      ``early_neighbour``                         pass    early words waited and were taken after
                                                            the start
R3      ``limits``, ``axi_regions`` (release 1.1)   pass    SLVERR and GEOMETRY unchanged for
                                                            ``ROW_COUNT`` 201 and 0, ``REVISION`` 1
======  ==========================================  ======  ===========================================

R3 was not part of run 8. Its result comes from the patched testbench on the
patched RTL of release 1.1, in which all eleven runs pass. The same testbench
fails ``test=limits`` on the release 1.0 RTL, where the frame hangs until the
watchdog ends it (``runs/release_1.1_case.rst``). Since commit ``2b74485`` this
testbench and RTL are the ones in ``tb/`` and ``rtl/``.

6 Findings for release 2.0
==========================

Release 1.2 was measured for the re-spin to release 2.0
(``runs/diagnosis_1_2.rst``). Each finding below is shown on the release 1.2
layout and sign-off of run 14, and none changes the function or the ports.
Run 16 is the release run of release 2.0. The findings are listed in the
following table.

+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| ID   | Failing case                                 | Sev.   | Fix                                          | Covered by               |
+======+==============================================+========+==============================================+==========================+
| D1   | 3,405 registers with an enable and no clock  | medium | Synthesis infers ICGx1 gates on registers    | run 16 (goals, ``rtl``,  |
|      | gate are clocked on every edge. 88.8% of     |        | that hold their value (580 gates), and the   | ``equiv``,               |
|      | them change in under 5% of cycles, and they  |        | place stage moves their test enables onto    | ``check-scan``)          |
|      | draw 3.70 mW of 12.23 mW of logic power.     |        | ``scan_en``. Logic power is a sign-off goal  |                          |
|      |                                              |        | of 11.0 mW.                                  |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| D2   | The mapper joins two or three inputs of a    | high   | The 27 complex gates that the mapper used in | ``check-ties`` in CI and |
|      | complex gate on one net, in 10,153 cells of  |        | this way are barred in synthesis and repair. | run 16,                  |
|      | the synthesized netlist. The router's timer  |        |                                              | ``runs/cell_set.rst``    |
|      | and sign-off's time such a pair apart.       |        |                                              | trials                   |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| D3   | Chains stitched before the tree join flops   | medium | Behind the tree each chain keeps its flops   | ``runs/hold_repair.rst`` |
|      | on different clock branches. A hop has       |        | and is stitched again leaf net by leaf net.  | trials, run 16           |
|      | almost no logic and misses hold under the    |        |                                              |                          |
|      | derates, so 1,794 hold buffers sit on SI     |        |                                              |                          |
|      | pins.                                        |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| D4   | Repair on estimated wires places 1,493 hold  | medium | Hold is repaired only in the ECO stage, at   | ``runs/hold_repair.rst`` |
|      | cells behind the tree (10 ps margin) and     |        | 10 ps on the router's extraction.            | trials, run 16           |
|      | 1,655 at global route (20 ps), and the ECO   |        | ``check-hold-cells`` allows 1,600.           |                          |
|      | stage on extracted wires needs none.         |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| D5   | The locked budgets give every input a        | medium | The budgets stay. Each input port buffer is  | ``runs/hold_repair.rst`` |
|      | minimum delay of 0 from the mean clock       |        | an HB4xp67 delay cell (42.8 ps on            | trials, run 16           |
|      | arrival, so an input needs about 43 ps of    |        | ``east_rx_data[5]``).                        |                          |
|      | data delay at FF. 553 hold buffers supplied  |        |                                              |                          |
|      | it.                                          |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| D6   | SRAM inputs need the 50 ps hold time of the  | low    | None, since the views are the kit's. The ECO | run 16 (sign-off hold)   |
|      | typical-only views (an estimate), which 546  |        | stage repairs these inputs.                  |                          |
|      | buffers supplied.                            |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| D7   | The ECO stage's 10 ps hold margin rested on  | medium | Compared at all 18,385 endpoints of release  | diagnosis of release     |
|      | the worst slack alone (router 9.9 ps,        |        | 1.2, the router is at most 4.7 ps optimistic | 1.2, section 5, run 16   |
|      | sign-off 8.0 ps, run 7), which says nothing  |        | and 3.7 ps near the margin, so 10 ps stays.  | (sign-off hold)          |
|      | of other endpoints.                          |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+

7 Findings for release 3.0
==========================

Release 3.0 adds the 1.2 GHz speed grade to the release 2.0 function at the
same footprint. Its plan, limits and work order were reviewed by reading,
against release 2.0's reports at 1.066 GHz, before any run at the new
period. The port shares, the divided clock, the shift entries, the IR-drop
figures, the outline goal and the configuration names were found
consistent. The faults found are listed in the following table.

+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| ID   | Failing case                                 | Sev.   | Fix                                          | Covered by               |
+======+==============================================+========+==============================================+==========================+
| SG1  | A multiplier split that registers the        | high   | Both grades are held to one logic energy a   | goals of ovd_1200 and    |
|      | carry-save pair adds about 1,024 registers   |        | cycle, 10.53 pJ (release 2.0's 9.57 pJ and   | ovd in run 18            |
|      | clocked on every edge, about 0.8 mW at 1.066 |        | 10%), that is 12.6 mW at 1.2 GHz and 11.2 mW |                          |
|      | GHz, which gives 11.0 and 12.3 mW against    |        | at 1.066 GHz, as the goal logic_energy_pj of |                          |
|      | logic power goals of 11.0 and 12.0 mW.       |        | both configurations.                         |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| SG2  | Sign-off runs the bench at the design file's | high   | ovd_1200 names design_1200.json, equal to    | bench and power of       |
|      | first clock, 0.938 ns, and wants the         |        | design.json but for clk at 0.833 ns.         | ovd_1200 in run 18,      |
|      | workload at the constraints' period within   |        |                                              | bench of ovd_1200 in CI  |
|      | 1%, so the power check of a 1.2 GHz          |        |                                              |                          |
|      | configuration that shares design.json fails  |        |                                              |                          |
|      | and measures the wrong clock.                |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| SG3  | At 0.833 ns a register budget of 0.75 ns of  | medium | 0.73 ns of logic within one branch and 0.65  | trial A by path group    |
|      | logic misses by 28 ps within one branch and  |        | ns between distant branches (specification,  | (runs/speed_grade.rst),  |
|      | by about 68 ps between distant branches,     |        | section 12.1). The port register spread      | setup of ovd_1200 in run |
|      | after the 5% derate, the 35 ps setup time    |        | keeps its 25 ps target against sign-off's    | 18                       |
|      | and the early capture clock.                 |        | 41.7 ps.                                     |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| SG4  | The slab bank address path has +29.9 ps at   | medium | The SRAM inputs are a path group of the      | runs/speed_grade.rst,    |
|      | 1.066 GHz through a 126 ps hold cell that    |        | trial. Their hold cells came from a clock    | setup and hold of both   |
|      | the SRAM's 50 ps hold time needs at any      |        | that reached the SRAMs a mean 24 ps after    | configurations on the    |
|      | period, so it misses by about 75 ps at 0.833 |        | the launching registers, so each SRAM clock  | SRAM pins in run 18      |
|      | ns, and neither SLVT cells nor the           |        | buffer is fed one tree level above the       |                          |
|      | multiplier split reach it.                   |        | registers (T2).                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| SG5  | The work order let a miss at 1.2 GHz stand   | medium | After three different attempts a miss would  | none: the grade closed,  |
|      | while it required --release for both         |        | stand in tb/pending under ovd_1200 with its  | and --release ran for    |
|      | configurations, which allows nothing open.   |        | best figure and cause, --release would run   | both configurations in   |
|      |                                              |        | for ovd alone, and the README would say that | run 18                   |
|      |                                              |        | the 1.2 GHz grade is not signed off.         |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+

The trial of the release 2.0 sources at 0.833 ns (``runs/speed_grade.rst``)
found the further faults in the following table. Run 18 is the release run
of release 3.0.

+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| ID   | Failing case                                 | Sev.   | Fix                                          | Covered by               |
+======+==============================================+========+==============================================+==========================+
| T1   | Sign-off found 0.356 to 0.362 ns of slew at  | high   | The place stage repairs the tree with the    | electrical of both       |
|      | SS on 17 pins of the scan enable tree (limit |        | enable free and a 20% margin, then keeps its | configurations in run 18 |
|      | 0.32 ns). The constraints hold scan_en       |        | cells and nets untouched.                    |                          |
|      | constant, so the router's timer gives the    |        |                                              |                          |
|      | tree no wires and no slew, and setup repair  |        |                                              |                          |
|      | behind the tree cut its root and half        |        |                                              |                          |
|      | buffers from BUFx12f to BUFx2.               |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| T2   | 353 of 836 hold cells sat on SRAM inputs.    | medium | Each SRAM clock buffer copies its leaf's     | check-hold-cells and     |
|      | The SRAM clock buffer copied a leaf at the   |        | driver and is fed from that driver's input.  | sign-off hold in run 18  |
|      | registers' depth, so the SRAMs were clocked  |        | The same netlist took 523 hold cells in all  |                          |
|      | a mean 24.0 ps after the registers that      |        | against 721.                                 |                          |
|      | launch their inputs.                         |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| T3   | The 586 clock gates of release 2.0 serve     | medium | Synthesis puts at least 16 register bits     | runs/speed_grade.rst     |
|      | about six registers each. At 0.833 ns the    |        | behind an inferred gate (198 gates), which   | trials, goals in run 18  |
|      | clock network drew 4.90 mW of 11.73 mW of    |        | measured best of 8 to 128 bits: clock        |                          |
|      | logic power.                                 |        | network 3.01 mW, logic 10.12 mW.             |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| T4   | The ECO stage's second setup round left one  | low    | A last hold round at FF follows it.          | the ECO report of run 18 |
|      | hold end at 7.5 ps, under its 10 ps margin,  |        |                                              |                          |
|      | so the stage failed.                         |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| T5   | Detailed routing left two Lef58EolKeepOut    | low    | The route stage gives the cells that a       | routing of both          |
|      | markers on M2 where an OAI31xp67 abutted a   |        | violation names a site of room on each side  | configurations in run 18 |
|      | scan flop, in every pass and with other      |        | and routes their nets again. The ECO stage   |                          |
|      | seeds.                                       |        | routes the named nets again without moving   |                          |
|      |                                              |        | cells.                                       |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+


Two weaknesses stay open. The ECO stage times an input port against a
reference register that it picks with both modes loaded, so in build F it
read hold on ``scan_in[0]`` at 10.0 ps where sign-off read 2.5 ps, more
than the 4.7 ps of the comparison that set the ECO margin (specification,
section 12.5, and ``runs/shift_gates.rst``). The stage also times hold at
FF only, while the feature inputs into the gated ``u_lift.write_data``
registers have their least hold slack at SS (+18.4 ps in run 18), and a
coarser gating of 32 bits missed there by 7.4 ps. Run 18 meets hold at
every corner with +6.7 ps.

8 Review of the compact derivative
==================================

Release 4.0 lays out release 3.0's netlist again in a compact outline from
65% starting utilization (doc/specification.rst, section 15). Its plan,
outline and locked limits were reviewed by reading, against release 3.0's
finished layout and reports. The outline arithmetic, the bank columns and
the strips beside them, the north and halo pin pitches, the power straps
at the new width, the length of the clock trunk, the distances to the
banks, the limits at both grades, the hold budget, the modes, resets and
divider, and the abutment check of two compact copies were found
consistent. The faults found are listed in the following table.

+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| ID   | Failing case                                 | Sev.   | Fix                                          | Covered by               |
+======+==============================================+========+==============================================+==========================+
| CD1  | No band split meets the 60% band density.    | high   | The derivative's band density bound is 70%,  | the placement and        |
|      | The plan sized the bands from the frozen     |        | at which those bands need 7.7 + 64.3 + 13.3  | global-route trial       |
|      | RTL's synthesized areas with 10% added, but  |        | = 85.3 um, and its average density stays     | (``runs/compact.rst``),  |
|      | release 3.0's finished layout holds 1.24     |        | near 60%. The band plan is drawn from the    | the floorplan check of   |
|      | times the netlist's LEF area (5,860.1 um2,   |        | data flow, with room taken in the 16.0 um    | the derivative at its    |
|      | of which 384.2 north, 2,682.1 slab, 2,128.1  |        | strips beside the banks, and the placement   | own bound                |
|      | compute and 665.6 south). At 60% the north,  |        | and global-route trial at the locked outline |                          |
|      | compute and south bands then need 9.0 + 71.4 |        | decides it from its density and congestion   |                          |
|      | + 15.5 = 95.9 um of the 87.1 um of rows left |        | maps.                                        |                          |
|      | beside the bank columns, so the floorplan    |        |                                              |                          |
|      | check fails in some band for every split.    |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| CD2  | The plan derived the outline from synthesis' | medium | The outline is derived on the LEF            | sign-off's die-area goal |
|      | Liberty cell area (4,557.6 um2), while the   |        | footprints, 11,884.4 / 0.65 = 18,283.7 um2   | of ``ovd_compact`` and   |
|      | floorplan script and the full-size outline   |        | of core, which gives a die of 73.656 x       | ``ovd_compact_1200``,    |
|      | use LEF footprints (4,710.4 um2). The        |        | 257.796 um = 18,988.2 um2 (goal 18,985 to    | the floorplan check      |
|      | script's formula at 65% gives 73.656 x       |        | 18,995 um2). It is frozen in the             | reading the derivation   |
|      | 257.796 um, 218 um2 above the plan's first   |        | derivative's floorplan settings.             | back                     |
|      | goal, which the script meets only when       |        |                                              |                          |
|      | forced, at 65.8% by its own measure.         |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| CD3  | The band plan, the utilization and the       | medium | The band plan, the starting utilization and  | the full-size floorplan  |
|      | density bound were fixed in the shared       |        | the density bound are settings of each       | and finished DEF         |
|      | scripts and the floorplan check. Run on      |        | block, kept with its outline and read by the | byte-equal to release    |
|      | commit ``5a530c3`` at the compact outline,   |        | floorplan check, with release 3.0's values   | 3.0 (SHA-256 below), the |
|      | the full-size plan gives a slab band of      |        | for the full-size block.                     | derivative's floorplan   |
|      | 148.99 um, and the floorplan stage stops     |        |                                              | check at its own plan,   |
|      | with "bank columns of 168.29 um exceed the   |        |                                              | seen to fail on a band   |
|      | slab band of 148.99 um". Given another plan, |        |                                              | plan that does not fit   |
|      | the check would still fail on the bank band, |        |                                              | (bad_bands.py in         |
|      | the halo pin sides and the band density.     |        |                                              | tests/cases/floorplan)   |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+

The finished DEF of the full-size block has the SHA-256 sum
``54edc50b592a910d3f0986826c49c4197ba56b858a4c425e360f1752af245d0c``, that
of release 3.0. The full-size block keeps its released ECO stage, so the
two weaknesses listed at the end of section 7 stay with release 3.0. The
derivative's ECO stage times hold at SS, TT and FF with one mode loaded in
each session (doc/specification.rst, section 15.7).

The runs that cover the findings gave the following results. For CD1, the
placement of the derivative's band plan held the bands at 62.0, 45.3, 64.0
and 53.5% north to south against the 70% bound, and global routing ended
with no overflow (``runs/compact.rst``, section 2). For CD2, sign-off
measured a die of 18,988.2 um2 in both derivative configurations, within
the goal, and the floorplan check read back a start of 65.1% from the frozen
outline. For CD3, the full-size finished DEF of the release run 20 has the
SHA-256 sum above, and the floorplan check failed on the scaled full-size
plan at the compact outline (``runs/compact.rst``, section 4).

9 Review of the low-power derivative
====================================

Release 5.0 holds the slab in four ``fakeram_256x128`` banks at release
4.0's outline and pins (doc/specification.rst, section 16). Its plan and
locked limits were reviewed by reading, against release 4.0's figures,
release 3.0's sign-off power report by instance, the kit's views of both
slab macros and the released RTL of the slab, halo links, lift and window.
The halo pair write was worked through a column with gaps, both parity
slots, a word waiting for its row slot, the window reading a halo cell, a
core reset in mid-column, the first cycle after a reset, a side whose
PRESENT bit is clear, and the first and last rows and columns. It was found
sound, because the receivers take a word only once its row slot is free and
the window reads only complete rows. The lift's word map, the readers' lane
selects, bank contention, the throughput against 220, the energy estimate
of about 41.5 pJ a cycle against the goal of 43.5 pJ, the bank columns in
the slab band, the macro pin pitch and the count of SRAM inputs that need
hold delay were found consistent. The faults found are listed in the
following table.

+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| ID   | Failing case                                 | Sev.   | Fix                                          | Covered by               |
+======+==============================================+========+==============================================+==========================+
| LP1  | Both constraints files named the SRAM cells  | medium | Both files find the derated cells by query,  | sign-off's constraint    |
|      | that take the 10% derate of their            |        | as every ``fakeram`` cell of the netlist, so | checks of all six        |
|      | typical-only views (``fakeram_256x64`` and   |        | one set of files serves all three blocks,    | configurations, CI's     |
|      | ``fakeram7_64x256``). On the derivative's    |        | and the full-size and compact blocks keep    | placement of the         |
|      | netlist the first name matches nothing,      |        | the cells that they derated before.          | derivative, the          |
|      | which sign-off's constraint check and CI's   |        |                                              | full-size and compact    |
|      | placement fail on, and the four              |        |                                              | finished DEFs byte-equal |
|      | ``fakeram_256x128`` banks would be timed     |        |                                              | to releases 3.0 and 4.0  |
|      | without the derate, 22 ps optimistic on      |        |                                              |                          |
|      | clock to output, more than release 4.0's     |        |                                              |                          |
|      | setup margin of +13.8 ps at 1.2 GHz.         |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+
| LP2  | The limits counted 4.51 mW for a 256 x 128   | low    | 4.52 mW a bank at 1.2 GHz in the locked      | sign-off's IR-drop check |
|      | bank at 1.2 GHz, while two of the            |        | limits, so the SRAM load for the IR drop     | of ``ovd_lp_1200``       |
|      | specification's 256 x 64 banks at that grade |        | stays 22.59 mW.                              |                          |
|      | take 2 x 2.26 = 4.52 mW, so the SRAM load    |        |                                              |                          |
|      | for the IR drop fell from 22.59 to 22.55 mW. |        |                                              |                          |
+------+----------------------------------------------+--------+----------------------------------------------+--------------------------+

The constraints now find the derated cells with ``get_lib_cells
-of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"]``.
The kit's model of ``fakeram_256x128`` ORs written data into the old word,
like that of ``fakeram_256x64``, so the project has its own model, in which
a write replaces the word. This was taken as work for the design, not as a
fault. The plan put the kept even voxel in the receivers. It was placed in
the slab's write path instead, one pair register for each receiver, which
changes none of the cases worked through above and leaves the receivers
shared with the other blocks.

The runs that cover the findings gave the following results. For LP1,
sign-off's constraint checks (``sdc``, ``constrained`` and ``exceptions``)
passed in all six configurations of the release run 22, and CI's placement
and early sign-off of the derivative passed at both grades. The finished
DEFs of the full-size and compact blocks in that run had the SHA-256 sums
``54edc50b...5d0c`` and ``8b4a54f0...ef3b``, those of releases 3.0 and 4.0. For LP2, sign-off's IR-drop check of
``ovd_lp_1200`` counted 4.52 mW a bank and measured 0.57% on VDD and 0.89%
on VSS against 3%. The pair write is covered by the derivative's testbench
runs ``test=pair_gap``, ``test=pair_reset`` and ``test=row_complete`` and
by the ``odd_follows_even`` assertion. All three runs passed, with no
assertion failing, in the coverage and mutant checks of run 21. A release
run holds coverage and mutants to the locked testbench alone and does not
run them.
