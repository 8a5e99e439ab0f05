# ============================================================================
# markers.tcl : router markers left after detailed routing
# ============================================================================
proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# The search-and-repair passes can end with a few markers that further
# passes over the same wires do not clear. The signal nets named in the
# report lose their wires and are routed again from their guides, with one
# diode round if that leaves an antenna, up to three times. The report of
# each attempt is kept beside the last. Returns the number of attempts.
proc clear_router_markers {report} {
  set block [ord::get_db_block]
  set attempts 0
  while {$attempts < 3 && [router_markers $report]} {
    incr attempts
    file copy -force $report [file rootname $report]_cleanup$attempts.rpt

    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set names $name 1
    }
    set cleared 0
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "router markers: [router_markers $report], nets routed again: $cleared"
    if {!$cleared} break

    detailed_route -output_drc $report -save_guide_updates -verbose 1
    if {[check_antennas]} {
      repair_antennas
      detailed_route -output_drc $report -save_guide_updates -verbose 1
    }
  }
  return $attempts
}
