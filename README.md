# Pequin-OVD

Pequin-OVD is the occupancy flow voxel decoder (`ovd`), an ASAP7 hard macro of
an occupancy-perception NPU. Five abutted instances each take a 40-column strip
of a 200 x 200 bird's-eye-view grid of 128-channel INT8 features, lift every
cell into 16 voxels of 8 channels, run a 3x3x3 convolution (8 to 8 channels,
INT8, INT32 accumulation), requantize, and apply two 1x1x1 heads that give 18
class logits and an INT16 flow vector. A 64-bit record leaves for every voxel
that is not free. Halo columns pass between neighbours on 64-bit valid/ready
links, and the parameters load over AXI4-Lite. The core runs at 1.2 GHz or
1.066 GHz from one layout, and the AXI4-Lite port at half that on a clock
divided from it. The multiply-accumulate array is built at `ARRAY_WIDTH` = 4
(32 multipliers, 54 cycles a voxel).

The design is built as three blocks with the same ports, function and macro
name, of which a chip takes one. The full-size block (release 3.0, 83.592 x
292.572 um) and the compact derivative (release 4.0, 73.656 x 257.796 um,
22.4% less area) share one synthesized netlist with eight `fakeram_256x64`
slab banks and one `fakeram7_64x256` weight memory. The low-power derivative
(release 5.0) keeps release 4.0's outline and pins and holds its slab in four
`fakeram_256x128` banks, with RTL of its own for the slab.

<img src="doc/images/ovd_blocks.png" alt="Routed full-size, compact and low-power blocks side by side at one scale, north up, with the slab banks in two columns and the weight SRAM at the east edge" width="320">

The picture shows the routed full-size, compact and low-power blocks of the
release run run22 from left to right, at one scale and north up
(`make readme-picture`).

## Status

**Releases 3.0 and 4.0 meet every target of the requirements and of the
specification at both speed grades**, where the figures that rest on the
typical-only SRAM views are estimates. Each was built by `make signoff` from a
clean checkout with an empty build folder, release 3.0 in run18 from commit
`4558087` and release 4.0 in run20 from commit `82de428`. Sign-off gave
SIGNOFF PASS with `--release` for both configurations of each block, and
every own check passed.

**Release 5.0, the low-power derivative, meets every target of release 4.0
and its energy goal at both speed grades**, again with the SRAM figures as
estimates. In the release run run22 (`make signoff` from a clean checkout of
commit `ccf60b5` with an empty build folder, each sign-off with `--release`)
sign-off gave SIGNOFF PASS for `ovd_lp_1200` and `ovd_lp`, and for the four
configurations of the full-size and compact blocks, and all 41 own checks
of the three blocks passed. The full-size and compact finished DEFs of that
run are byte-equal to releases 3.0 and 4.0. The commits after `ccf60b5`
change only records and documents.

The targets are given against the measured results in the following table.
Each figure is at 1.2 GHz, with the 1.066 GHz figure in parentheses where it
differs. The figures of release 3.0 come from run18 on commit `4558087`
(`runs/release_3.0.rst`), those of release 4.0 from run20 on commit `82de428`
(`runs/release_4.0.rst`), and those of release 5.0 from run22 on
commit `ccf60b5` (`runs/release_5.0.rst`).

| Target | Limit | Release 3.0 (run18) | Release 4.0 (run20) | Release 5.0 (run22) |
|---|---|---|---|---|
| Sign-off, `func` and `shift` at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Die area | 24,450 to 24,460 um2 (3.0), 18,985 to 18,995 um2 | 24,456.7 um2 | 18,988.2 um2 | 18,988.2 um2 |
| Worst setup, `func`, SS | met, 28 ps uncertainty | +26.4 ps (+37.0 ps) | +13.8 ps (+36.8 ps) | +24.2 ps (+33.0 ps) |
| Worst hold, every corner | met, 8 ps uncertainty | +6.7 ps | +10.5 ps | +11.5 ps |
| Power at the workload, SS (estimate) | none | 63.12 mW (56.21 mW) | 63.29 mW (56.36 mW) | 49.44 mW (43.99 mW) |
| Block energy a cycle, workload, SS (estimate) | 43.5 pJ (5.0) | no goal | 52.7 pJ (52.9 pJ), no goal | 41.18 pJ (41.26 pJ) |
| Logic energy a cycle, workload, SS (estimate) | 10.53 pJ | 8.35 pJ (8.41 pJ) | 8.47 pJ (8.52 pJ) | 8.15 pJ (8.20 pJ) |
| Clock insertion `clk`, `clk_axi`, SS | 350 ps, 420 ps | 298.3 ps, 291.6 ps | 293.9 ps, 279.2 ps | 285.8 ps, 266.5 ps |
| Clock skew, SS | 80 ps | 23.9 ps | 30.8 ps | 34.1 ps |
| Port register spread, SS and FF | 25 ps | 10.9 ps, 4.9 ps | 21.2 ps, 14.6 ps | 18.3 ps, 15.3 ps |
| SLVT share | 35% | 8.02% | 8.12% | 7.80% |
| Views against extracted timing, SS, TT, FF | 10 ps | 6.3, 4.0, 3.2 ps | 9.5, 6.9, 6.1 ps | 6.0, 4.1, 3.5 ps |
| Abutment of two copies, setup at SS, hold at FF | met | +316.0 ps (+421.0 ps), +50.1 ps | +335.1 ps (+440.1 ps), +48.5 ps | +314.8 ps (+419.8 ps), +55.1 ps |
| Static IR drop, worst rail (estimate) | 3% a rail | 0.58% (0.51%) | 1.01% (0.90%) | 0.89% (0.80%) |
| Hold repair cells | 1,600 | 594 | 1,105 | 861 |
| Cells with two inputs on one net, final netlist | 0 | 0 | 0 | 0 |
| Placed cells besides fill and taps | about 50,000 (estimate) | 40,008 | 40,657 | 40,434 |
| Utilization, placed and final | start at 53% (3.0), 65% | 54.6%, 55.4% | 70.8%, 72.0% | 71.0%, 72.0% |
| Band density, north, slab, compute, south | 60% (3.0), 70% | 23.2, 32.0, 48.4, 27.6% | 62.0, 45.3, 64.0, 53.5% | 61.0, 46.6, 59.6, 62.0% |
| Pins | release 1.2's LEF (3.0), its edges, layers and order (4.0), `views/4.0` (5.0) | equal | equal | equal to `views/4.0` |
| Scan | 16 chains | 16 chains of 539 to 540 flops, each shifted | the same | 16 chains of 547 to 548 flops, each shifted |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% | 93.3%, 95.0% | 93.3%, 95.0% |
| Spare cells | every band | 34 groups of 10 in all four bands | 35 groups of 10 in all four bands | 35 groups of 10 in all four bands |
| Throughput, `cycles_per_voxel * ARRAY_WIDTH` | 220 | 217.39 | 217.39 | 217.39 |

Every release is compared figure by figure with the one before in its release
record in `runs/`, and described in the implementation report
(`doc/implementation.rst`, sections 14 to 16). The releases, their commits
and release runs are listed in the specification, section 1.2.

## Open items

Closed since release 4.0:

- The constraints found the SRAM cells that take the typical-only derate by
  name, which matched nothing on the low-power netlist. They find every
  `fakeram` cell by query (doc/design_review.rst, section 9, LP1).
- The 1.2 GHz IR power of a 256 x 128 bank was locked at 4.51 mW against its
  rule of 4.52 mW, and is now 4.52 mW (LP2).
- `views/3.0` is again byte-equal to the views that release 3.0 handed off,
  and a rebuilt view that equals the committed one keeps its header.
- The GDS merge and the hand-off constraint writer read the 256 x 64
  bank's LEF only. The merge put the low-power derivative's two mirrored
  east banks 16.72 um west of their place, in empty macro cells that DRC
  and LVS did not see. Both now read the block's SRAM masters
  (`runs/release_5.0.rst`, section 4).

Open:

- Release 5.0: a core reset clears the kept voxels, but no port can show
  it, because the first halo write after any reset is an even voxel, so no
  test covers that reset. The derivative's bench reads a halo cell in the
  first cycle that its row is complete on the west column only, and the
  derivative was closed at release 4.0's band plan with no other plan
  routed. The kept voxels sit in the slab's write path and the lane
  selects in its read return, not in the receivers, window and
  transmitters as the plan had them, so that those stay shared with the
  other blocks (`runs/release_5.0.rst`, section 5).
- The energy saving of release 5.0 rests on the kit's typical-only views,
  which charge a 256 x 128 bank the same clock energy as a 256 x 64 bank. Its
  block energy is an estimate.
- Mutant survivors of the shared netlist's sign-off bench: the flop mutants of
  `u_regs.weight_host_wdata[1]` (5) and of bit 21 of channel 0 of
  `u_mac_array.accumulators` (7), and bit 7 of the record row counter stuck at
  0. Neither flop mutant was proved equal to the RTL, and the run `test=tall`
  catches the row counter but is too long for the sign-off bench
  (`runs/mutants.rst`). The mutant bars pass (run18, run20, run22). The
  low-power derivative's RTL leaves the same three survivors, and with its
  own bench every mutant drawn in `rtl/lp` was caught (run21).
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- The full-size block's ECO stage, kept as released so that its layout stays
  release 3.0's, times an input port's hold against a reference register
  picked with both modes loaded, and times hold at FF only
  (doc/design_review.rst, section 7). Release 3.0 meets hold at every corner
  with +6.7 ps. The derivatives' ECO stage times every corner, one mode a
  session.
- The compact derivative's views lie 9.5 ps from extracted hold timing at
  `feat_valid` at SS, within the 10 ps target by 0.5 ps, and its port register
  spread is 21.2 ps at SS against 25 ps.
- The derivatives' ECO hold rounds at FF and TT load SS as well, and pad hold
  5 ps above the margin. The 5 ps rests on the offset of one trial (4.2 ps),
  not on a bound (`runs/compact.rst`).
- Shift-mode timing outside sign-off: as the kit ships them, the ICG cells
  pass only the falling clock in OpenSTA with `scan_en` held at 1, so a chip
  that times the netlist in shift must remove that condition as sign-off does
  (doc/integration.rst, section 5.2, and `runs/shift_gates.rst`).
- The views of releases 1.0 and 1.1 miss the 10 ps view target at seven
  AXI4-Lite inputs (17.6 ps at SS). They stay as they were handed off.

## Building and testing

The test command is

    make ci

`.ci/run` installs what it needs and calls it. CI runs the steps below and
goes on after a failed step:

- for the full-size block, the sign-off command's lock, design, bench,
  coverage and mutants checks (lock, design and bench at 1.2 GHz), the run
  `test=tall` on a 130-row frame, synthesis, the check that no cell has two
  inputs on one net, the layout through global placement and scan stitching,
  the equivalence proof of the placed netlist against the RTL, early sign-off
  of both configurations and the floorplan check
- for the compact derivative, placement, early sign-off of both
  configurations and the floorplan check
- for the low-power derivative, its bench, coverage and mutants, synthesis,
  the joined-input check, placement with the floorplan check, the equivalence
  proof and early sign-off of its two configurations

`make signoff` synthesizes the shared netlist and the low-power derivative's,
and builds the three blocks to GDS from an empty build folder at the 1.2 GHz
grade, in `build`, `build/ovd_compact` and `build/ovd_lp`. For each block it
writes the Liberty views from sign-off's extraction, runs the whole sign-off
of its two configurations (six in all) and runs the project's own checks of
clocks, abutment, views, SLVT share, scan shift, floorplan, routed proof,
pins, joined inputs and hold cells, and the four-state reset check on each
RTL.
`BLOCK=ovd_compact` or `BLOCK=ovd_lp` on make's command line points every
layout rule at a derivative. Run the layout with `LAYOUT_THREADS=8`, at which
the committed views were written. A later change to a routed block goes in as
a change list, `make signoff ECO_CHANGES=FILE` (doc/integration.rst, section
7).

After `make signoff`, `make handoff` collects the full-size block's hand-off
set (GDS, LEF, Liberty, netlists with and without supply pins, SPEF,
stand-alone SDC for each grade, mode and corner, and a manifest) in
`build/handoff`, and `make handoff BLOCK=ovd_compact` or `BLOCK=ovd_lp` a
derivative's in its own build folder. `make commit-views` copies a block's
views into `views/3.0`, `views/4.0` or `views/5.0` when its layout changes.
`tools/diagnosis.mk` holds the diagnosis rules of the records in `runs/`, and
`make mutant-proofs`, outside CI, puts the two flop mutant survivors to proof.

The project needs the installed `signoff` command (version 1.6d), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence tools
described in [tools/README.rst](tools/README.rst), together with Verilator,
OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`). Python 3 with NumPy runs the reference model.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, implementation report |
| `rtl/` | SystemVerilog RTL, one module per file |
| `rtl/lp/` | slab, bank wrapper and halo pair register of the low-power derivative |
| `macros/` | behavioural models of the three SRAM macros |
| `model/` | bit-exact reference model and test case generator |
| `tests/cases/` | generated test cases (inputs and expected records) and check inputs |
| `tests/bench/` | testbench of the low-power derivative's halo pair write |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the modes `func` (both grades, by `CLK_PERIOD_PS`) and `shift` |
| `flow/` | layout scripts, one per stage, and the settings of each block in `flow/blocks/` |
| `checks/` | own checks of targets that the sign-off command does not measure |
| `signoff/` | sign-off configurations of both grades of the three blocks and their locked limits, with open items in `tb/pending` |
| `design.json`, `design_1200.json` | design files of the full-size and compact blocks at 1.066 GHz and 1.2 GHz, equal but for the `clk` period |
| `design_lp.json`, `design_lp_1200.json` | design files of the low-power derivative at 1.066 GHz and 1.2 GHz |
| `views/5.0` | committed Liberty views (SS, TT, FF) and LEF abstract of release 5.0, the low-power derivative, for both grades, checked by sign-off against every rebuild |
| `views/4.0` | the same of release 4.0, the compact derivative |
| `views/3.0` | the same of release 3.0, the full-size block |
| `views/` | the views of release 1.0 as released, and of releases 1.1, 1.2 and 2.0 in `views/1.1`, `views/1.2` and `views/2.0` |
| `scripts/` | build scripts and the diagnosis scripts of the records in `runs/` |
| `handoff/` | stand-alone hand-off constraints and their check |
| `tools/` | tool-specific scripts and make includes |
| `runs/` | table and records of the layout runs |
