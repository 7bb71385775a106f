# Pequin-OVD sign-off limits of the low-power derivative at 1.066 GHz, from the
# specification's targets: every target of the compact derivative, its slab in
# four 256 x 128 banks, and a goal on the block's energy a cycle
kind = "block"
kit  = "asap7"
cells = 100000                      # ceiling: twice the estimate of 50,000 placed cells

[limits]
ir_drop_pct = 3                     # static drop a rail

[routing]
top_layer        = "M7"             # signals M2 to M7
top_supply_layer = "M7"             # M8 and M9 carry the chip's power

# SRAM power for the IR-drop budget: a 256 x 128 slab bank holds two of the
# specification's 2 mW 256 x 64 banks, so the total stays 20 mW
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 4.0      # each slab bank
macro_mw.fakeram7_64x256 = 4.0      # weight SRAM

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938                   # 1.066 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.876                   # 533 MHz, divided from clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

# Ports
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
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
