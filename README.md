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

<img src="doc/images/ovd_placed.png" alt="Placed ovd: slab banks in two columns, weight SRAM at the east edge" width="120">

The picture shows the placed block (die 83.6 x 292.6 um, north up): the eight
slab banks in two columns with the clock channel between them, the weight SRAM
against the east edge, and the halo pins on both long edges.

**Status: not signed off.** The last whole sign-off run (run4, routed layout
of the RTL at `2996599` with the flow of `9df5516`) gave SIGNOFF FAIL on one
item: the slew of the scan enable at its 16 stripe buffers. Every other check
that applies passed, and so did the project's own checks. RTL freeze is not
declared yet.

## Targets and results

All figures below come from the CI flow run on a clean checkout of commit
`2996599` (synthesis, layout through global placement and scan stitching,
testbench under sign-off), unless a row names another run. Timing at placement
uses ideal clocks and estimated wires, so it is not a sign-off figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS, 5% OCV, 28 ps setup uncertainty | placed WNS +3.7 ps (func, SS) | CI, `2996599`, placement |
| Hold | met at FF, 8 ps uncertainty | placed −0.04 ps before the clock tree and hold repair | CI, `2996599`, placement |
| Throughput | `cycles_per_voxel * array_width` <= 220 | 54.35 x 4 = 217.39 | sign-off bench, `test=workload`, `2996599` |
| Results | bit-exact against the reference model | 11 of 11 testbench runs pass | sign-off bench, `2996599` |
| Size | about 50,000 placed cells (estimate) | 35,887 synthesized (8,634 registers); 38,783 placed before the clock tree | CI, `2996599` |
| Outline | 3.5:1, long edges west and east, 53% starting utilization | 83.592 x 292.572 um, 53.0% start, 57.0% placed | CI floorplan check, `2996599` |
| Pins | halo on the long edges, mirrored; feature and AXI4-Lite north, records south | 132 halo pairs mirrored, 0 pins misplaced | CI floorplan check, `2996599` |
| Scan | full scan, 16 chains | 8,634 scan flops in 16 chains of 539 to 540 | CI floorplan check, `2996599` |
| Equivalence | placed netlist equal to the RTL | proved | CI, `2996599` |
| Constraints | every endpoint constrained, budgets no easier than the specification's | sdc, constrained, exceptions pass | sign-off `--early`, `2996599` |
| Routed timing | setup and hold in func and shift at SS and FF, extracted | setup +14.5 ps, hold +10.2 ps (SRAM paths are estimates: typical-only views) | sign-off run4 |
| Electrical | slew, capacitance, fanout | FAIL: scan_en 0.5485 ns at SS against 0.32 ns at the stripe buffers | sign-off run4 |
| Routing, DRC, LVS | no marker | 0 router markers, DRC and LVS pass | sign-off run4 |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | pass (own clock check on the sign-off SPEF) | check-clocks, run4 |
| SLVT share | 35% of cells at most | 4.6% of synthesized cells | synthesis, `2996599` |
| Static IR drop | 3% a rail | 0.59% (59.0 mW workload power) | sign-off run1 |
| Liberty and LEF views, abutment | within 10 ps; halo links met at SS and FF | views built; abutment check passes at SS and FF; the 10 ps comparison is not run | check-abutment, run4 |
| Mutants, coverage | 26 of 30 and 14 of 20 caught; 90% lines and branches | 28 of 30, 19 of 20; 100% and 100% | sign-off `--only`, `8ebe774` |

`ARRAY_WIDTH` was chosen by trial synthesis: 35,887 cells at width 4 and 33,760
at width 2. Width 4 lies nearer the 50,000-cell estimate once the clock tree,
hold and port buffers are added.

## Open items

- Electrical: scan_en reaches the stripe buffers with 0.5485 ns of slew at SS,
  because the port drives them with no buffer of its own. A root buffer in
  `flow/scan.tcl` is the fix, followed by a whole sign-off run.
- The routed layout is from the RTL before `8ebe774` (a weight-merge rewrite
  for the mutation front end, logically equal); it must be rebuilt and signed
  off again.
- Mutant survivors, listed as weaknesses of the bench: a flop inversion of
  `u_regs.weight_host_wdata[1]` and of bit 21 of the MAC holding register
  (both read a fixed number of cycles after loading, so the error cancels at
  the ports), and bit 7 of the record row counter (needs a frame of 129 rows).
- RTL freeze, the Liberty-against-extracted-timing comparison (10 ps), and the
  port-register spread target of 25 ps (30.2 ps at SS with estimated wires,
  inside sign-off's 47 ps window) are open.
- `signoff/pending` lists every sign-off item that is not met, with its reason.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks,
synthesis, the layout through global placement and scan stitching, the
equivalence proof of the placed netlist against the RTL, the early sign-off on
the placed DEF, and the floorplan check. `.ci/run` installs what it needs and
calls it. `make signoff` rebuilds the block to GDS and runs the whole sign-off
and the project's own checks.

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
| `tools/` | tool-specific scripts and make includes |
| `runs/` | table and records of the layout runs |
