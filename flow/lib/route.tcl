# ============================================================================
# route.tcl : detailed route
# ============================================================================
source flow/lib/open.tcl
read_db $out/grt.odb
set_routing_rc
read_guides $out/grt.guide

# The global router was given one layer more than the level routes on, with
# no capacity there. The detailed router stops at the level's own top layer.
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $out/route_drc.rpt -save_guide_updates -verbose 1

# ----------------------------------------------------------------------------
# Antennas on the routed wires
# ----------------------------------------------------------------------------
# The global router's estimate misses a few nets. Diodes are added where the
# detailed wires break the rule, and the router mends the nets it touched.
# The filler is taken out for the diodes, which the legalizer places, and
# put back once the wires are mended.
set rounds 0
while {$rounds < 5 && [check_antennas]} {
  remove_fillers
  repair_antennas
  detailed_route -output_drc $out/route_drc.rpt -save_guide_updates -verbose 1
  incr rounds
}
check_antennas -report_file $out/route_antenna.rpt
if {$rounds} {
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}
write_stage route

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set channel [open $out/route_drc.rpt]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
set channel [open $out/route_summary.txt w]
puts $channel [format "%-24s %10d" "router violations" $violations]
puts $channel [format "%-24s %10.0f" "cell area um2" [std_cell_area]]
close $channel
puts [exec cat $out/route_summary.txt]
