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

The picture shows the routed release 1.2 block of the release run run14 (die 83.6 x 292.6 um, north up): the eight
slab banks in two columns with the clock channel between them, the weight SRAM
against the east edge of the compute band, and the halo pins on both long
edges.

**Status: release 1.2 meets every target of the requirements**, where the
figures that rest on the typical-only SRAM views are estimates. In the
release run run14 (`make signoff` from a clean checkout of commit `03ed887`
with an empty build folder) the three configurations gave SIGNOFF PASS in
the modes `func` and `shift` at SS, TT and FF: `ovd` (release 1.0, rebuilt
from the frozen sources), `ovd_1_1` (release 1.1) and `ovd_1_2` (release
1.2, a metal-only change on the finished release 1.1 database), and
`signoff run signoff/ovd_1_2.toml --release` gave SIGNOFF PASS. Every own
check of release 1.2 passes, among them the Liberty views against extracted
timing, now within 10 ps at every port (6.3 ps at SS, 4.0 ps at TT, 2.8 ps
at FF), and the abutment of two instances. The views of releases 1.0 and 1.1,
which are released and stay as they are, still miss that check at seven
AXI4-Lite inputs (17.6 ps at SS), as `signoff/pending` lists. The RTL of
release 1.0 is frozen (`runs/freeze.rst`); releases 1.1 and 1.2 share the
RTL and testbench of the patch `eco/ovd_1_1.patch` on it.

## Release 1.2

Release 1.2 is commit `03ed887`. From a clean checkout of it with an empty
build folder, the release run run14 (`runs/release_1.2.rst`) gave SIGNOFF
PASS for all three configurations in `make signoff`, among them the rebuild
check of `views/1.2`, the frozen check against the finished release 1.1
database and the goals of no cell added, removed, moved or resized, and
SIGNOFF PASS in `signoff run signoff/ovd_1_2.toml --release` on the same
build. It brings the Liberty views within 10 ps of extracted block timing at
every port. Synthesis had tied two or three inputs of one cell to one net on
76 port paths, which the router's timer, and so its views, times apart from
OpenSTA, sign-off's timer (`runs/view_diagnosis.rst`). The change list
`eco_1_2/ovd_1_2.changes.tcl`, written from a query of those pairs, moves 78
pins of 75 cells: 76 to constants from 11 spare cells and two tie-low nets,
one to a copy from a spare buffer, and one in a swap of a cell's inputs.
Every cell and fill cell keeps its master and place, and every other net
keeps its wires. Only M2 to
M7 and V1 to V6 differ from the release 1.1 GDS. The routed netlist is proved
equal to the release 1.1 RTL. The views are written with the model writer's
output load bounded at the 10 fF of sign-off, which removes a second offset
of up to 10.4 ps at the handshake inputs. `make handoff RELEASE=1.2` writes
its hand-off set, with one SPEF for every corner and stand-alone constraints
for each mode and corner.

## Release 1.1

Release 1.1 is commit `2b199b6`. From a clean checkout of it with an empty
build folder, the release run run11 (`runs/release_1.1.rst`) gave SIGNOFF PASS
for both configurations in `make signoff` (31 checks each, among them the
rebuild check of `views/1.1`, the frozen check against the finished release
1.0 database and the goals of no cell added, removed, moved or resized), and
SIGNOFF PASS in `signoff run signoff/ovd_1_1.toml --release` on the same
build.
It changes the register file only, in metal: 24 spare cells of five groups
next to the register file are connected by the hand-written change list
`eco/ovd_1_1.changes.tcl`, every cell and fill cell keeps its master and
place, and every net that the change does not touch keeps its wires. Only M2
to M7 and V1 to V6 differ from the release 1.0 GDS. The changed routed
netlist is proved equal to the patched RTL, and differs from release 1.0's
only in the spare cells' connections and the three pins that they now drive.
The views of release 1.1 are in `views/1.1`. `make signoff` rebuilds release
1.0 (its netlists carry the sums of the release 1.0 manifest and its views
equal `views/`), applies the change and signs off both; `make handoff
RELEASE=1.1` writes the hand-off set of release 1.1 with a manifest that
names the changed layers.

## Release 1.0

Release 1.0 is commit `be240a4`. From a clean checkout of it with an empty
build folder, the release run run9 (`runs/release_1.0.rst`) gave SIGNOFF PASS
in `make signoff` with 31 checks passed, among them the rebuild check of the
committed views in `views/`, and every figure equal to run8's. What is signed
off: the `ovd` level in the modes `func` and `shift` at SS, TT and FF with the
die-area goal, the ECO stage and the spare cells. Open: the views against
extracted timing at seven AXI4-Lite inputs (17.6 ps at SS, 12.4 ps at TT
against 10 ps, caused by the router's timing of the AO32x1 capture mux), the
two flop mutant survivors, and every figure that rests on the typical-only
SRAM views. The verdict of `signoff run --release` on the same build is in
the release record. `make handoff` builds the hand-off set in
`build/handoff`, with a manifest of sizes and SHA-256 sums; the
implementation report is `doc/implementation.rst`.

## Targets and results

Figures come from release 1.2 in the release run run14 (`runs/release_1.2.rst`,
build from commit `03ed887`): its whole sign-off and the own checks of `make
signoff` on its layout and views. The same run gave releases 1.0 and 1.1 the
figures of their release runs run9 and run11.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS, 5% OCV, 28 ps setup uncertainty | setup +23.1 ps (func, SS, extracted); shift +2,455 ps | run14 |
| Hold | met at FF, 8 ps uncertainty | +12.6 ps func, +11.9 ps shift (FF) | run14 |
| Throughput | `cycles_per_voxel * array_width` <= 220 | 54.35 x 4 = 217.39 | run14, bench `test=workload` |
| Results | bit-exact against the reference model | 11 of 11 testbench runs of the release 1.1 bench, which release 1.2 shares, pass on its RTL, synthesized and final netlists | run14 bench, gatesim |
| Size | about 50,000 placed cells (estimate) | 43,136 placed cells besides fill and taps, 390 of them spare cells (36 in use); 36,360 cells when the RTL of record is synthesized alone | run14 |
| Outline | 3.5:1, long edges west and east, 53% starting utilization, frozen at RTL freeze; die area 24,450 to 24,460 um2 | 83.592 x 292.572 um (24,456.7 um2), 53.0% start, 57.3% placed | run14 goals, run8 floorplan-check |
| Pins | halo on the long edges, mirrored; feature and AXI4-Lite north, records south | 132 halo pairs mirrored, 0 of 732 pins misplaced; pins unchanged by releases 1.1 and 1.2 | run8 floorplan-check, run14 frozen |
| Scan | full scan, 16 chains | 8,634 scan flops in 16 chains of 539 to 540, each shifted on the final netlist; 39 spare flops off the chains | run14 check-scan |
| Equivalence | netlists equal to the RTL | release 1.2 routed netlist proved equal to the release 1.1 RTL, no point open; equal to the synthesized RTL register by register, and to the RTL with 716 of 27,006 compare points on random runs (715 in releases 1.0 and 1.1) | run14 equiv, rtl, eco12-equivalence-routed |
| Port budgets and skew | port registers within 5% of the period about their mean | 5.4 ps (clk, SS), 5.9 ps (clk_axi) | run14 check-clocks |
| Electrical | slew 0.32 ns, capacitance | 0 pins over in either mode | run14 |
| Routing, DRC, LVS | M2 to M7, no marker | 0 opens, shorts or rule violations; DRC and LVS pass | run14 |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | clk 251.2 ps, skew 16.2 ps; clk_axi 252.2 ps (SS) | run14 check-clocks |
| Port register spread | 25 ps about the mean at SS and FF | 5.4 ps SS, 7.7 ps FF | run14 check-clocks |
| SLVT share | 35% of cells at most | 5.01% | run14 check-vt |
| Power and IR drop | 3% static drop a rail at SS | 59.6 mW (workload, SS, estimate); 0.450% VDD | run14 |
| Liberty and LEF views | SS, TT, FF within 10 ps of extracted timing | every port within 10 ps: worst 6.3 ps (SS), 4.0 ps (TT), 2.8 ps (FF), outputs within 1.5 ps | run14 check-views of `views/1.2` |
| Abutment | halo links met at SS and FF between two views | worst setup +439.5 ps (SS), hold +52.0 ps (FF), on the release 1.2 views | run14 check-abutment |
| Four-state reset | no control output unknown after reset | 11 outputs known in all 200 cycles | run14 check-xprop |
| Coverage | 90% lines and branches | 100% of lines and branches | run14 |
| Mutants | 85% caught, 70% of control | 93.3%, 95.0% of control | run14 |
| Metal-only changes | releases 1.1 and 1.2 in metal, each on the finished database of the release before | 1.2: 78 pins of 75 cells onto constants from 12 spare cells, 0 cells added, removed, moved or resized; 12 nets added (162.7 um), 22 rerouted; only M2 to M7 and V1 to V6 differ from 1.1 | run14 frozen, goals, eco12-compare |
| Spare cells | about 1% of cell area, tied off, every band | 39 groups of 10, 56.3 um2 (1.05%); 315 gates left besides the tie cells after release 1.2 (integration notes, section 7.4) | run14 |

The sign-off command proves the final netlist equal to the synthesized one
register by register, and compares it with the RTL, where the 715 multiplier
and adder registers that its proof leaves open in releases 1.0 and 1.1, and
716 in release 1.2, rest on random cycles. The
equivalence checker proves the placed netlist in CI (`make equivalence`) and
the routed netlists of the three releases in `make signoff` (`make
equivalence-routed`, `make eco-equivalence-routed`, `make
eco12-equivalence-routed`) equal to their RTL with those registers included,
in about 15 s each. All proofs hold
`scan_en` and `test_mode` at 0 (specification, section 14.1).

`ARRAY_WIDTH` was chosen by trial synthesis: 35,887 cells at width 4 and 33,760
at width 2. Width 4 lies nearer the 50,000-cell estimate once the clock tree,
hold and port buffers are added. Every figure that touches an SRAM is an
estimate, because both SRAM views are typical only.

## Open items

- Views against extracted timing of the released views of releases 1.0 and
  1.1 (`signoff/pending`, `check-views`): seven AXI4-Lite inputs
  (`s_axi_awvalid`, `s_axi_arvalid`, `s_axi_wdata[17]`, `[18]`, `[21]`,
  `[23]`, `s_axi_wstrb[2]`) read up to 17.6 ps pessimistic at SS and 12.4 ps
  at TT, against 10 ps, and within it at FF (run14, as in run9 and run11).
  Release 1.2 removes the cause and passes (`runs/view_diagnosis.rst`); the
  earlier views stay as they were handed off.
- Mutant survivors of the sign-off bench: the flop mutants of
  `u_regs.weight_host_wdata[1]` (5) and of bit 21 of channel 0 of
  `u_mac_array.accumulators` (7), and bit 7 of the record row counter stuck
  at 0. Each flop mutant makes its bit toggle on every edge after a load, and
  the design uses each value exactly one edge after its load, when the bit is
  true again (`runs/mutants.rst`). `make mutant-proofs` did not prove either
  equal to the frozen RTL: mutant 5 differs only at the weight SRAM's write
  data while its write enable is low, which no port shows, and mutant 7 ran
  out of time. Both stay listed, with no test added, and releases 1.1 and 1.2
  have the same survivors. The run `test=tall` (130 rows, 4.5 million
  cycles, `make bench-tall`, in CI) catches the row counter: with its bit 7
  held at 0 in a copy of the RTL it fails at record 75,555 (row 0 where row
  128 is expected). It is too long for the sign-off bench, so the command's
  count still lists it.
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- Shift-mode timing outside sign-off: read as the kit ships them, the ICG
  cells have a falling `GCLK` arc under the condition ENA or SE, so with
  `scan_en` held at 1 OpenSTA passes only the falling clock through them
  (3,628 of the 8,682 register clock pins had no rising clock at TT in
  release 1.0). Sign-off and the hand-off constraint check read the cells
  with that condition removed (doc/integration.rst, section 5.2). Whether
  the router's timer, which gives the flow's own shift-mode figures, does the
  same was not checked.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the lock, design and bench checks of release 1.1 on its patched RTL
and testbench, the lock and design checks of release 1.2 (which has release
1.1's RTL and testbench), the testbench run `test=tall` on a 130-row frame,
synthesis, the layout through global placement and scan stitching, the
equivalence proof of the placed netlist against the RTL, the early sign-off on
the placed DEF, and the floorplan check. `.ci/run` installs what it needs and
calls it.

`make signoff` rebuilds release 1.0 to GDS, with the spare cells placed
before detailed placement and the ECO stage between routing and fill, runs
the whole sign-off of `signoff/ovd.toml`, writes the Liberty views at SS, TT
and FF from the sign-off run's extraction, and runs the project's own checks
(clocks, SLVT share, four-state reset, scan shift, two abutted instances,
views against extracted timing, floorplan, proof of the routed netlist
against the RTL). It then builds release 1.1: the patched sources
(`eco-source`), their synthesis (`eco-synth`) and the metal-only change on
the finished database (`eco-layout`), and signs it off on
`signoff/ovd_1_1.toml` with the same own checks on its views, its routed
proof, the layer and netlist comparisons with release 1.0 (`eco-compare`), the
timing of the paths through the moved pins (`eco-paths`) and the check that
the base is release 1.0 (`eco-base-check`). Last it builds release 1.2 on the
finished release 1.1 database (`eco12-layout`) and signs it off on
`signoff/ovd_1_2.toml` in the same way, with its comparisons with release 1.1
(`eco12-compare`), the tied-pin query that must find no pair on a port path
(`eco12-ties`), the path timing of the changed cells (`eco12-paths`) and the
check that the base is release 1.1 (`eco12-base-check`). `make eco12-list`
writes the release 1.2 change list again from the query and fails unless it
equals the committed one. A later change to the routed block of release
1.0's flow goes in as a change list, `make signoff ECO_CHANGES=FILE`
(doc/integration.rst, section 7). `make mutant-proofs`, outside CI, puts the
two flop mutant survivors to proof. After `make signoff`, `make handoff`
collects the hand-off set of release 1.0 (GDS, LEF, Liberty, netlists with
and without supply pins, one SPEF for every corner, stand-alone SDC for each
mode and corner, and a manifest) in `build/handoff`, and `make handoff
RELEASE=1.1` and `RELEASE=1.2` those of the later releases in
`build/handoff_1_1` and `build/handoff_1_2`. `make commit-views`, `make
eco-commit-views` and `make eco12-commit-views` copy the views into `views/`,
`views/1.1` and `views/1.2` when the sources change. The views of release
1.0 lie in `build/layout`, those of release 1.1 in `build/eco/layout` and
those of release 1.2 in `build/eco12/layout`: `ovd.gds`, `ovd.lef`,
`ovd_ss.lib`, `ovd_tt.lib`, `ovd_ff.lib`, the netlist `ovd.v`, the flow's
extraction `ovd.spef` and the constraints `ovd.sdc`. `make readme-picture`
redraws the picture above from the routed DEF of release 1.2.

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
| `signoff/` | sign-off configuration, locked limits, pending items |
| `views/` | committed Liberty views (SS, TT, FF) and LEF abstract of release 1.0, and of releases 1.1 and 1.2 in `views/1.1` and `views/1.2`, checked by sign-off against every rebuild |
| `eco/` | release 1.1: RTL and testbench patch, spare-cell change list, metal-only change scripts |
| `eco_1_2/` | release 1.2: tied-pin query, change list and its generator, routing and views sessions |
| `handoff/` | stand-alone hand-off constraints and their check |
| `tools/` | tool-specific scripts and make includes |
| `runs/` | table and records of the layout runs |
