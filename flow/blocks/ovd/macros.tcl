# ==========================================================================
# macros.tcl    Memory set of the full-size block
# ==========================================================================

# Eight slab banks in two columns and the weight SRAM
set bank_master   fakeram_256x64
set bank_count    8
set weight_master fakeram7_64x256
