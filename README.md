# Pequin-OVD

Pequin-OVD is the occupancy flow voxel decoder (`ovd`), an ASAP7 hard macro of
an occupancy-perception NPU. Five abutted instances each take a 40-column strip
of a 200 x 200 bird's-eye-view grid of 128-channel INT8 features, lift every
cell into 16 voxels of 8 channels, run a 3x3x3 convolution (8 to 8 channels,
INT8, INT32 accumulation), requantize, and apply two 1x1x1 heads that give 18
class logits and an INT16 flow vector. A 64-bit record leaves for every voxel
that is not free. Halo columns pass between neighbours on 64-bit valid/ready
links, and the parameters load over AXI4-Lite. The core runs at 1.066 GHz, the
AXI4-Lite port at 533 MHz on a clock divided from it. The block holds nine SRAM
macros (eight `fakeram_256x64` slab banks and one `fakeram7_64x256` weight
memory) and is built at `ARRAY_WIDTH` = 4 (32 multipliers, 54 cycles a voxel).

<img src="doc/images/ovd_routed.png" alt="Routed ovd: slab banks in two columns, weight SRAM at the east edge" width="120">

The picture shows the routed release 2.0 block of the release run run16 (die 83.6 x 292.6 um, north up): the eight
slab banks in two columns with the clock channel between them, the weight SRAM
against the east edge of the compute band, and the halo pins on both long
edges.

**Status: release 2.0 meets every target of the requirements and every
release 2.0 target of the specification**, where the figures that rest on
the typical-only SRAM views are estimates. In the release run run16 (`make
signoff` from a clean checkout of commit `4b6fbe9` with an empty build
folder) sign-off gave SIGNOFF PASS for `ovd` in the modes `func` and `shift`
at SS, TT and FF, with its goals, and every own check of `make signoff`
passed. `signoff run signoff/ovd.toml --release` on the same build gave
SIGNOFF PASS. The mutant survivors of the sign-off bench stay listed under
open items; they are within the command's bars.

## Release 2.0

Release 2.0 is commit `4b6fbe9`. It is a new synthesis and layout of the
release 1.2 function (release 1.1's RTL, `REVISION` 1) at the same
footprint, so that a chip can take it in place of release 1.2. The changes
follow the diagnosis of release 1.2 in `runs/diagnosis_1_2.rst`:

- Synthesis infers clock gates on the registers that hold their value (580
  gates for 3,289 bits, besides the six of the RTL), and the place stage
  moves their test enables onto `scan_en`. 80.1% of the registers are now
  behind a clock gate, against 42.0%.
- The cell set is chosen on measurements (`flow/cell_set.tcl`,
  `runs/cell_set.rst`): the kit's `xp` and `x1p` cells are free, and the 27
  complex gates that the mapper used with inputs joined on one net are
  barred. No cell has two inputs on one net, against 10,153 in release
  1.2's synthesized netlist.
- Hold is repaired at its causes (`runs/hold_repair.rst`): scan chains are
  restitched leaf by leaf behind the clock tree, every input port buffer is
  a delay cell, and hold repair is called only in the ECO stage on extracted
  wires, at the 10 ps margin that the router's measured correlation with
  sign-off supports. The block has 788 hold cells, against 3,148.

The release 2.0 targets of the specification (section 1.1) against release
1.2 are given in the following table.

| Release 2.0 target | Limit | Release 1.2 (run14) | Release 2.0 (run16) |
|---|---|---|---|
| Logic power (`power_mw - macro_power_mw`, workload, SS) | 11.0 mW | 12.23 mW | 10.21 mW |
| Cells with two inputs on one net, synthesized and final netlist | 0 | 10,153 and 9,975 | 0 and 0 |
| Hold repair cells | 1,600 | 3,148 | 788 |
| Worst setup, `func`, SS | +18.1 ps | +23.1 ps | +32.3 ps |
| Hold at FF, with the ECO stage's 10 ps margin on the router's extraction | met | +12.6 ps | +7.0 ps |
| Pins and outline of release 1.2's LEF | equal | | equal (`check-pins`) |

The comparison of every figure with release 1.2 is in
`runs/release_2.0.rst`. `make handoff` writes the hand-off set of release
2.0 in `build/handoff`, and a chip that takes it changes the GDS, netlists,
views and SPEF and keeps the outline, pins, clock entry and constraints
(doc/integration.rst, section 8).

## Earlier releases

Releases 1.0, 1.1 and 1.2 build from their release commits, each with `make
signoff` and `make handoff` from a clean checkout with an empty build folder
(at `03ed887`, `make signoff` builds all three and `make handoff RELEASE=1.1`
or `RELEASE=1.2` writes the later sets). Their views stay committed as
released, in `views/`, `views/1.1` and `views/1.2`.

| Release | Commit | Release run | Record |
|---|---|---|---|
| 1.0 | `be240a4` | run9 | `runs/release_1.0.rst` |
| 1.1 | `2b199b6` | run11 | `runs/release_1.1.rst` |
| 1.2 | `03ed887` | run14 | `runs/release_1.2.rst` |
| 2.0 | `4b6fbe9` | run16 | `runs/release_2.0.rst` |

Release 1.2 (`03ed887`) is a metal-only change of release 1.1's finished
database that moves 78 pins of 75 cells off joined pairs on port paths, so
that its views lie within 10 ps of extracted timing at every port. Release
1.1 (`2b199b6`) is a metal-only change of release 1.0's that answers a
`ROW_COUNT` outside 1 to 200 with SLVERR and reports `REVISION` 1. Release
1.0 (`be240a4`) is the first block released to chip integration. The views
of releases 1.0 and 1.1 miss the 10 ps view target at seven AXI4-Lite
inputs (17.6 ps at SS), which release 1.2 removed; they stay as they were
handed off.

## Targets and results

Figures come from release 2.0 in the release run run16 (`runs/release_2.0.rst`,
build from commit `4b6fbe9`): its whole sign-off and the own checks of `make
signoff` on its layout and the committed views in `views/2.0`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS, 5% OCV, 28 ps setup uncertainty | setup +32.3 ps (func, SS, extracted); shift +2,431 ps | run16 |
| Hold | met at FF, 8 ps uncertainty | +7.0 ps func, +7.0 ps shift (FF) | run16 |
| Throughput | `cycles_per_voxel * array_width` <= 220 | 54.35 x 4 = 217.39 | run16, bench `test=workload` |
| Results | bit-exact against the reference model | 11 of 11 testbench runs pass on the RTL, the synthesized and the final netlist | run16 bench, gatesim |
| Size | about 50,000 placed cells (estimate) | 40,172 placed cells besides fill and taps, 340 of them spare cells; 34,055 synthesized | run16 |
| Outline | 3.5:1, long edges west and east, 53% starting utilization, frozen at RTL freeze; die area 24,450 to 24,460 um2 | 83.592 x 292.572 um (24,456.7 um2), 56.0% placed | run16 goals, floorplan-check |
| Pins | halo on the long edges, mirrored; feature and AXI4-Lite north, records south; release 1.2's pins | 132 halo pairs mirrored, 0 of 732 pins misplaced; every pin equal to release 1.2's LEF | run16 floorplan-check, check-pins |
| Scan | full scan, 16 chains | 8,634 scan flops in 16 chains of 539 to 540, each shifted on the final netlist; 34 spare flops off the chains | run16 check-scan |
| Clock gating | clock gates with a test enable | 586 gates (580 inferred, 6 in the RTL), 80.1% of the registers behind a gate | run16, runs/release_2.0.rst |
| Equivalence | netlists equal to the RTL | routed netlist proved equal to the RTL by the equivalence checker; equal to the synthesized netlist register by register, and to the RTL with 709 of 27,006 compare points on random runs | run16 equiv, rtl, equivalence-routed |
| Port budgets and skew | port registers within 5% of the period about their mean | 9.7 ps (clk, SS), 2.4 ps (clk_axi) | run16 check-clocks |
| Electrical | slew 0.32 ns, capacitance | 0 pins over in either mode | run16 |
| Routing, DRC, LVS | M2 to M7, no marker | 0 opens, shorts or rule violations; DRC and LVS pass | run16 |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | clk 295.5 ps, skew 23.4 ps; clk_axi 290.8 ps (SS) | run16 check-clocks |
| Port register spread | 25 ps about the mean at SS and FF | 9.7 ps SS, 6.1 ps FF | run16 check-clocks |
| SLVT share | 35% of cells at most | 7.44% | run16 check-vt |
| Power and IR drop | 3% static drop a rail at SS | 57.4 mW (workload, SS, estimate), logic 10.2 mW; 0.72% VDD | run16 |
| Liberty and LEF views | SS, TT, FF within 10 ps of extracted timing | every port within 10 ps: worst 5.6 ps (SS), 4.0 ps (TT), 3.4 ps (FF) | run16 check-views of `views/2.0` |
| Abutment | halo links met at SS and FF between two views | worst setup +467.5 ps (SS), hold +48.4 ps (FF) | run16 check-abutment |
| Four-state reset | no control output unknown after reset | 11 outputs known in all 200 cycles | run16 check-xprop |
| Coverage | 90% lines and branches | 100% of lines and branches | run16 |
| Mutants | 85% caught, 70% of control | 93.3%, 95.0% of control | run16 |
| Spare cells | about 1% of cell area, tied off, every band | 34 groups of 10, 49.1 um2 (1.03%), in all four bands | run16 |

The sign-off command proves the final netlist equal to the synthesized one
register by register, and compares it with the RTL, where 709 multiplier
and adder compare points that its proof leaves open rest on random cycles.
The equivalence checker proves the placed netlist in CI (`make
equivalence`) and the routed netlist in `make signoff` (`make
equivalence-routed`) equal to the RTL with those registers included. All
proofs hold `scan_en` and `test_mode` at 0 (specification, section 14.1).

`ARRAY_WIDTH` was chosen by trial synthesis: 35,887 cells at width 4 and 33,760
at width 2. Width 4 lies nearer the 50,000-cell estimate once the clock tree,
hold and port buffers are added. Every figure that touches an SRAM is an
estimate, because both SRAM views are typical only.

## Open items

- Mutant survivors of the sign-off bench: the flop mutants of
  `u_regs.weight_host_wdata[1]` (5) and of bit 21 of channel 0 of
  `u_mac_array.accumulators` (7), and bit 7 of the record row counter stuck
  at 0. Each flop mutant makes its bit toggle on every edge after a load, and
  the design uses each value exactly one edge after its load, when the bit is
  true again (`runs/mutants.rst`). `make mutant-proofs` did not prove either
  equal to the RTL of release 1.0: mutant 5 differs only at the weight SRAM's
  write data while its write enable is low, which no port shows, and mutant
  7 ran out of time. Both stay listed, with no test added. The run
  `test=tall` (130 rows, 4.5 million cycles, `make bench-tall`, in CI)
  catches the row counter: with its bit 7 held at 0 in a copy of the RTL it
  fails at record 75,555. It is too long for the sign-off bench, so the
  command's count still lists it. The mutant bars pass (run16).
- The SRAM timing and power figures rest on typical-only views and are
  estimates. Half of release 2.0's hold cells (396) sit on SRAM inputs
  behind the view's 50 ps hold time.
- Shift-mode timing outside sign-off: read as the kit ships them, the ICG
  cells have a falling `GCLK` arc under the condition ENA or SE, so with
  `scan_en` held at 1 OpenSTA passes only the falling clock through them.
  Sign-off and the hand-off constraint check read the cells with that
  condition removed (doc/integration.rst, section 5.2). Release 2.0 has 586
  such gates. Whether the router's timer, which gives the flow's own
  shift-mode figures, does the same was not checked.
- The clock network draws 4.35 mW, against 2.93 mW in release 1.2, because
  each of the 580 inferred gates serves about six registers. Fewer, larger
  gates were not tried.
- The views of releases 1.0 and 1.1 miss the 10 ps view target at seven
  AXI4-Lite inputs (17.6 ps at SS). They stay as they were handed off.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the testbench run `test=tall` on a 130-row frame, synthesis, the
check that no synthesized cell has two inputs on one net, the layout through
global placement and scan stitching, the equivalence proof of the placed
netlist against the RTL, the early sign-off on the placed DEF, and the
floorplan check. `.ci/run` installs what it needs and calls it.

`make signoff` builds release 2.0 to GDS from an empty build folder, with
the spare cells placed before detailed placement and the ECO stage between
routing and fill, writes the Liberty views at SS, TT and FF from sign-off's
extraction, runs the whole sign-off of `signoff/ovd.toml` with its goals,
and runs the project's own checks: clocks, SLVT share, four-state reset,
scan shift, two abutted instances, views against extracted timing,
floorplan, proof of the routed netlist against the RTL, pins against
release 1.2's LEF (`check-pins`), joined inputs in the final netlist
(`check-ties`) and the hold cell count (`check-hold-cells`). Run the layout
with `LAYOUT_THREADS=8`, at which the committed views were written. A later
change to the routed block goes in as a change list, `make signoff
ECO_CHANGES=FILE` (doc/integration.rst, section 7). After `make signoff`,
`make handoff` collects the hand-off set (GDS, LEF, Liberty, netlists with
and without supply pins, one SPEF for every corner, stand-alone SDC for each
mode and corner, and a manifest) in `build/handoff`. `make commit-views`
copies the views into `views/2.0` when the layout's sources change, and
`make readme-picture` redraws the picture above. The rules of
`tools/diagnosis.mk` measure power by unit, register loads, hold cells by
group and the router's hold against sign-off's on a finished build. `make
mutant-proofs`, outside CI, puts the two flop mutant survivors to proof.

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), together with Verilator,
OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). Python 3 with NumPy runs the reference model.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the two SRAM macros |
| `model/` | bit-exact reference model and test case generator |
| `tests/cases/` | generated test cases (inputs and expected records) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts, one per stage |
| `checks/` | own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configuration and locked limits; open items stand in `tb/pending` |
| `views/2.0` | committed Liberty views (SS, TT, FF) and LEF abstract of release 2.0, checked by sign-off against every rebuild |
| `views/` | the views of release 1.0 as released, and of releases 1.1 and 1.2 in `views/1.1` and `views/1.2` |
| `scripts/` | build scripts and the diagnosis scripts of `runs/diagnosis_1_2.rst` |
| `handoff/` | stand-alone hand-off constraints and their check |
| `tools/` | tool-specific scripts and make includes |
| `runs/` | table and records of the layout runs |
