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
