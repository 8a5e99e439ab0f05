# ============================================================================
# fill.tcl : erb top-level metal fill settings
# ============================================================================

set fill_rules flow/lib/fill.json

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank carries its own fill, on TopMetal1 and TopMetal2 too, where its
# abstract leaves the layer open. The top lays none over the banks, because
# its fill laid over theirs crowded it (TM1Fil and TM2Fil in run F1).
set block_fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
