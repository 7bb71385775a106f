# ==========================================================================
# outline.tcl    Outline and bands of the low-power derivative
# ==========================================================================

# Release 4.0's outline, so that the derivative takes its place in a chip
# (doc/specification.rst)
set target_utilization 0.65
set die_size           {73.656 257.796}

# Heights in um north to south, in rows of 0.27 um over the 255.42 um core.
# Release 4.0's band plan is the first cut.
set band_plan        {north 8.1 slab 170.1 compute 64.26 south 12.96}
set band_density_max 0.70
