# ============================================================================
# open.tcl : OpenROAD session set-up for one level
# ============================================================================

set level $::env(LEVEL)
set out   $::env(OUT)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach master $macros {
  read_lef [sram_lef $master]
}
foreach {master view} $hard_blocks {
  read_lef [dict get $view lef]
}

define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $macros {
    read_liberty -corner $corner [sram_lib $master $corner]
  }
  foreach {master view} $hard_blocks {
    if {[dict exists $view $corner] && [file exists [dict get $view $corner]]} {
      read_liberty -corner $corner [dict get $view $corner]
    }
  }
}

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
# Reads one mode's SDC and stops on any name that matches nothing.
proc read_mode {mode} {
  set log $::out/sdc_$mode.log
  tee -file $log -quiet [list read_sdc $::sdc($mode)]
  set channel [open $log]
  set text [read $channel]
  close $channel
  set unmatched [regexp -all -line -inline {^.*(not found|matches nothing).*$} $text]
  if {[llength $unmatched]} {
    puts $text
    utl::error FLW 101 "$::sdc($mode) names objects that do not exist"
  }
}

# The kit's layer RC is nominal. Sign-off times the slow corner with its
# capacitance times 1.12 and the fast corner times 0.88, so the flow's
# estimates take the same spread.
set rc_scale {slow 1.12 fast 0.88}

proc set_routing_rc {} {
  source $::platform_dir/setRC.tcl
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach corner [dict keys $::rc_scale] {
    set scale [dict get $::rc_scale $corner]
    foreach {line layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {line kind resistance capacitance} [regexp -all -inline -line \
        {^set_wire_rc -(\S+) -resistance (\S+) -capacitance (\S+)} $text] {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
  # The kit's file gives TopMetal1 no RC, so the top's wires there take the
  # technology LEF's sheet and edge figures.
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set width [expr {[$layer getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set resistance [expr {[$layer getResistance] / $width / 1000.0}]
  set capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
  dict for {corner scale} $::rc_scale {
    set_layer_rc -corner $corner -layer TopMetal1 -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_routing_layers -signal $::min_routing_layer-[global_route_top]
}

# The kit's extraction rules are nominal only. Sign-off extracts with them
# and scales the capacitance alone, by 1.12 at slow and 0.88 at fast, so
# every level scales its one nominal extraction by the same factors
# (resistance, coupling, ground). The repair, the SPEFs and the timing views
# that the top and flat timing read then see sign-off's wires. adjust_rc
# scales the extracted values, not the last scaled ones, and its resistance
# factor would also hold for a later extraction, so it is set back to one at
# the end.
set rc_factors {
  slow {1.00 1.12 1.12}
  fast {1.00 0.88 0.88}
}

proc extract_corners {tag} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  dict for {corner factors} $::rc_factors {
    lassign $factors res cc gndc
    adjust_rc -res_factor $res -cc_factor $cc -gndc_factor $gndc
    write_spef $::out/${tag}_$corner.spef
  }
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
}

# The global router closes its top layer over a block whose layer below is
# obstructed, even where the block leaves the top layer free. A level that
# routes across its blocks names one layer more for the global router, which
# gets no capacity there, and the detailed router stops at the level's own
# top layer.
proc global_route_top {} {
  if {[info exists ::global_route_top_layer]} {
    return $::global_route_top_layer
  }
  return $::max_routing_layer
}

# The placer reads layer adjustments too, and inflates cells for them, so the
# routing ones are set only ahead of global routing.
proc set_routing_adjustments {} {
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[global_route_top] ne $::max_routing_layer} {
    set_global_routing_layer_adjustment [global_route_top] 1.0
  }
}

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------
# The setup repair can string single-load buffers into a delay line on one
# net and then miss on it: after the tree, seventeen such buffers stood on
# the top's worst path within 25 um, and after routing eleven drive-1
# buffers held 1.1 ns there. Chains of three or more rebuffer cells are
# found here, for the levels that set remove_rebuffer_chains. With a
# spacing in um, a chain whose buffers stand at least that far apart on
# average is left out, since it repeats a long wire.
proc rebuffer_chains {{spacing 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set single {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set single [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set followers {}
  dict for {name next} $single {
    dict set followers $next 1
  }
  set chains {}
  dict for {name next} $single {
    if {[dict exists $followers $name]} continue
    set members [list $name]
    while {[dict exists $single $next]} {
      lappend members $next
      set next [dict get $single $next]
    }
    if {[llength $members] < 3} continue
    if {$spacing > 0} {
      set length 0.0
      foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        lassign [[$block findInst $from] getLocation] x1 y1
        lassign [[$block findInst $to] getLocation] x2 y2
        set length [expr {$length + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
      }
      if {$length / ([llength $members] - 1) >= $spacing} continue
    }
    lappend chains {*}$members
  }
  return $chains
}

# After a setup repair: the chains are taken out and setup is repaired
# again by sizing, pin swaps and cloning only.
proc mend_rebuffer_chains {margin} {
  if {![info exists ::remove_rebuffer_chains] || !$::remove_rebuffer_chains} {
    return
  }
  set chained [rebuffer_chains]
  puts "rebuffer cells in chains: [llength $chained]"
  if {![llength $chained]} {
    return
  }
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Row segments by row number, for quick lookups of where a cell may stand
proc row_segments {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {int(round(([$box yMin] - [[$block getCoreArea] yMin]) / ($::row_height * $dbu)))}]
    dict lappend rows $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [$row getOrient]]
  }
  return $rows
}

# The site on a row nearest to a point, in microns, for a cell of the given
# width
proc nearest_row_site {x y {width 4.0}} {
  if {![info exists ::rows]} {
    set ::rows [row_segments]
  }
  set block [ord::get_db_block]
  set origin [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
  set index [expr {int(floor(($y - $origin) / $::row_height))}]
  set best ""
  for {set reach 0} {$reach < 2000} {incr reach} {
    foreach row [list [expr {$index - $reach}] [expr {$index + $reach}]] {
      if {![dict exists $::rows $row]} continue
      foreach segment [dict get $::rows $row] {
        lassign $segment x1 x2 row_y
        set near_x [expr {min(max($x, $x1), $x2 - $width)}]
        set distance [expr {abs($near_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $near_x $row_y $distance]
        }
      }
    }
    if {$best ne "" && [lindex $best 2] < ($reach - 1) * $::row_height} break
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return [lrange $best 0 1]
}

# Repair buffers on a long net can land over a macro or in a channel, further
# from any row than the legalizer searches. They are moved to the nearest row
# first. Cells that end up inside a region (repair buffers, ties) belong to no
# group, and the legalizer would push them out of the fence, so they join the
# group of the region they stand in.
proc settle_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    foreach box [$region getBoundaries] {
      lappend boxes [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    lassign [nearest_row_site [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $width] site_x site_y
    set site_x [expr {round($site_x * $dbu)}]
    set site_y [expr {round($site_y * $dbu)}]
    if {abs($site_x - $x) + abs($site_y - $y) > 50 * $dbu} {
      $inst setLocation $site_x $site_y
      incr moved
    }
    if {[$inst getGroup] ne "NULL"} continue
    set x $site_x
    set y $site_y
    foreach box $boxes {
      lassign $box group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        break
      }
    }
  }
  puts "settled $moved cells onto rows"
}

# ----------------------------------------------------------------------------
# SRAM-side registers
# ----------------------------------------------------------------------------
# The flops that drive A_DIN and capture B_DOUT are fixed next to their pins,
# since the read path from the SRAM output has no margin for wire. Each flop
# takes the free site nearest to its pin outside the halo, row by row away
# from the pin edge; cells may not yet be placed, so only these flops count.
proc fix_sram_flops {srams halo slide} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [row_segments]
  set taken {}
  set count 0
  foreach sram $srams {
    set box [$sram getBBox]
    set side [dict get {R0 south MX north R180 north MY south R90 east R270 west MXR90 east MYR90 west} [$sram getOrient]]
    set flops {}
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match A_DIN* $pin] && ![string match B_DOUT* $pin]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      foreach other [$net getITerms] {
        set flop [$other getInst]
        if {$flop eq $sram || ![[$flop getMaster] isSequential] || [$flop isFixed]} continue
        if {[string match A_DIN* $pin] ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend flops [list $flop [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        }
      }
    }
    set key [expr {$side in {south north} ? 1 : 2}]
    foreach entry [lsort -real -index $key $flops] {
      lassign $entry flop pin_x pin_y
      set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
      set spot [free_site $rows taken $box $side $halo $pin_x $pin_y $width $slide]
      if {$spot eq ""} {
        utl::warn FLW 113 "no site beside [$sram getName] for [$flop getName]"
        continue
      }
      lassign $spot x y orient
      $flop setOrient $orient
      $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $flop setPlacementStatus FIRM
      incr count
    }
  }
  return $count
}

# The first free site for a flop beside an SRAM pin, in rows going away from
# the pin edge, or an empty list
proc free_site {rows taken_name box side halo pin_x pin_y width slide} {
  upvar $taken_name taken
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set order [lsort -integer [dict keys $rows]]
  switch $side {
    south { set candidates [lreverse [lmap row $order {expr {[lindex [dict get $rows $row] 0 2] + $::row_height <= $y1 - $halo ? $row : [continue]}}]] }
    north { set candidates [lmap row $order {expr {[lindex [dict get $rows $row] 0 2] >= $y2 + $halo ? $row : [continue]}}] }
    default {
      set near [lsort -real -index 1 [lmap row $order {list $row [expr {abs([lindex [dict get $rows $row] 0 2] - $pin_y)}]}]]
      set candidates [lmap pair $near {lindex $pair 0}]
    }
  }
  foreach row [lrange $candidates 0 11] {
    set row_y [lindex [dict get $rows $row] 0 2]
    switch $side {
      west    { set want [expr {$x1 - $halo - $width}]; set step -$::site_width }
      east    { set want [expr {$x2 + $halo}];          set step $::site_width }
      default { set want [expr {$pin_x - $width / 2}];  set step $::site_width }
    }
    set want [expr {floor($want / $::site_width) * $::site_width}]
    for {set moved 0.0} {$moved <= $slide} {set moved [expr {$moved + $::site_width}]} {
      foreach x [list [expr {$want + ($side in {west east} ? $moved * ($step < 0 ? -1 : 1) : $moved)}] \
                      [expr {$side in {west east} ? -1e9 : $want - $moved}]] {
        if {$x < -1e8} continue
        set inside 0
        foreach segment [dict get $rows $row] {
          lassign $segment sx1 sx2
          if {$x >= $sx1 && $x + $width <= $sx2} {
            set inside 1
          }
        }
        if {!$inside} continue
        set clash 0
        foreach interval [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
          lassign $interval tx1 tx2
          if {$x < $tx2 && $x + $width > $tx1} {
            set clash 1
            break
          }
        }
        if {$clash} continue
        dict lappend taken $row [list $x [expr {$x + $width}]]
        return [list $x $row_y [lindex [dict get $rows $row] 0 3]]
      }
    }
  }
  return {}
}

proc write_stage {name} {
  write_db $::out/$name.odb
}

proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $unit / $unit}]
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $unit / $unit}]
}
