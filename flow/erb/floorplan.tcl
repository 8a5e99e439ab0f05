# ============================================================================
# floorplan.tcl : top die, bank stack, strip SRAMs and edge pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    lassign [size_of $inst] width height
    set area [expr {$area + $width * $height}]
  }
  return $area
}

# ----------------------------------------------------------------------------
# Macros by name
# ----------------------------------------------------------------------------
set banks {}
set context_srams {}
set queue_sram ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $hard_blocks $master]} {
    lappend banks [list $name $inst]
  } elseif {$master in $macros && [string match u_append.* $name]} {
    lappend context_srams [list $name $inst]
  } elseif {$master in $macros && [string match u_cq.* $name]} {
    set queue_sram $inst
  }
}
set banks [lmap pair [lsort -index 0 $banks] {lindex $pair 1}]
set context_srams [lmap pair [lsort -index 0 $context_srams] {lindex $pair 1}]
if {[llength $banks] != 4 || [llength $context_srams] != 2 || $queue_sram eq ""} {
  utl::error FLW 140 "expected four banks, two context SRAMs and one queue SRAM"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of $queue_sram] sram_width sram_height

# ----------------------------------------------------------------------------
# Strip areas
# ----------------------------------------------------------------------------
# Each cell is counted to the strip whose ports it reaches first, walking the
# netlist from the ports on either side (fabric, register port, bank write
# side and context SRAMs to the west; egress, bank read side and queue SRAM
# to the east). Clock, reset and test nets are not walked, and neither are
# the gated clocks behind the clock gates.
set gated_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate} {
    dict set gated_clocks [[$inst findITerm GCLK] getNet] $inst
  }
}
set side {}
set front {west {} east {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(fab|apb_)} $name]} {
    dict lappend front west [$bterm getNet]
  } elseif {[regexp {^eg_} $name]} {
    dict lappend front east [$bterm getNet]
  }
}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(wr_|lk_|al_|dr_)} $pin]} {
      dict lappend front west $net
    } elseif {[regexp {^(rd_|np_|fr_)} $pin]} {
      dict lappend front east $net
    }
  }
}
foreach inst $context_srams {
  dict set side $inst west
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      dict lappend front west [$iterm getNet]
    }
  }
}
dict set side $queue_sram east
foreach iterm [$queue_sram getITerms] {
  if {[$iterm getSigType] eq "SIGNAL"} {
    dict lappend front east [$iterm getNet]
  }
}

set walked {}
while {[llength [dict get $front west]] || [llength [dict get $front east]]} {
  set next {west {} east {}}
  foreach strip {west east} {
    foreach net [dict get $front $strip] {
      if {$net eq "NULL" || [dict exists $walked $net]} continue
      dict set walked $net 1
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64 || [dict exists $gated_clocks $net]} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $side $inst] || [[$inst getMaster] isBlock]} continue
        dict set side $inst $strip
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL"} {
            dict lappend next $strip [$other getNet]
          }
        }
      }
    }
  }
  set front $next
}

# A clock gate goes to the strip of most of its flops. Walked from its
# enable, the gate of an event counter went east with the walker, and its
# clock net then crossed the bank stack to the counter in the west.
dict for {net gate} $gated_clocks {
  set votes {west 0 east 0}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $gate && [dict exists $side $inst]} {
      dict incr votes [dict get $side $inst]
    }
  }
  dict set side $gate [expr {[dict get $votes east] > [dict get $votes west] ? "east" : "west"}]
}

set west_cells {}
set east_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[dict exists $side $inst] && [dict get $side $inst] eq "east"} {
    lappend east_cells $inst
  } else {
    lappend west_cells $inst
  }
}
set west_area [area_of $west_cells]
set east_area [area_of $east_cells]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is a 3:2 rectangle and each strip is as wide as its cells and SRAMs
# need at the banks' starting utilization. For a core height H the strips
# take (west + east) / utilization / H of width, so the 3:2 rule
# 1.5 (H + 2 margin_y) = 2 margin_x + bank width + strip width is a quadratic
# in H. The context SRAMs stand in the band under the bank stack, so they are
# left out of the west strip, and the band must hold one SRAM, its halo,
# the rows of its capture flops and the row halo of u_bank3.
set margin_x     [expr {4 * $site_width}]
set margin_y     $row_height
set sram_area    [expr {$sram_width * $sram_height}]
set west_need    [expr {$west_area / $utilization}]
set east_need    [expr {($east_area + $sram_area) / $utilization}]
set bank_width   [snap $bank_width $site_width]
set channel_rows [expr {round($bank_channel / $row_height)}]
set bank_stack   [expr {4 * $bank_height + 3 * $channel_rows * $row_height}]
set band_need    [expr {$sram_height + $sram_halo + $band_rows * $row_height + $row_halo}]

set linear      [expr {3 * $margin_y - 2 * $margin_x - $bank_width}]
set core_height [expr {(sqrt($linear * $linear + 6 * ($west_need + $east_need)) - $linear) / 3}]
set core_height [snap [expr {max($core_height, $bank_stack + $band_need)}] $row_height]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [snap [expr {1.5 * $die_height}] $site_width]

set strip_width [expr {$die_width - 2 * $margin_x - $bank_width}]
set west_width  [snap [expr {$strip_width * $west_need / ($west_need + $east_need)}] $site_width]
set east_width  [expr {$strip_width - $west_width}]
if {$east_width < $sram_height + 2 * $sram_halo + 40} {
  utl::warn FLW 120 [format "east strip of %.1f um is narrow for the queue SRAM" $east_width]
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set bank_x  [expr {$margin_x + $west_width}]
set bank_x2 [expr {$bank_x + $bank_width}]
set core_top [expr {$die_height - $margin_y}]

# ----------------------------------------------------------------------------
# Bank stack
# ----------------------------------------------------------------------------
# u_bank0 stands at the north edge of the core. Every bank keeps R0, so its
# write side faces the west strip and its read side the east strip. The band
# below u_bank3 holds the context SRAMs, the wires to its south pins and the
# crossings between the south ends of the strips, where the register port,
# the test ports and the queue SRAM stand.
set index 0
foreach bank $banks {
  set y [expr {$core_top - ($index + 1) * $bank_height - $index * $channel_rows * $row_height}]
  set y [expr {floor($y / $row_height) * $row_height}]
  $bank setOrient R0
  $bank setLocation [to_dbu $bank_x] [to_dbu $y]
  $bank setPlacementStatus FIRM
  incr index
}
set band_top [expr {$y - $row_halo}]

# Band SRAMs
set sram_east [expr {$bank_x + $band_offset + 2 * $sram_width + 2 * $sram_halo}]

# The channels keep no rows, so they carry wires only. The placer is kept out
# of the bank stack. The band east of the context SRAMs keeps its rows for the
# buffers of the clock and of the wires that cross it to the east strip, but
# the global placer must leave it empty, so its blockage is soft and is
# lifted after global placement.
create_blockage -region [list [expr {$bank_x - $row_halo}] $band_top [expr {$bank_x2 + $row_halo}] $core_top]
create_blockage -region [list $sram_east $margin_y [expr {$bank_x2 + $row_halo}] $band_top] -soft

# The chip grid would leave short TopMetal1 stubs in the channels, which it
# cannot join to anything, so TopMetal1 is kept out of the bank column while
# the grid is built. In the band it stays, because the rows there and the
# context SRAMs' Metal5 straps reach the grid only through it. The keep-out
# starts halfway up the row halo: starting at the band's top edge, it left
# the top rail of the band without a via stack and fed from its ends only.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
odb::dbObstruction_create $block $top_metal1 [to_dbu $bank_x] [to_dbu [expr {$band_top + $row_halo / 2}]] \
  [to_dbu $bank_x2] [to_dbu $core_top]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The context SRAMs stand side by side on the south edge of the band, from
# the west end of the bank column, with their pins facing north. Their
# capture flops take the band rows above them, and those rows run on into
# the west strip, where the append logic lies. This leaves Metal2 and
# Metal4 of the west strip free over its whole height.
set sram_x [expr {$bank_x + $band_offset}]
foreach sram $context_srams {
  set x [expr {floor($sram_x / $site_width) * $site_width}]
  $sram setOrient MX
  $sram setLocation [to_dbu $x] [to_dbu $margin_y]
  $sram setPlacementStatus FIRM
  set sram_x [expr {$sram_x + $sram_width + $sram_halo}]
}

# The queue SRAM stands at the south end of the east edge, its pins facing
# west towards the walker and the banks' read side.
set x [expr {floor(($die_width - $margin_x - $sram_height) / $site_width) * $site_width}]
$queue_sram setOrient R270
$queue_sram setLocation [to_dbu $x] [to_dbu $margin_y]
$queue_sram setPlacementStatus FIRM

foreach sram [concat $context_srams [list $queue_sram]] {
  set box [$sram getBBox]
  create_blockage -region [list \
    [expr {max($margin_x, [$box xMin] / double($dbu) - $sram_halo)}] \
    [expr {max($margin_y, [$box yMin] / double($dbu) - $sram_halo)}] \
    [expr {min($die_width - $margin_x, [$box xMax] / double($dbu) + $sram_halo)}] \
    [expr {min($core_top, [$box yMax] / double($dbu) + $sram_halo)}]]
}

# Rows are cut around the macros before any cell is fixed, since a row that
# holds a fixed cell is left whole.
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width 20

# Rows that reach into the bank column are cut back to the strips. The rows
# of the band run whole from strip to strip.
set cut_x1 [to_dbu [expr {$bank_x - $row_halo}]]
set cut_x2 [to_dbu [expr {$bank_x2 + $row_halo}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [to_dbu $band_top]} continue
  if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} continue
  set site  [$row getSite]
  set pitch [$site getWidth]
  set name  [$row getName]
  set orient [$row getOrient]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y  [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x1 - $x1) / $pitch}]
  if {$west_sites * $pitch >= [to_dbu 20.0]} {
    odb::dbRow_create $block ${name}_west $site $x1 $y $orient HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$x1 + (($cut_x2 - $x1 + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($x2 - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
  }
}

# ----------------------------------------------------------------------------
# SRAM-side registers
# ----------------------------------------------------------------------------
puts "fixed [fix_sram_flops [concat $context_srams [list $queue_sram]] $sram_halo $sram_flop_slide] SRAM-side flops"

# The write-side flops only start beside their SRAM and are left to the
# placer. Their SRAM takes the clock at least 0.8 ns (slow) ahead of them,
# which holds the input pins, and its negative setup leaves the wire over
# 5 ns. The logic in front of them lies in the west strip and beside the
# append engine, so a flop fixed at the pins put the long wire into the
# worst path of the context and completion writes.
set released 0
foreach sram [concat $context_srams [list $queue_sram]] {
  foreach iterm [$sram getITerms] {
    if {![string match A_DIN* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {[$other isOutputSignal] && [[$flop getMaster] isSequential] && [$flop getPlacementStatus] eq "FIRM"} {
        $flop setPlacementStatus PLACED
        incr released
      }
    }
  }
}
puts "released $released write-side flops"

# ----------------------------------------------------------------------------
# Edge pins
# ----------------------------------------------------------------------------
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

proc place_row {names edge low high} {
  set count [llength $names]
  if {$count == 0} return
  set grid [expr {$edge in {west east} ? $::track_y : $::track_x}]
  set pitch [expr {floor(($high - $low) / ($count + 1) / $grid) * $grid}]
  if {$pitch < 2 * $grid} {
    utl::error FLW 141 "$count pins do not fit on the $edge edge"
  }
  set position [expr {ceil($low / $grid) * $grid}]
  set index 0
  foreach name $names {
    set position [expr {$position + $pitch}]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
    }
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $::pin_layer_ns -location $location \
        -pin_size {0.2 0.8} -force_to_die_boundary
    } else {
      set layer [lindex $::pin_layers_ew [expr {$index % [llength $::pin_layers_ew]}]]
      place_pin -pin_name $name -layer $layer -location $location \
        -pin_size {0.8 0.2} -force_to_die_boundary
    }
    incr index
  }
}

# Fabric links north to south, each in its own quarter of the west edge
set quarter [expr {$core_height / 4}]
for {set link 0} {$link < 4} {incr link} {
  set top [expr {$core_top - $link * $quarter}]
  place_row [ports_matching [list fab${link}_*]] west [expr {$top - $quarter + 10}] [expr {$top - 10}]
}

# Egress above the queue SRAM
set queue_top [expr {[[$queue_sram getBBox] yMax] / double($dbu) + $sram_halo}]
place_row [ports_matching {eg_*}] east [expr {$queue_top + 10}] [expr {$core_top - 10}]

# Register port in the south-west corner, then clocks, resets and test
set south_ports [ports_matching {pclk presetn apb_* clk rst_n scan_en test_mode scan_in* scan_out*}]
place_row $south_ports south [expr {$margin_x + 10}] [expr {$margin_x + $west_width - 10}]

# ----------------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------------
# The placer cannot keep a fence here (it counts every blocked area of the die
# against a region), so each cell starts at a spread place in its own strip
# and global placement begins from there. The spread is repeatable.
set seed 12345
proc spread {} {
  set ::seed [expr {($::seed * 1103515245 + 12345) % 2147483648}]
  return [expr {$::seed / 2147483648.0}]
}
set strip_boxes [dict create \
  west [list [expr {$margin_x + 5}] [expr {$bank_x - $row_halo - 5}]] \
  east [list [expr {$bank_x2 + $row_halo + 5}] [expr {$die_width - $margin_x - $sram_height - $sram_halo - 5}]]]
foreach strip {west east} {
  lassign [dict get $strip_boxes $strip] x1 x2
  foreach inst [set ${strip}_cells] {
    if {[$inst isFixed]} continue
    set x [expr {$x1 + [spread] * ($x2 - $x1)}]
    set y [expr {$margin_y + [spread] * ($core_height - $row_height)}]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set channel [open $out/strips.txt w]
puts $channel [format "%-24s %12.0f" "west cell area um2" $west_area]
puts $channel [format "%-24s %12.0f" "east cell area um2" $east_area]
puts $channel [format "%-24s %12.1f" "west strip width um" $west_width]
puts $channel [format "%-24s %12.1f" "east strip width um" $east_width]
puts $channel [format "%-24s %12.1f" "band height um" [expr {$band_top + $row_halo - $margin_y}]]
puts $channel [format "%-24s %12.4f" "west utilization" [expr {$west_area / ($west_width * $core_height)}]]
puts $channel [format "%-24s %12.4f" "east utilization" [expr {($east_area + $sram_area) / ($east_width * $core_height)}]]
puts $channel [format "%-24s %12.3f" "aspect ratio" [expr {$die_width / $die_height}]]
close $channel
puts [exec cat $out/strips.txt]
