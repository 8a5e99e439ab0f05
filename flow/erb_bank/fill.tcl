# ============================================================================
# fill.tcl : erb_bank metal fill settings
# ============================================================================
# Only the final stage reads this file, so a change here leaves the placed
# and routed database of the bank as it is.

set fill_rules flow/lib/fill.json

# ----------------------------------------------------------------------------
# TopMetal1 lanes
# ----------------------------------------------------------------------------
# The top routes north and south across the bank on TopMetal1 between its
# straps. The bank's fill on that layer stands in a 14 um lane east of each
# VDD strap (3 um, an 8 um column, 3 um), and the abstract obstructs the
# lanes, so that the top's wires keep the filler's 3 um from it.
set fill_lane_layer TopMetal1
set fill_lane_net   VDD
set fill_lane_width 14.0

# ----------------------------------------------------------------------------
# Chip straps
# ----------------------------------------------------------------------------
# The top's TopMetal2 straps (6 um) cross every bank on the same rows, one
# every 26.1 um from 13.05 um above the bank's south edge, since the top
# stacks the banks 548.1 um apart (21 rows of straps) and sets its strap
# offset from them. Those rows are kept free of fill 2 um beyond each
# strap edge, and the fill keeps its own 3 um from there.
set chip_strap_layer  TopMetal2
set chip_strap_pitch  26.1
set chip_strap_offset 13.05
set chip_strap_width  10.0
