# ============================================================================
# floorplan.tcl : bank outline, SRAM row, edge pins and link region
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Sorted by name, so u_sram0 stands at the west end.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lmap pair [lsort -index 0 $srams] {lindex $pair 1}]
if {[llength $srams] != $sram_count} {
  utl::error FLW 110 "found [llength $srams] SRAMs, expected $sram_count"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# The core starts one row and four sites in from the die edge, so rows and
# cell pins stay on the routing grid.
set margin_x [expr {4 * $site_width}]
set margin_y $row_height

set sram_row_width [expr {$sram_count * $sram_width + ($sram_count - 1) * $sram_gap}]
set die_width      [snap [expr {$sram_row_width + 2 * $end_margin}] $site_width]
set core_width     [expr {$die_width - 2 * $margin_x}]

set core_area      [expr {([std_cell_area] + [macro_area]) / $utilization}]
set core_height    [expr {$core_area / $core_width}]
set core_height    [expr {round($core_height / $row_height) * $row_height}]
set die_height     [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
# R0 puts every SRAM pin on the south edge, facing the logic band below.
set core_top  [expr {$die_height - $margin_y}]
set sram_y    [expr {floor(($core_top - $sram_height) / 0.005) * 0.005}]
set sram_x0   [expr {($die_width - $sram_row_width) / 2}]
set index 0
foreach sram $srams {
  set x [snap [expr {$sram_x0 + $index * ($sram_width + $sram_gap)}] $site_width]
  $sram setOrient R0
  $sram setLocation [to_dbu $x] [to_dbu $sram_y]
  $sram setPlacementStatus FIRM
  incr index
}

# Halo around every SRAM, kept free of cells for pin access
set band_top [expr {$sram_y - $sram_halo}]
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set left  [expr {max(0.0, $x1 - $sram_halo)}]
  set right [expr {min($die_width, $x2 + $sram_halo)}]
  create_blockage -region [list $left [expr {$y1 - $sram_halo}] $right $y1]
  if {$left < $x1} {
    create_blockage -region [list $left $y1 $x1 $y2]
  }
  if {$right > $x2} {
    create_blockage -region [list $x2 $y1 $right $y2]
  }
}

# Rows are cut around the macros before any cell is fixed, since a row that
# holds a fixed cell is left whole.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 20

# ----------------------------------------------------------------------------
# SRAM-side registers
# ----------------------------------------------------------------------------
puts "fixed [fix_sram_flops $srams $sram_halo $sram_flop_slide] SRAM-side flops"

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------
# West and east pins face the logic band only, so that no wire has to cross
# an SRAM. They alternate between Metal3 and Metal5 to fit the band's height.
# South pins sit around the middle of the south edge on Metal2.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc place_side {side names low high} {
  set count [llength $names]
  set pitch [expr {floor(($high - $low) / ($count + 1) / $::track_y) * $::track_y}]
  if {$pitch < $::track_y} {
    utl::error FLW 111 "$count pins do not fit on the $side edge"
  }
  set x [expr {$side eq "west" ? 0 : $::die_width}]
  set y [expr {ceil($low / $::track_y) * $::track_y}]
  set index 0
  foreach name $names {
    set y [expr {$y + $pitch}]
    set layer [lindex $::pin_layers_ew [expr {$index % [llength $::pin_layers_ew]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.8 0.2} -force_to_die_boundary
    incr index
  }
}

set west_pins [ports_matching {al_* dr_* lk_* wr_valid wr_addr* wr_data*}]
set east_pins [ports_matching {np_* fr_* rd_valid rd_addr* rd_data_valid rd_data*}]
set pin_low  [expr {$margin_y + 5}]
set pin_high [expr {$band_top - 5}]
place_side west $west_pins $pin_low $pin_high
place_side east $east_pins $pin_low $pin_high

set south_pins [ports_matching {scan_in* scan_en test_mode rst_n clk scan_out*}]
set south_pitch [expr {10 * $track_x}]
set x [expr {round(($die_width / 2 - ([llength $south_pins] + 1) / 2 * $south_pitch) / $track_x) * $track_x}]
foreach name $south_pins {
  set x [expr {$x + $south_pitch}]
  place_pin -pin_name $name -layer $pin_layer_ns -location [list $x 0] \
    -pin_size {0.2 0.8} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Link memory region
# ----------------------------------------------------------------------------
# The link memory sits at the east end, next to the next-pointer ports, so
# that the walker's four-cycle loop spends its wire inside one cycle. Its
# group holds the u_link flops and gates, the next-pointer output registers
# and the read mux between them, found as the combinational fan-in of those
# registers.
proc fan_in_cone {inst} {
  set cone {}
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[[$source getMaster] isSequential] || [dict exists $cone $source]} continue
          dict set cone $source 1
          lappend next $source
        }
      }
    }
    set front $next
  }
  return [dict keys $cone]
}

set link_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_link.* $name]} {
    dict set link_cells $inst 1
  } elseif {[string match np_next* $name] || [string match np_bytes* $name]} {
    dict set link_cells $inst 1
    foreach cell [fan_in_cone $inst] {
      dict set link_cells $cell 1
    }
  }
}
if {![dict size $link_cells]} {
  utl::error FLW 112 "no instance of u_link found"
}

# The region takes the share of the free area that its cells take of the
# cell area, so that both sides of the fence start at the same density.
set link_area 0.0
foreach inst [dict keys $link_cells] {
  set master [$inst getMaster]
  set link_area [expr {$link_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set halo_area  [expr {$sram_count * (($sram_width + 2 * $sram_halo) * ($sram_height + $sram_halo) - $sram_width * $sram_height)}]
set free_area  [expr {$core_width * $core_height - [macro_area] - $halo_area}]
set band_height [expr {$band_top - $margin_y}]
set link_width [expr {$free_area * $link_area / [std_cell_area] / $band_height}]
set link_left  [snap [expr {$die_width - $margin_x - $link_width}] $site_width]

set link_region [odb::dbRegion_create $block link_region]
odb::dbBox_create $link_region [to_dbu $link_left] [to_dbu $margin_y] \
  [to_dbu [expr {$die_width - $margin_x}]] [to_dbu $band_top]
set link_group [odb::dbGroup_create $link_region link_group]
foreach inst [dict keys $link_cells] {
  $link_group addInst $inst
}
puts [format "link region: %d cells, %.0f um2, from x = %.1f um" [dict size $link_cells] $link_area $link_left]
