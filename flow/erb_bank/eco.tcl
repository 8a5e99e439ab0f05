# ============================================================================
# eco.tcl : erb_bank late-kit ECO settings
# ============================================================================

# Replacement of each banned cell, on the same pins
set eco_replacements {
  sg13g2_inv_1          sg13g2_inv_2
  sg13g2_buf_1          sg13g2_buf_2
  sg13g2_dlygate4sd1_1  sg13g2_buf_2
  sg13g2_dlygate4sd2_1  sg13g2_buf_2
  sg13g2_dlygate4sd3_1  sg13g2_buf_2
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The swaps route some nets again on longer paths, which the repair sees
# only through placement estimates. The clock gate enable of free-list
# entry 88 came back at 241 fF against 53 fF before the ECO and left its
# o21ai_1 driver at 3.6 ns of slew (run E8). Every driver within 15% of a
# limit on its extracted load therefore gets a buffer, and a round that
# leaves a pin over repairs again on its own extraction.
set electrical_buffer sg13g2_buf_4
set electrical_margin 0.15
set fix_rounds        3

# Leaf clock nets that the ECO lengthened by half and by 20 fF are routed
# again, and one that grew by more than 100 fF gets a clock buffer at its
# registers. Run E9 left one at 254 fF against 83 fF before the ECO, and
# its repair routed that net again onto the same detour.
set clock_net_growth       1.5
set clock_net_floor        0.020
set clock_net_buffer       sg13g2_buf_8
set clock_net_buffer_floor 0.100
