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

The picture shows the routed block (die 83.6 x 292.6 um, north up): the eight
slab banks in two columns with the clock channel between them, the weight SRAM
against the east edge of the compute band, and the halo pins on both long
edges.

**Status: signed off by the sign-off command, one own target open.** The
whole sign-off run6 (`make signoff` on commit `3db472a`, RTL frozen at
`8ebe774`) gave SIGNOFF PASS with 28 checks passed in both modes, `func` and
`shift`, at SS, TT and FF, and run7 (`make signoff` on commit `3b2c142` from
an empty build folder) repeated it with the same figures. Of the project's own
checks, six pass and one misses its target: the Liberty views agree with
extracted timing within 10 ps at every port but seven AXI4-Lite inputs (up to
18.4 ps, see Open items). The RTL is frozen (`runs/freeze.rst`).

## Targets and results

Figures come from the whole sign-off run6 (`runs/signoff_run6.rst`, build
from commit `3db472a`) unless a row names another run; run7 (commit
`3b2c142`) gave the same sign-off figures and own-check results. The sign-off
report and the own checks' output are excerpted in that record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.066 GHz (0.938 ns) at SS, 5% OCV, 28 ps setup uncertainty | setup +25.7 ps (func, SS, extracted); shift +2,465 ps | run6 |
| Hold | met at FF, 8 ps uncertainty | +8.2 ps func, +8.0 ps shift (FF) | run6 |
| Throughput | `cycles_per_voxel * array_width` <= 220 | 54.35 x 4 = 217.39 | run6, bench `test=workload` |
| Results | bit-exact against the reference model | 11 of 11 testbench runs pass on RTL, synthesized and final netlists | run6 bench, gatesim |
| Size | about 50,000 placed cells (estimate) | 36,064 synthesized (8,634 registers); 42,700 placed cells besides fill and taps | run6, check-vt |
| Outline | 3.5:1, long edges west and east, 53% starting utilization, frozen at RTL freeze | 83.592 x 292.572 um (24,456.7 um2), 53.0% start, 57.0% placed | run6 floorplan-check, `runs/freeze.rst` |
| Pins | halo on the long edges, mirrored; feature and AXI4-Lite north, records south | 132 halo pairs mirrored, 0 of 732 pins misplaced | run6 floorplan-check |
| Scan | full scan, 16 chains | 8,634 scan flops in 16 chains of 539 to 540, each shifted on the final netlist | run6 check-scan |
| Equivalence | netlists equal to the RTL | placed and routed netlists proved equal to the RTL, no point open; final netlist proved equal to the synthesized one, and to the RTL with 715 of 27,006 compare points on 64 random runs of 20,000 cycles | run6 equiv, rtl; `make equivalence`, `make equivalence-routed` on run7's netlists |
| Port budgets and skew | port registers within 5% of the period about their mean | 7.6 ps (clk, SS), 4.2 ps (clk_axi) | run6 clocks |
| Electrical | slew 0.32 ns, capacitance | worst 0.2114 ns, 12.06 fF; 0 pins over in either mode | run6 |
| Routing, DRC, LVS | M2 to M7, no marker | 0 opens, shorts or rule violations; DRC and LVS pass | run6 |
| Clock insertion and skew | 350 ps (420 behind the divider), 80 ps | clk 248.9 ps, skew 15.6 ps; clk_axi 251.4 ps (SS) | run6 check-clocks |
| Port register spread | 25 ps about the mean at SS and FF | 8.3 ps SS, 9.4 ps FF | run6 check-clocks |
| SLVT share | 35% of cells at most | 4.85% | run6 check-vt |
| Power and IR drop | 3% static drop a rail at SS | 59.4 mW (workload, SS, estimate); 0.518% VDD, 0.428% VSS | run6 |
| Liberty and LEF views | SS, TT, FF within 10 ps of extracted timing | outputs within 1.5 ps, clk inputs within 10 ps; 7 AXI4-Lite inputs up to 18.4 ps (SS) | check-views, views rewritten from run6's sign-off extraction as `make signoff` now does |
| Abutment | halo links met at SS and FF between two views | worst setup +435.2 ps (SS), hold +49.8 ps (FF), propagated clock, 5% derate | check-abutment on run6's views from sign-off's extraction |
| Four-state reset | no control output unknown after reset | 11 outputs known in all 200 cycles | run6 check-xprop |
| Coverage | 90% lines and branches | 100% of 760 lines, 100% of 332 branches | run6 |
| Mutants | 85% caught, 70% of control | 28 of 30, 19 of 20 | run6 |

The sign-off command proves the final netlist equal to the synthesized one
register by register, and compares it with the RTL, where the 715 multiplier
and adder registers that its proof leaves open rest on random cycles. The
equivalence checker proves the placed netlist in CI (`make equivalence`) and
the routed netlist in `make signoff` (`make equivalence-routed`) equal to the
RTL with those registers included, in about 15 s each. All proofs hold
`scan_en` and `test_mode` at 0 (specification, section 14.1).

`ARRAY_WIDTH` was chosen by trial synthesis: 35,887 cells at width 4 and 33,760
at width 2. Width 4 lies nearer the 50,000-cell estimate once the clock tree,
hold and port buffers are added. Every figure that touches an SRAM is an
estimate, because both SRAM views are typical only.

## Open items

- Views against extracted timing (`signoff/pending`, `check-views`): seven
  AXI4-Lite inputs (`s_axi_awvalid`, `s_axi_arvalid`, `s_axi_wdata[17]`,
  `[18]`, `[21]`, `[23]`, `s_axi_wstrb[2]`) read up to 18.4 ps pessimistic
  in the views at SS, 13.5 ps at TT and 10.2 ps at FF, against 10 ps. The
  views come from the router's own timer, which times the AO32x1 capture mux
  of these inputs up to 18 ps faster than OpenSTA, sign-off's timer, on the
  same netlist, extraction, slew and load. Every output agrees within 1.5 ps.
- Mutant survivors of the sign-off bench: the flop mutants of
  `u_regs.weight_host_wdata[1]` (5) and of bit 21 of channel 0 of
  `u_mac_array.accumulators` (7), and bit 7 of the record row counter stuck
  at 0. Each flop mutant makes its bit toggle on every edge after a load, and
  the design uses each value exactly one edge after its load, when the bit is
  true again (`runs/mutants.rst`). `make mutant-proofs` did not prove either
  equal to the frozen RTL: mutant 5 differs only at the weight SRAM's write
  data while its write enable is low, which no port shows, and mutant 7 ran
  out of time. Both stay listed, with no test added. The run `test=tall`
  (130 rows, 4.5 million cycles, `make bench-tall`, in CI) catches the row
  counter: with its bit 7 held at 0 in a copy of the RTL it fails at record
  75,555 (row 0 where row 128 is expected). It is too long for the sign-off
  bench, so the command's count still lists it.
- The SRAM timing and power figures rest on typical-only views and are
  estimates.

## Building and testing

The test command is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the testbench run `test=tall` on a 130-row frame, synthesis, the layout through global placement and scan stitching, the
equivalence proof of the placed netlist against the RTL, the early sign-off on
the placed DEF, and the floorplan check. `.ci/run` installs what it needs and
calls it.

`make signoff` rebuilds the block to GDS, runs the whole sign-off, writes the
Liberty views at SS, TT and FF from the sign-off run's extraction, and runs the
project's own checks (clocks, SLVT share, four-state reset, scan shift, two
abutted instances, views against extracted timing, floorplan). The hand-off
views lie in `build/layout`: `ovd.gds`, `ovd.lef`, `ovd_ss.lib`, `ovd_tt.lib`,
`ovd_ff.lib`, the netlist `ovd.v`, the flow's extraction `ovd.spef` and the
constraints `ovd.sdc`. `make readme-picture` redraws the picture above from
the routed DEF.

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
