# ==========================================================================
# outline.tcl    Outline and bands of the full-size block
# ==========================================================================

# Frozen at RTL freeze from 53% starting utilization (runs/freeze.rst)
set target_utilization 0.53
set die_size           {83.592 292.572}

# First-cut heights in um for a 300 um core, scaled to the real core
set band_plan        {north 20 slab 175 compute 75 south 30}
set band_density_max 0.60
