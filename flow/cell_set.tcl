# ==========================================================================
# cell_set.tcl    Standard cells barred from synthesis and repair
# ==========================================================================

# Scan and state cells
#   SDF*       scan flops are swapped in by the layout after the floorplan
#   DFFHQx4*   no scan twin (Q output, SDFH has QN only)
#   DFFL*      falling edge, no scan twin
#   DFFASRHQN* asynchronous set and clear, no scan twin
#   DHL* DLL*  latches, which the design has none of
set barred_state_cells {SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Complex gates that the mapper uses as a smaller function with two or
# more inputs joined on one net. A joined pair loads its driver twice and is
# timed apart by the router's timer and sign-off's, so these cells are
# barred outright. The list is the result of the trials in runs/cell_set.rst,
# each round barring what the round before had joined.
set barred_joined_cells {
    AO32x1_ASAP7*     AO32x2_ASAP7*     AO33x2_ASAP7*     AO221x1_ASAP7*
    AO322x2_ASAP7*    AO331x1_ASAP7*    AO331x2_ASAP7*    AO332x1_ASAP7*
    AO332x2_ASAP7*    AOI222xp33_ASAP7* AOI321xp33_ASAP7* AOI322xp5_ASAP7*
    AOI331xp33_ASAP7* AOI332xp33_ASAP7* AOI33xp33_ASAP7*  OA222x2_ASAP7*
    OA33x2_ASAP7*     OA331x1_ASAP7*    OA331x2_ASAP7*    OA332x1_ASAP7*
    OA332x2_ASAP7*    OAI222xp33_ASAP7* OAI321xp33_ASAP7* OAI322xp33_ASAP7*
    OAI33xp33_ASAP7*  OAI331xp33_ASAP7* OAI332xp33_ASAP7* AO221x2_ASAP7*
    AO222x2_ASAP7*
}

set barred_cells [concat $barred_state_cells $barred_joined_cells]

# Repair only: the two smallest delay cells give 10 to 16 ps at FF, less
# than a typical hold miss, so repair strung them in chains and one ECO
# round did not converge (runs/hold_repair.rst).
set barred_repair_cells {HB1xp67_ASAP7* HB2xp67_ASAP7*}
