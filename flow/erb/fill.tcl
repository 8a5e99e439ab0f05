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

# ----------------------------------------------------------------------------
# Metal2 spacing
# ----------------------------------------------------------------------------
# The strips' cells leave Metal2 crowded with short jogs and via pads, so
# fill 1.2 um from other metal found few gaps there. The windows over the
# west strip and the banks' west ends stood at 25.3% before the ECO and
# 24.4% after it (run S41), under the kit's 25%. The top keeps its Metal2
# fill 0.6 um from other metal, the spacing of the fill shapes themselves.
# The shared rules are read from a run-time copy with that one change.
set metal2_space_to_non_fill 0.6
set channel [open $fill_rules]
set rules [read $channel]
close $channel
set pattern {("Metal2": \{[^\}]*"space_to_non_fill": )[0-9.]+}
if {![regsub $pattern $rules "\\1$metal2_space_to_non_fill" rules]} {
  utl::error FLW 160 "$fill_rules gives no Metal2 spacing to other metal"
}
set fill_rules $out/fill.json
set channel [open $fill_rules w]
puts -nonewline $channel $rules
close $channel
