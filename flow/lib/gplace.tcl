# ============================================================================
# gplace.tcl : global placement, tie sharing and scan stitching
# ============================================================================
source flow/lib/open.tcl
read_db $out/grid.odb
set_routing_rc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set_dont_use $dont_use
set place_args [expr {$seeded_places ? "-skip_initial_place" : ""}]
if {$timing_driven} {
  read_mode func
  lappend place_args -timing_driven
  if {[info exists place_keep_resize]} {
    lappend place_args -keep_resize_below_overflow $place_keep_resize
  }
}
if {![info exists routability_driven] || $routability_driven} {
  lappend place_args -routability_driven
}
global_placement -density $place_density {*}$place_args

# Soft blockages keep the placer out of rows that are meant for buffers
# only. They are lifted, so that the legalizer can take repair and clock
# buffers there.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Cells fixed by the floorplan (beside the SRAM pins) may be resized from
# here on, so the legalizer must be free to shift them.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched through the flops of one clock in the order of a snake
# over the placed cells. Clock gates and buffers are traced back to the port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Snake over a set of {inst x y}: lanes run along the longer side of the box.
proc snake {flops lane_width} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - $x0 >= [tcl::mathfunc::max {*}$ys] - $y0}]
  set along  [expr {$wide ? 1 : 2}]
  set across [expr {$wide ? 2 : 1}]
  set start  [expr {$wide ? $y0 : $x0}]
  set lanes {}
  foreach flop $flops {
    dict lappend lanes [expr {int(([lindex $flop $across] - $start) / $lane_width)}] $flop
  }
  set order {}
  set forward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set sorted [lsort -real -index $along [dict get $lanes $lane]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# Items (lists that start {object x y}) split where a macro column leaves a
# gap wider than the given one along x
proc spatial_groups {items gap} {
  set groups {}
  set group {}
  set last_x ""
  foreach item [lsort -real -index 1 $items] {
    if {$last_x ne "" && [lindex $item 1] - $last_x > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $item
    set last_x [lindex $item 1]
  }
  lappend groups $group
  return $groups
}

# A flop whose data comes from a tie or another clock is the first stage of a synchronizer.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set source [$other getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    set source_clock [$source findITerm CLK]
    if {$source_clock ne "NULL" && [clock_port $source_clock] ne $clock} {
      return 1
    }
  }
  return 0
}

proc scan_port {base index} {
  foreach name [list "$base\\\[$index\\\]" "$base\[$index\]"] {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  utl::error FLW 120 "scan port $base\[$index\] is missing"
}

set domains {}
foreach inst [$block getInsts] {
  set data [$inst findITerm SCD]
  if {$data eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 121 "no clock port found for [$inst getName]"
  }
  dict lappend domains $clock [list $inst {*}[location $inst]]
}

set report [open $out/scan_chains.txt w]
puts $report [format "%-6s %-6s %8s  %-40s %s" chain clock length first last]
dict for {clock ports} $scan_ports {
  if {![dict exists $domains $clock]} {
    utl::error FLW 122 "no scan flop on clock $clock"
  }

  # Groups of flops that a macro column keeps apart are snaked one after the other.
  set order {}
  foreach group [spatial_groups [dict get $domains $clock] $scan_group_gap] {
    lappend order {*}[snake $group $scan_lane_width]
  }

  # Equal cuts of the snake, one for each port pair
  set count [llength $ports]
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set members [lmap flop [lrange $order $first $last] {lindex $flop 0}]

    # No chain may end on a synchronizer's first stage.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [first_stage [lindex $members $end] $clock]} {
      set members [lreplace $members [expr {$end - 1}] $end [lindex $members $end] [lindex $members [expr {$end - 1}]]]
      incr end -1
    }

    set index [lindex $ports $chain]
    set scan_in  [scan_port scan_in $index]
    set scan_out [scan_port scan_out $index]

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }

    # The output port leaves its tie and takes the last flop.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      foreach other [$tied getITerms] {
        if {![$other isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach other [$tied getITerms] {
          odb::dbInst_destroy [$other getInst]
        }
        odb::dbNet_destroy $tied
      }
    }
    puts $report [format "%-6s %-6s %8d  %-40s %s" $index $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
puts [exec cat $out/scan_chains.txt]

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant. Its loads are taken in the
# order of a snake over their places, on each side of a macro column apart,
# and given one new tie cell for every eight, on the row nearest their centre.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  set tie_master [[ord::get_db] findMaster $cell]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tie_master} continue
    set net [[$inst findITerm $pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [location [$iterm getInst]] x y
      } else {
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
      }
      lappend loads [list $iterm $x $y]
    }
    if {[llength [$net getBTerms]]} {
      utl::error FLW 123 "tie net [$net getName] reaches a port"
    }
    set chunks {}
    foreach group [spatial_groups $loads $scan_group_gap] {
      set ordered [snake $group $scan_lane_width]
      for {set first 0} {$first < [llength $ordered]} {incr first $tie_fanout} {
        lappend chunks [lrange $ordered $first [expr {$first + $tie_fanout - 1}]]
      }
    }
    set index 0
    foreach group $chunks {
      set name "tie_${cell}_$index"
      incr index
      set new_inst [odb::dbInst_create $block $tie_master $name]
      set new_net [odb::dbNet_create $block "${name}_net"]
      [$new_inst findITerm $pin] connect $new_net
      set x 0.0
      set y 0.0
      foreach load $group {
        lassign $load iterm load_x load_y
        $iterm disconnect
        $iterm connect $new_net
        set x [expr {$x + $load_x / [llength $group]}]
        set y [expr {$y + $load_y / [llength $group]}]
      }
      lassign [nearest_row_site $x $y] x y
      $new_inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $new_inst setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

settle_cells
global_connect
write_stage gplace
