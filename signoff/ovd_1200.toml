# ==========================================================================
# ovd_1200.toml    Sign-off of ovd at the 1.2 GHz speed grade
# ==========================================================================

include = "signoff/ovd_1200.limits.toml"
name    = "ovd_1200"

# The bench runs at the design file's first clock, so the workload and its
# power are taken at 0.833 ns from a design file of the grade's own.
design  = "design_1200.json"

# clk_axi is generated from clk by the divider's clock gate, so the two
# clocks keep a fixed phase.
related_clocks = [["clk", "clk_axi"]]

# The Makefile passes its build folder as -D build=...
[vars]
build = "build"

# --------------------------------------------------------------------------
# Files
# --------------------------------------------------------------------------

[files]
synth = "$build/synth/ovd.synth.v"
def   = "$build/layout/finish.def"
gds   = "$build/layout/ovd.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ovd_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/ovd_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The kit's fakeram_256x64 model ORs written data into the old word and
# fakeram7_64x256 ships an empty stub, so both use the project's models.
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

# The spare cells (spare_*, flow/spares.tcl) have tied inputs and open
# outputs. The structure check finds nothing in them, and an entry here
# whose names match no finding fails, so they have none.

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
# Release 3.0 goals
# --------------------------------------------------------------------------

# Logic energy a cycle at the workload at SS: release 2.0's 9.57 pJ and
# 10% for pipeline registers and faster cells, 12.6 mW at 1.2 GHz. The
# SRAM power is taken out because it follows the clock alone (53.09 mW
# at 1.2 GHz, 47.25 mW at 1.066 GHz) and measures no design change.
[[goal]]
figure = "logic_energy_pj"
value  = "(power_mw - macro_power_mw) * period_ns"
max    = 10.53

# --------------------------------------------------------------------------
# ECO
# --------------------------------------------------------------------------

# The ECO stage and fill follow detailed routing. Every cell of the routed
# database keeps its place and the clock tree stays as built; the stage may
# add and resize buffers.
[frozen]
start  = "$build/layout/route.def"
keep   = ["logic", "placement", "clock_tree", "pins", "outline"]
reason = "the ECO stage repairs the routed database with new and resized cells only, around cells that stay in place"

# --------------------------------------------------------------------------
# Committed views
# --------------------------------------------------------------------------

# The hand-off views in views/ must be those that a rebuild from the
# checkout writes; make commit-views copies them there.
[[rebuilt]]
committed = "views/3.1/ovd_*.lib"
built     = "$build/layout/ovd_*.lib"

[[rebuilt]]
committed = "views/3.1/ovd.lef"
built     = "$build/layout/ovd.lef"
