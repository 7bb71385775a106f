# Pequin-OVD

Pequin-OVD is the occupancy flow voxel decoder (`ovd`), an ASAP7 hard macro of
an occupancy-perception NPU. Five abutted instances each take a 40-column strip
of a 200 x 200 bird's-eye-view grid of 128-channel INT8 features, lift every
cell into 16 voxels of 8 channels, run a 3x3x3 convolution (8 to 8 channels,
INT8, INT32 accumulation), requantize, and apply two 1x1x1 heads that give 18
class logits and an INT16 flow vector. A 64-bit record leaves for every voxel
that is not free. Halo columns pass between neighbours on 64-bit valid/ready
links, and the parameters load over AXI4-Lite. The core runs at 1.066 GHz or,
in the 1.2 GHz speed grade, at 1.2 GHz, from one layout, and the AXI4-Lite
port at half that on a clock divided from it. The block holds nine SRAM
macros (eight `fakeram_256x64` slab banks and one `fakeram7_64x256` weight
memory) and is built at `ARRAY_WIDTH` = 4 (32 multipliers, 54 cycles a voxel).

The design is built as two blocks from one RTL and one synthesized netlist:
the full-size block (release 3.0, 83.592 x 292.572 um) and the compact
derivative (release 4.0, 73.656 x 257.796 um, 22.4% less area). A chip
takes one of the two outlines. Both keep the module and macro name `ovd`.

<img src="doc/images/ovd_routed.png" alt="Routed full-size ovd: slab banks in two columns, weight SRAM at the east edge" width="120">
<img src="doc/images/ovd_compact_routed.png" alt="Routed compact ovd, at the same scale" width="106">

The pictures show the routed blocks at one scale, north up: release 3.0 of
the release run run18 on the left and release 4.0 of the release run run20
on the right. Each has the eight slab banks in two columns with the clock
channel between them, the weight SRAM against the east edge of the compute
band, and the halo pins on both long edges.

**Status: release 3.0 meets every target of the requirements and every
release 3.0 target of the specification at both speed grades, 1.2 GHz and
1.066 GHz**, where the figures that rest on the typical-only SRAM views are
estimates. In the release run run18 (`make signoff` from a clean checkout of
commit `4558087` with an empty build folder) sign-off gave SIGNOFF PASS for
`ovd_1200` and for `ovd` in the modes `func` and `shift` at SS, TT and FF,
with their goals, and every own check of `make signoff` passed at both
grades. `signoff run --release` on the same build gave SIGNOFF PASS for
both configurations. The mutant survivors of the sign-off bench stay listed
under open items; they are within the command's bars.

**Release 4.0, the compact derivative, meets every target of release 3.0 at
both speed grades**, again with the SRAM figures as estimates. In the
release run run20 (`make signoff` from a clean checkout of commit `82de428`
with an empty build folder, each sign-off with `--release`) sign-off gave
SIGNOFF PASS for `ovd_compact_1200` and `ovd_compact`, and for `ovd_1200`
and `ovd`, and every own check of both blocks passed. The full-size
finished DEF of that run is byte-equal to release 3.0's.

## Release 4.0

Release 4.0 is commit `82de428`, and the commits after it change only
records and documents. It is release 3.0's function, RTL, synthesized
netlist, modes, clocks, ports and both speed grades laid out again at the
same aspect (3.5:1, long edges west and east) from 65% starting utilization
in place of 53%: 73.656 x 257.796 um, 18,988.2 um2 against 24,456.7 um2.
One layout is signed off at 1.2 GHz as `ovd_compact_1200` and at 1.066 GHz
as `ovd_compact` (`signoff/ovd_compact_1200.toml`, `signoff/ovd_compact.toml`).
Its derivation, band plan and settings are in the specification, section
15, its trials in `runs/compact.rst`, and its release record in
`runs/release_4.0.rst`:

- The band plan, starting utilization, band density bound and placement
  density are settings of each block in `flow/blocks/BLOCK`, read by the
  shared stage scripts and recorded with the outline for the floorplan
  check. The full-size block keeps release 3.0's values, and its finished
  DEF rebuilds byte-equal to release 3.0's (SHA-256 `54edc50b...`).
- The compact band plan gives the slab band the bank columns (170.1 um)
  and the north, compute and south bands 8.1, 64.26 and 12.96 um, at a
  band density bound of 70%. Placed, the bands stand at 62.0, 45.3, 64.0
  and 53.5%, and global routing ends with no overflow.
- The derivative's ECO stage times hold at SS, TT and FF, one mode a
  session, so that the shift budgets count from a shift reference
  register, and its hold rounds at FF and TT load SS as well. Release
  3.0's plan, tried first, left 14 setup misses to -72.8 ps behind two hold
  buffers on `feat_valid`.
- Pins keep release 1.2's edges, layers and order (`check-pins`), and two
  compact copies abut pin to pin (`check-abutment`).

The release 3.0 targets of the specification (section 1.3) are given for
each grade of the derivative in the following table, from the release run
run20, with release 3.0's figures (run18) for comparison.

| Target | Limit | 1.2 GHz (`ovd_compact_1200`) | 1.066 GHz (`ovd_compact`) | Release 3.0, 1.2 GHz |
|---|---|---|---|---|
| Sign-off, `func` and `shift` at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Die area | 18,985 to 18,995 um2 | 18,988.2 um2 | 18,988.2 um2 | 24,456.7 um2 |
| Worst setup, `func`, SS | met (uncertainty 28 ps) | +13.8 ps | +36.8 ps | +26.4 ps |
| Worst hold, every corner | met (uncertainty 8 ps) | +10.5 ps | +10.5 ps | +6.7 ps |
| Logic energy a cycle at the workload, SS | 10.53 pJ | 8.47 pJ (10.17 mW) | 8.52 pJ (9.08 mW) | 8.35 pJ |
| Clock insertion `clk`, `clk_axi`, SS | 350 ps, 420 ps | 293.9 ps, 279.2 ps | the same layout | 298.3 ps, 291.6 ps |
| Clock skew | 80 ps | 30.8 ps | 30.8 ps | 23.9 ps |
| Port register spread, SS and FF | 25 ps | 21.2 ps, 14.6 ps | 21.2 ps, 14.6 ps | 10.9 ps, 4.9 ps |
| SLVT share | 35% | 8.12% | 8.12% | 8.02% |
| Views against extracted timing | 10 ps | 9.5 ps (SS), 6.9 (TT), 6.1 (FF) | the same | 6.3, 4.0, 3.2 ps |
| Abutment of two compact copies, setup SS, hold FF | met | +335.1 ps, +48.5 ps | +440.1 ps, +48.5 ps | +316.0, +50.1 ps |
| Static IR drop | 3% a rail | 1.01% | 0.90% | 0.58% |
| Hold repair cells | 1,600 | 1,105 | 1,105 | 594 |
| Cells with two inputs on one net, final | 0 | 0 | 0 | 0 |
| Placed cells; utilization placed (floorplan check) and final | about 50,000 (estimate) | 40,657; 70.8%, 72.0% | the same | 40,008; 54.6%, 55.4% |
| Band density, north, slab, compute, south | 70% | 62.0, 45.3, 64.0, 53.5% | the same | 60% bound |
| Scan | 16 chains | 16 chains shifted | the same | 16 chains |
| Throughput | 220 | 217.39 | 217.39 | 217.39 |

`make handoff BLOCK=ovd_compact` writes the derivative's hand-off set in
`build/ovd_compact/handoff`, whose manifest and view headers name release
4.0 and the outline. A chip that takes the compact outline changes the
outline, pin coordinates, GDS, views, netlists, SPEF and stand-alone
constraints, and keeps the ports, function, modes, clocks and constraints
files (doc/integration.rst, section 10).

## Release 3.0

Release 3.0 is commit `4558087`, and the commits after it change only
records and documents. It is the 1.2 GHz speed grade of the
release 2.0 function (`REVISION` 1) at release 1.2's outline and pins, for
chips whose NPU runs at the LPDDR5X-9600 command clock: `clk` at 1.2 GHz
(0.833 ns) and `clk_axi` at 600 MHz. The same layout is signed off at
1.066 GHz too, so one GDS serves both memory grades. The functional
constraints take the grade from `CLK_PERIOD_PS` (938 or 833); sign-off runs
as `ovd_1200` (`signoff/ovd_1200.toml`) and as `ovd` (`signoff/ovd.toml`).
The trial of the release 2.0 sources at 0.833 ns and the fixes that
followed are in `runs/speed_grade.rst`:

- Synthesis and layout at 0.833 ns closed every register group with no RTL
  change. The multiplier split of the plan was not needed.
- At least 16 register bits stand behind an inferred clock gate (198 gates
  against 586), which drew the least logic power in a trial of 8 to 128
  bits: the clock network fell from 4.90 to 3.01 mW at 1.2 GHz.
- The SRAM clocks are fed one tree level above the registers, so their
  inputs need fewer hold cells (594 against 788 in release 2.0).
- The scan enable tree is repaired with the enable free and then kept, which
  mended 17 slew misses that sign-off found on it.

The release 3.0 targets of the specification (section 1.3) are given for
each grade in the following table, from the release run run18.

| Target | Limit | 1.2 GHz (`ovd_1200`) | 1.066 GHz (`ovd`) |
|---|---|---|---|
| Sign-off, `func` and `shift` at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Worst setup, `func`, SS | met (uncertainty 28 ps) | +26.4 ps | +37.0 ps |
| Worst hold, every corner | met (uncertainty 8 ps) | +6.7 ps | +6.7 ps |
| Logic energy a cycle at the workload, SS | 10.53 pJ | 8.35 pJ (10.03 mW) | 8.41 pJ (8.96 mW) |
| Clock insertion `clk`, `clk_axi`, SS | 350 ps, 420 ps | 298.3 ps, 291.6 ps | the same layout |
| Clock skew | 80 ps | 23.9 ps | 23.9 ps |
| Port register spread, SS and FF | 25 ps | 10.9 ps, 4.9 ps | 10.9 ps, 4.9 ps |
| SLVT share | 35% | 8.02% | 8.02% |
| Views against extracted timing | 10 ps | 6.3 ps (SS), 4.0 (TT), 3.2 (FF) | 6.3, 4.0, 3.2 ps |
| Abutment, setup at SS and hold at FF | met | +316.0 ps, +50.1 ps | +421.0 ps, +50.1 ps |
| Static IR drop | 3% a rail | 0.58% (2.26 and 4.51 mW SRAMs) | 0.51% |
| Hold repair cells | 1,600 | 594 | 594 |
| Cells with two inputs on one net, synthesized and final | 0 | 0 and 0 | 0 and 0 |
| Pins and outline of release 1.2's LEF | equal | equal (`check-pins`) | equal |
| Throughput | 220 | 217.39 | 217.39 |

The comparison of every figure with release 2.0 is in
`runs/release_3.0.rst`. `make handoff` writes the hand-off set of release
3.0 in `build/handoff`, with stand-alone constraints for each grade, mode
and corner. A chip that takes it changes the GDS, netlists, views, SPEF and
its stand-alone constraints and keeps the outline, pins and clock entry
(doc/integration.rst, section 9).

## Earlier releases

Releases 1.0, 1.1, 1.2 and 2.0 build from their release commits, each with
`make signoff` and `make handoff` from a clean checkout with an empty build
folder (at `03ed887`, `make signoff` builds 1.0 to 1.2 and `make handoff
RELEASE=1.1` or `RELEASE=1.2` writes the later sets). Their views stay
committed as released, in `views/`, `views/1.1`, `views/1.2` and
`views/2.0`.

| Release | Commit | Release run | Record |
|---|---|---|---|
| 1.0 | `be240a4` | run9 | `runs/release_1.0.rst` |
| 1.1 | `2b199b6` | run11 | `runs/release_1.1.rst` |
| 1.2 | `03ed887` | run14 | `runs/release_1.2.rst` |
| 2.0 | `4b6fbe9` | run16 | `runs/release_2.0.rst` |
| 3.0 | `4558087` | run18 | `runs/release_3.0.rst` |
| 4.0, compact derivative | `82de428` | run20 | `runs/release_4.0.rst` |

Release 2.0 (`4b6fbe9`) is a re-spin of release 1.2 at the same footprint
that infers clock gates and repairs hold at its causes. Release 1.2
(`03ed887`) is a metal-only change of release 1.1's finished database that
moves 78 pins of 75 cells off joined pairs on port paths, so that its views
lie within 10 ps of extracted timing at every port. Release 1.1 (`2b199b6`)
is a metal-only change of release 1.0's that answers a `ROW_COUNT` outside 1
to 200 with SLVERR and reports `REVISION` 1. Release 1.0 (`be240a4`) is the
first block released to chip integration. The views of releases 1.0 and 1.1
miss the 10 ps view target at seven AXI4-Lite inputs (17.6 ps at SS), which
release 1.2 removed; they stay as they were handed off.

## Targets and results

Figures come from release 3.0 in the release run run18 (`runs/release_3.0.rst`,
build from commit `4558087`): its two sign-offs and the own checks of `make
signoff` on its layout and the committed views in `views/3.0`. Where the
grades differ, the 1.2 GHz figure comes first. The compact derivative's
figures are given in the section on release 4.0 above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.2 GHz (0.833 ns) and 1.066 GHz (0.938 ns) at SS, 5% OCV, 28 ps setup uncertainty | setup +26.4 ps and +37.0 ps (func, SS, extracted); shift +2,475 ps | run18 |
| Hold | met at FF, 8 ps uncertainty | +6.7 ps func, +6.7 ps shift (FF), at both grades | run18 |
| Throughput | `cycles_per_voxel * array_width` <= 220 | 54.35 x 4 = 217.39 at both grades | run18, bench `test=workload` |
| Results | bit-exact against the reference model | 11 of 11 testbench runs pass on the RTL, the synthesized and the final netlist, at both grades | run18 bench, gatesim |
| Size | about 50,000 placed cells (estimate) | 40,008 placed cells besides fill and taps, 340 of them spare cells; 34,463 synthesized | run18 |
| Outline | 3.5:1, long edges west and east, 53% starting utilization, frozen at RTL freeze; die area 24,450 to 24,460 um2 | 83.592 x 292.572 um (24,456.7 um2), 55.4% placed | run18 goals, floorplan-check |
| Pins | halo on the long edges, mirrored; feature and AXI4-Lite north, records south; release 1.2's pins | 132 halo pairs mirrored, 0 of 732 pins misplaced; every pin equal to release 1.2's LEF | run18 floorplan-check, check-pins |
| Scan | full scan, 16 chains | 8,634 scan flops in 16 chains of 539 to 540, each shifted on the final netlist; 34 spare flops off the chains | run18 check-scan |
| Clock gating | clock gates with a test enable | 198 gates (192 inferred of at least 16 bits, 6 in the RTL), 76.8% of the registers behind a gate | run18, runs/speed_grade.rst |
| Equivalence | netlists equal to the RTL | routed netlist proved equal to the RTL by the equivalence checker; equal to the synthesized netlist register by register, and to the RTL by sign-off's rtl check | run18 equiv, rtl, equivalence-routed |
| Port budgets and skew | port registers within 5% of the period about their mean | 12.2 ps (clk, SS), 3.2 ps (clk_axi) | run18 clocks |
| Electrical | slew 0.32 ns, capacitance | 0 pins over in either mode, at both grades | run18 |
| Routing, DRC, LVS | M2 to M7, no marker | 0 opens, shorts or rule violations; DRC and LVS pass | run18 |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | clk 298.3 ps, skew 23.9 ps; clk_axi 291.6 ps (SS) | run18 check-clocks |
| Port register spread | 25 ps about the mean at SS and FF | 10.9 ps SS, 4.9 ps FF | run18 check-clocks |
| SLVT share | 35% of cells at most | 8.02% | run18 check-vt |
| Power and IR drop | 3% static drop a rail at SS | 63.12 and 56.21 mW (workload, SS, estimate), logic 10.03 and 8.96 mW; 0.58% and 0.51% VDD | run18 |
| Liberty and LEF views | SS, TT, FF within 10 ps of extracted timing | every port within 10 ps at both grades: worst 6.3 ps (SS), 4.0 ps (TT), 3.2 ps (FF) | run18 check-views of `views/3.0` |
| Abutment | halo links met at SS and FF between two views | worst setup +316.0 and +421.0 ps (SS), hold +50.1 ps (FF) | run18 check-abutment |
| Four-state reset | no control output unknown after reset | 11 outputs known in all 200 cycles | run18 check-xprop |
| Coverage | 90% lines and branches | 100% of lines and branches | run18 |
| Mutants | 85% caught, 70% of control | 93.3%, 95.0% of control | run18 |
| Spare cells | about 1% of cell area, tied off, every band | 34 groups of 10 in all four bands | run18 |

The sign-off command proves the final netlist equal to the synthesized one
register by register, and compares it with the RTL. The equivalence checker
proves the placed netlist in CI (`make equivalence`) and the routed netlist
in `make signoff` (`make equivalence-routed`) equal to the RTL. All proofs
hold `scan_en` and `test_mode` at 0 (specification, section 14.1).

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
  command's count still lists it. The mutant bars pass (run18).
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- The full-size block's ECO stage, kept as released so that its layout
  stays release 3.0's, times an input port's hold against a reference
  register that it picks with both modes loaded, which on `scan_in[0]` read
  7 ps more than sign-off in a trial build, and it times hold at FF only,
  while the feature inputs into the gated `u_lift.write_data` registers
  have their least hold at SS (doc/design_review.rst, section 7). Release
  3.0 meets hold at every corner with +6.7 ps. The compact derivative's ECO
  stage times every corner, one mode a session, and does not share the
  weakness.
- The compact derivative's views lie 9.5 ps from extracted hold timing at
  `feat_valid` at SS, within the 10 ps target by 0.5 ps; the full-size
  block's worst is 6.3 ps. The derivative's port register spread is 21.2 ps
  at SS against the 25 ps target (10.9 ps in release 3.0).
- The derivative's ECO hold rounds at FF and TT load SS as well, which reads
  hold at FF up to 4.2 ps better than FF alone, and pad hold 5 ps above the
  margin for it. The 5 ps is the first trial's measured offset and a round
  number above it, not a bound (`runs/compact.rst`).
- Shift-mode timing outside sign-off: read as the kit ships them, the ICG
  cells pass only the falling clock in OpenSTA with `scan_en` held at 1, and
  sign-off and the hand-off constraint check read them with that condition
  removed (doc/integration.rst, section 5.2). The router's timer, which the
  flow's shift-mode repair uses, clocks and checks all 6,627 registers
  behind the 198 gates as sign-off does, within 9.9 ps of its hold near the
  limit (`runs/shift_gates.rst`). A chip that times the netlist in shift
  with plain OpenROAD must remove the condition as well.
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
floorplan check, for the full-size block, and then the compact derivative's
placement, early sign-off of both its configurations and floorplan check
(`compact-layout`, `compact-early`, `compact-floorplan-check`). `.ci/run`
installs what it needs and calls it.

`make signoff` synthesizes once and builds both blocks to GDS from an empty
build folder at the 1.2 GHz grade, the full-size block (release 3.0) in
`build` and the compact derivative (release 4.0) in `build/ovd_compact`,
with the spare cells placed before detailed placement and the ECO stage
between routing and fill. For each block it writes the Liberty views at SS,
TT and FF from sign-off's extraction, runs the whole sign-off of its two
configurations (`ovd_1200` and `ovd`, `ovd_compact_1200` and `ovd_compact`)
with their goals, and runs the project's own checks: clocks, two abutted
instances and views against extracted timing at each grade, then SLVT
share, scan shift, floorplan, proof of the routed netlist against the RTL,
pins (`check-pins`: release 1.2's LEF pin for pin for the full-size block,
release 1.2's edges, layers and order and `views/4.0` for the derivative),
joined inputs in the final netlist (`check-ties`) and the hold cell count
(`check-hold-cells`). The four-state reset check runs once, on the RTL.
`BLOCK=ovd_compact` on make's command line points every layout rule at the
derivative. CI also runs the bench of `ovd_1200` at 0.833 ns and the early
sign-off of all four configurations. Run the layout
with `LAYOUT_THREADS=8`, at which the committed views were written. A later
change to the routed block goes in as a change list, `make signoff
ECO_CHANGES=FILE` (doc/integration.rst, section 7). After `make signoff`,
`make handoff` collects the hand-off set (GDS, LEF, Liberty, netlists with
and without supply pins, one SPEF for every corner, stand-alone SDC for each
grade, mode and corner, and a manifest) in `build/handoff`, and `make
handoff BLOCK=ovd_compact` the derivative's in `build/ovd_compact/handoff`.
`make commit-views` copies a block's views into `views/3.0` or `views/4.0`
when the layout's sources change, and `make readme-picture` redraws a
block's picture above. The rules of
`tools/diagnosis.mk` measure power by unit, register loads, hold cells by
group, the router's hold against sign-off's, setup by path group and shift
timing behind the clock gates on a finished build. `make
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
| `constraints/` | SDC for the modes `func` (both grades, by `CLK_PERIOD_PS`) and `shift` |
| `flow/` | layout scripts, one per stage, and the settings of each block in `flow/blocks/` |
| `checks/` | own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations of both grades of both blocks and their locked limits; open items stand in `tb/pending` |
| `design.json`, `design_1200.json` | design files of the 1.066 GHz and 1.2 GHz grades, equal but for the `clk` period |
| `views/4.0` | committed Liberty views (SS, TT, FF) and LEF abstract of release 4.0, the compact derivative, for both grades, checked by sign-off against every rebuild |
| `views/3.0` | the same of release 3.0, the full-size block |
| `views/` | the views of release 1.0 as released, and of releases 1.1, 1.2 and 2.0 in `views/1.1`, `views/1.2` and `views/2.0` |
| `scripts/` | build scripts and the diagnosis scripts of the records in `runs/` |
| `handoff/` | stand-alone hand-off constraints and their check |
| `tools/` | tool-specific scripts and make includes |
| `runs/` | table and records of the layout runs |
