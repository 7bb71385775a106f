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
name, of which a chip takes one. The full-size block (release 3.1, 83.592 x
292.572 um) and the compact derivative (release 4.1, 73.656 x 257.796 um,
22.4% less area) share one synthesized netlist with eight `fakeram_256x64`
slab banks and one `fakeram7_64x256` weight memory. The low-power derivative
(release 5.1) keeps the compact outline and pins and holds its slab in four
`fakeram_256x128` banks, with RTL of its own for the slab.

<img src="doc/images/ovd_blocks.png" alt="Routed full-size, compact and low-power blocks side by side at one scale, north up, with the slab banks in two columns and the weight SRAM at the east edge" width="320">

The picture shows the routed full-size, compact and low-power blocks of the
release run run24 from left to right, at one scale and north up
(`make readme-picture`).

## Status

**Releases 3.1, 4.1 and 5.1 meet every target of the requirements and of
the specification at both speed grades**, and release 5.1 its energy goal,
where the figures that rest on the typical-only SRAM views are estimates.
They take one repair of the AXI4-Lite slave into the three blocks: its
readys now fall at the first `clk_axi` edge at or after the core reset is
sampled (doc/specification.rst, section 6.1). In the release run run24
(`make signoff` from a clean checkout of commit `ce8534c` with an empty
build folder, each sign-off with `--release`) sign-off gave SIGNOFF PASS for
all six configurations, and all 41 own checks of the three blocks passed.
The commits after `ce8534c` change records, documents and the Makefile's
sign-off rule, which now makes the build folder itself and lays out at 8
router threads unless told otherwise; a clean checkout of `ce8534c` needs
`mkdir build` before `make signoff`. The run run25, `make signoff` with no
options from a clean checkout of commit `174cfdb` with no build folder,
exited 0: sign-off gave SIGNOFF PASS for all six configurations, all 41 own
checks passed, every recorded figure equalled `runs/signoff.csv`, and the
three finished layouts equalled run24's byte for byte
(`runs/clean_checkout.rst`). Releases 3.0, 4.0 and 5.0 are recorded in
`runs/` and their views stay in `views/`.

The targets are given against the measured results of run24 in the
following table (`runs/release_3.1.rst`). Each figure is at 1.2 GHz, with
the 1.066 GHz figure in parentheses where it differs.

| Target | Limit | Release 3.1 | Release 4.1 | Release 5.1 |
|---|---|---|---|---|
| Sign-off, `func` and `shift` at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Die area | 24,450 to 24,460 um2 (3.1), 18,985 to 18,995 um2 | 24,456.7 um2 | 18,988.2 um2 | 18,988.2 um2 |
| Worst setup, `func`, SS | met, 28 ps uncertainty | +21.5 ps (+41.4 ps) | +0.7 ps (+28.1 ps) | +12.5 ps (+35.9 ps) |
| Worst hold, every corner | met, 8 ps uncertainty | +8.2 ps | +12.6 ps | +13.1 ps |
| Power at the workload, SS (estimate) | none | 63.20 mW (56.28 mW) | 63.24 mW (56.32 mW) | 49.48 mW (44.02 mW) |
| Block energy a cycle, workload, SS (estimate) | 43.5 pJ (5.1) | 52.65 pJ (52.79 pJ), no goal | 52.68 pJ (52.83 pJ), no goal | 41.22 pJ (41.29 pJ) |
| Logic energy a cycle, workload, SS (estimate) | 10.53 pJ | 8.42 pJ (8.48 pJ) | 8.42 pJ (8.47 pJ) | 8.12 pJ (8.16 pJ) |
| Clock insertion `clk`, `clk_axi`, SS | 350 ps, 420 ps | 303.6 ps, 291.0 ps | 308.6 ps, 283.5 ps | 267.7 ps, 266.9 ps |
| Clock skew, SS | 80 ps | 27.4 ps | 37.6 ps | 16.2 ps |
| Port register spread, SS and FF | 25 ps | 16.0 ps, 7.2 ps | 24.5 ps, 18.4 ps | 7.5 ps, 4.6 ps |
| SLVT share | 35% | 8.97% | 9.40% | 6.94% |
| Views against extracted timing, SS, TT, FF | 10 ps | 7.2, 5.3, 5.2 ps | 5.8, 3.9, 3.3 ps | 6.5, 4.5, 3.4 ps |
| Abutment of two copies, setup at SS, hold at FF | met | +345.0 ps (+450.0 ps), +45.1 ps | +346.0 ps (+451.0 ps), +48.6 ps | +355.9 ps (+460.9 ps), +53.6 ps |
| Static IR drop, worst rail (estimate) | 3% a rail | 0.64% (0.57%) | 0.86% (0.76%) | 0.64% (0.57%) |
| Hold repair cells | 1,600 | 723 | 1,287 | 790 |
| Cells with two inputs on one net, synthesized and final netlist | 0 | 0 | 0 | 0 |
| Placed cells besides fill and taps | about 50,000 (estimate) | 40,255 | 40,843 | 40,282 |
| Utilization, placed and final | start at 53% (3.1), 65% | 54.7%, 55.5% | 70.9%, 72.1% | 71.0%, 72.1% |
| Band density, north, slab, compute, south | 60% (3.1), 70% | 17.5, 32.4, 49.0, 29.2% | 61.7, 45.5, 62.4, 58.2% | 58.9, 46.5, 60.5, 61.7% |
| Pins | release 1.2's LEF (3.1), its edges, layers and order (4.1), `views/4.0` (5.1) | equal | equal | equal to `views/4.0` |
| Scan | 16 chains | 16 chains of 539 to 540 flops, each shifted | the same | 16 chains of 547 to 548 flops, each shifted |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | 85%, 70% | 93.3%, 95.0% | 93.3%, 95.0% | 93.3%, 95.0% |
| Spare cells | every band | 35 groups of 10 in all four bands | the same | the same |
| Throughput, `cycles_per_voxel * ARRAY_WIDTH` | 220 | 217.39 | 217.39 | 217.39 |

Every release is compared figure by figure with the one before in its release
record in `runs/`, and described in the implementation report
(`doc/implementation.rst`, sections 14 to 17). The releases, their commits
and release runs are listed in the specification, section 1.2.

## Open items

Closed since release 5.0:

- The AXI4-Lite readys stayed high for one `clk_axi` edge after the core
  logic had entered reset, so an access was accepted into logic in reset and
  answered SLVERR, and a START offered right after a one-cycle reset was
  refused. The readys now clear from the core's reset pin and first reset
  stage, and the updated run `reset_core` passes on every netlist of the
  three blocks (`runs/release_3.1.rst`, section 1).
- The interface, specification and integration notes state the output FIFO's
  nine records, one AXI4-Lite serving rule, the latency bound from
  acceptance, when BUSY falls, the half-taken write at a core reset, writes
  at an AXI4-Lite reset, `axi_phase` during a frame, the wait of a row's last
  record and the length of a 200-row frame.
- Synthesis joined the inputs of one `AO222x2`, which is barred since, and
  the ECO stage sizes up scan enable tree buffers near the slew limit, which
  the constraints' constant `scan_en` had hidden from repair
  (`runs/release_3.1.rst`, section 2).

Open:

- Release 4.1 meets setup at 1.2 GHz by +0.7 ps, on the reset input `rst_n`
  into `u_emit.rec_valid`, and its port registers spread 24.5 ps at SS
  against 25 ps. Its hold repair took 1,287 cells, against 1,105 in
  release 4.0, and cost setup on the way.
- Release 5.1: a core reset clears the kept voxels, but no port can show
  it, because the first halo write after any reset is an even voxel, so no
  test covers that reset. The derivative's bench reads a halo cell in the
  first cycle that its row is complete on the west column only, and the
  derivative was closed at release 4.0's band plan with no other plan
  routed. The kept voxels sit in the slab's write path and the lane
  selects in its read return, not in the receivers, window and
  transmitters as the plan had them, so that those stay shared with the
  other blocks (`runs/release_5.0.rst`, section 5).
- The energy saving of the low-power derivative rests on the kit's
  typical-only views, which charge a 256 x 128 bank the same clock energy as
  a 256 x 64 bank. Its block energy is an estimate.
- Mutant survivors of the shared netlist's sign-off bench: the flop mutants of
  `u_regs.weight_host_wdata[1]` (5) and of bit 21 of channel 0 of
  `u_mac_array.accumulators` (7), and bit 7 of the record row counter stuck at
  0. Neither flop mutant was proved equal to the RTL, and the run `test=tall`
  catches the row counter but is too long for the sign-off bench
  (`runs/mutants.rst`). The mutant bars pass (run24). The low-power
  derivative's RTL leaves the same three survivors.
- The SRAM timing and power figures rest on typical-only views and are
  estimates.
- The full-size block's ECO stage keeps release 3.0's plan, which times an
  input port's hold against a reference register picked with both modes
  loaded, and times hold at FF only (doc/design_review.rst, section 7).
  Release 3.1 meets hold at every corner with +8.2 ps. The derivatives' ECO
  stage times every corner, one mode a session.
- The derivatives' ECO hold rounds at FF and TT load SS as well, and pad hold
  5 ps above the margin. The 5 ps rests on the offset of one trial (4.2 ps),
  not on a bound (`runs/compact.rst`). The scan enable rule of the ECO stage
  acted on one leaf only, and its 90% bound is a judgement, not a bound.
- A row that mixes instances of two releases of one block (such as 4.0 and
  4.1) was not checked for abutment.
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

`make signoff`, which needs no option and no build folder in a clean
checkout, synthesizes the shared netlist and the low-power derivative's, and
builds the three blocks to GDS at the 1.2 GHz grade, in `build`,
`build/ovd_compact` and `build/ovd_lp`. For each block it
writes the Liberty views from sign-off's extraction, runs the whole sign-off
of its two configurations (six in all) and runs the project's own checks of
clocks, abutment, views, SLVT share, scan shift, floorplan, routed proof,
pins, joined inputs and hold cells, and the four-state reset check on each
RTL. It prints each block's summary and exits 0 only where every
sign-off and check of the three blocks passed. `runs/signoff.csv` holds
sign-off's recorded figures of its six configurations; the rows of releases
1.1 and 1.2 are in that file at their release commits, `2b199b6` and
`03ed887`, from which those releases build.
`BLOCK=ovd_compact` or `BLOCK=ovd_lp` on make's command line points every
layout rule at a derivative. The layout runs at 8 router threads
(`LAYOUT_THREADS`), at which the committed views were written, whatever
`THREADS` (4 unless given) sets for synthesis, simulation and sign-off. With
no options, `make signoff` took 184 minutes in run25 (20 to 24 minutes for
each whole sign-off). A later change to a routed block goes in as a change
list, `make signoff ECO_CHANGES=FILE` (doc/integration.rst, section 7). The
one change list in the tree, `tests/cases/eco/remove_hold_buffers.tcl`,
names hold buffers of the layout of commit `cc18487` and runs only there
(`runs/eco_demo.rst`), outside the build and CI. Releases 3.1, 4.1 and 5.1
were laid out again and need no change list.

After `make signoff`, `make handoff` collects the full-size block's hand-off
set (GDS, LEF, Liberty, netlists with and without supply pins, SPEF,
stand-alone SDC for each grade, mode and corner, and a manifest) in
`build/handoff`, and `make handoff BLOCK=ovd_compact` or `BLOCK=ovd_lp` a
derivative's in its own build folder. `make commit-views` copies a block's
views into `views/3.1`, `views/4.1` or `views/5.1` when its layout changes.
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
| `views/5.1` | committed Liberty views (SS, TT, FF) and LEF abstract of release 5.1, the low-power derivative, for both grades, checked by sign-off against every rebuild |
| `views/4.1` | the same of release 4.1, the compact derivative |
| `views/3.1` | the same of release 3.1, the full-size block |
| `views/` | the views of release 1.0 as released, and of releases 1.1 to 5.0 in `views/1.1` to `views/5.0` |
| `scripts/` | build scripts and the diagnosis scripts of the records in `runs/` |
| `handoff/` | stand-alone hand-off constraints and their check |
| `tools/` | tool-specific scripts and make includes |
| `runs/` | table and records of the layout runs, and sign-off's recorded figures of the six configurations in `runs/signoff.csv` |
