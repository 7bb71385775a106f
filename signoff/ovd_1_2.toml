# ==========================================================================
# ovd_1_2.toml    Sign-off configuration of release 1.2 of the ovd block
# ==========================================================================

# Release 1.2 is a metal-only change of the finished release 1.1 database
# (eco_1_2/). Its RTL and testbench are release 1.1's, copied into the
# build folder by make.
include = "signoff/ovd.limits.toml"
design  = "$build/eco/src/design.json"

related_clocks = [["clk", "clk_axi"]]

[vars]
build = "build"

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

# The netlist of record is the 1.1 RTL synthesized, which equiv compares
# with the changed routed netlist.
[files]
synth = "$build/eco12/synth/ovd.synth.v"
def   = "$build/eco12/layout/finish.def"
gds   = "$build/eco12/layout/ovd.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ovd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ovd_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words and the interface ignores address bits [1:0]"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched by location after global placement, so scan_in is unread and scan_out tied low in the RTL"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

[power]
workload = "test=workload"

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

# Every cell of release 1.1, fill included, keeps its master and place,
# and the clock tree, pins and outline stay as they were.
[frozen]
start  = "$build/eco/layout/finish.def"
keep   = ["base_layers", "clock_tree", "pins", "outline"]
reason = "release 1.2 changes metal and vias only: inputs tied together on port paths are moved to constants from spare cells by a change list on the finished release 1.1 database"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------

[[rebuilt]]
committed = "views/1.2/ovd_*.lib"
built     = "$build/eco12/layout/ovd_*.lib"

[[rebuilt]]
committed = "views/1.2/ovd.lef"
built     = "$build/eco12/layout/ovd.lef"
