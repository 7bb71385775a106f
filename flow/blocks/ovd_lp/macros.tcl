# ==========================================================================
# macros.tcl    Memory set of the low-power derivative
# ==========================================================================

# Four wide slab banks in two columns and the weight SRAM
set bank_master   fakeram_256x128
set bank_count    4
set weight_master fakeram7_64x256
