# ==========================================================================
# power.tcl    Supply rails, straps and SRAM grids
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]
load_stage pins

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The M7 straps are the block's supply pins. The chip's M8 straps join
# them from above, so nothing is drawn on M8 or M9 here.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 arrays break the via spacing rule, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# --------------------------------------------------------------------------
# SRAM grids
# --------------------------------------------------------------------------

# The SRAM supply pins run east to west on M4. Dense M5 straps cross
# every one of them and join the core grid's M6.
define_pdn_grid -name sram -macro -cells [list $bank_master $weight_master] \
    -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_supplies

save_stage power
