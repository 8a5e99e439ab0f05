# ============================================================================
# eco.tcl : late-kit cell swaps on a signed-off database
# ============================================================================
# The stage runs with FLOW_HOME at the derived kit, so that the layer RC,
# the extraction rules and the Liberty views are the late release's.
source flow/lib/open.tcl
source flow/lib/markers.tcl
source flow/$level/eco.tcl

read_db $::env(START)
set_routing_rc
set block [ord::get_db_block]
set start [clock seconds]

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------
set channel [open $::env(BANNED)]
set banned [string trim [read $channel]]
close $channel
if {![llength $banned]} {
  utl::error FLW 140 "$::env(BANNED) lists no banned cell"
}
set_dont_use [concat $dont_use $banned]
foreach master $banned {
  if {![dict exists $eco_replacements $master]} {
    utl::error FLW 141 "flow/$level/eco.tcl gives no replacement for $master"
  }
  if {[dict get $eco_replacements $master] in $banned} {
    utl::error FLW 142 "the replacement of $master is banned too"
  }
}

# ----------------------------------------------------------------------------
# Fill and filler
# ----------------------------------------------------------------------------
# The signed-off database holds its metal fill, which the router would take
# for obstructions. The finish stage fills again.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "metal fill shapes removed: $fills"
remove_fillers

set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr found
  }
}
puts "banned cells found: $found"

set incremental [expr {!([info exists full_reroute] && $full_reroute)}]
if {$found && $incremental} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Swaps in place
# ----------------------------------------------------------------------------
# Inverters and buffers take the next drive on the same pins. A delay gate
# becomes a buffer, and the repair stage that follows adds allowed buffers
# for the hold that the late extraction still asks for.
set swapped {}
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  set replacement [dict get $eco_replacements $master]
  replace_cell [$inst getName] $replacement
  dict incr swapped "$master $replacement"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

# Only the swapped cells move
if {$found} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# A level without banned cells keeps its wires as they are.
set rewired 0
set rounds 0
set cleanups 0
set antenna_nets 0
set violations 0
if {$found} {
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  puts "nets routed again: $rewired"

  if {$incremental} {
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
  } else {
    set_routing_adjustments
    global_route -congestion_iterations 100 -congestion_report_file $out/eco_congestion.rpt
  }
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  detailed_route -output_drc $out/eco_drc.rpt -save_guide_updates -verbose 1

  while {$rounds < 5 && [check_antennas]} {
    repair_antennas
    detailed_route -output_drc $out/eco_drc.rpt -save_guide_updates -verbose 1
    incr rounds
  }
  set cleanups [clear_router_markers $out/eco_drc.rpt]
  set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
  set violations [router_markers $out/eco_drc.rpt]
}

filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The repair stage reads this database as its routed start.
write_db $out/route.odb

set remaining 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr remaining
  }
}
set channel [open $out/eco_summary.txt w]
puts $channel [format "%-24s %-24s %8s" banned replacement cells]
dict for {pair count} $swapped {
  puts $channel [format "%-24s %-24s %8d" {*}$pair $count]
}
puts $channel ""
puts $channel [format "%-26s %8d" "banned cells left" $remaining]
puts $channel [format "%-26s %8d" "nets routed again" $rewired]
puts $channel [format "%-26s %8d" "antenna rounds" $rounds]
puts $channel [format "%-26s %8d" "antenna nets" $antenna_nets]
puts $channel [format "%-26s %8d" "router marker clean-ups" $cleanups]
puts $channel [format "%-26s %8d" "router violations" $violations]
puts $channel [format "%-26s %8d" "run time s" [expr {[clock seconds] - $start}]]
close $channel
puts [exec cat $out/eco_summary.txt]

if {$remaining > 0} {
  file rename -force $out/route.odb $out/eco_failed.odb
  utl::error FLW 143 "the swaps left $remaining banned cells (see $out/eco_summary.txt)"
}

# The repair stage routes again and clears markers as this stage does. A
# fault that it leaves goes on to sign-off.
if {$antenna_nets > 0 || $violations > 0} {
  utl::warn FLW 144 "the swaps left $violations router markers and $antenna_nets antenna nets (see $out/eco_summary.txt)"
}
