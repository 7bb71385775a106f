# Pequin-OVD sign-off limits of the low-power derivative at the 1.2 GHz speed
# grade, from the specification's targets: the core clock of LPDDR5X-9600
# (1.2 GHz) in place of LPDDR5X-8533's, the AXI4-Lite clock divided from it,
# and every other target as for the low-power derivative at 1.066 GHz
kind = "block"
kit  = "asap7"
cells = 100000                      # ceiling: twice the estimate of 50,000 placed cells

[limits]
ir_drop_pct = 3                     # static drop a rail

[routing]
top_layer        = "M7"             # signals M2 to M7
top_supply_layer = "M7"             # M8 and M9 carry the chip's power

# SRAM power for the IR-drop budget: a 256 x 128 slab bank counts as two of
# the specification's 256 x 64 banks at 1.2 GHz (2 x 2.26 mW), and the
# weight SRAM's 4 mW at 1.066 GHz is scaled with the clock and rounded up
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.52     # each slab bank
macro_mw.fakeram7_64x256 = 4.51     # weight SRAM

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.666                   # 600 MHz, divided from clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

# Ports. A halo link joins two abutted copies of the block, and each side's
# own path keeps to 330 ps of it: 0.833 - 0.330 - 0.028 = 0.475 ns outside.
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Throughput: 216 channel steps a voxel, over the array width
[[goal]]
figure = "voxel_channel_cycles"
value = "bench_cycles_per_voxel * bench_array_width"
max = 220.0

# Outline and pins of the compact derivative, so that a chip takes the
# low-power derivative in the same place: 73.656 x 257.796 um (aspect 3.5:1)
[[goal]]
figure = "die_area_um2"
min = 18985.0
max = 18995.0

# Energy of the whole block a cycle at the workload at SS, SRAMs included:
# release 4.0's 52.7 pJ less four macros' clock energy, about 41.5 pJ, and
# room for the lane selects and kept halo voxels
[[goal]]
figure = "block_energy_pj"
value = "power_mw * period_ns"
max = 43.5
