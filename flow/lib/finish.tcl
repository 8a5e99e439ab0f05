# ============================================================================
# finish.tcl : metal fill, final database, netlist and parasitics
# ============================================================================
source flow/lib/open.tcl
read_db $out/fix.odb
set_routing_rc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# The fill tool keeps its distance from wires, vias and cell shapes, but
# this release of it passes over fill obstructions and the level's own pin
# shapes. Each keep-out below is therefore drawn as a special wire of a
# scratch net, which is removed once the fill is laid.
source flow/$level/fill.tcl
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [odb::dbNet_create $block fill_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]

proc keep_out {layer x1 y1 x2 y2} {
  odb::dbSBox_create $::keepout_wire $layer $x1 $y1 $x2 $y2 NONE
}

# Pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keep_out [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Lanes
# A level whose wires the level above crosses keeps its fill on that layer
# in one lane beside each strap of one net, and its abstract obstructs the
# lanes. The rest of the layer is kept out.
if {[info exists fill_lane_layer]} {
  set layer [$tech findLayer $fill_lane_layer]
  set width [expr {round($fill_lane_width * $dbu)}]
  set edges {}
  foreach swire [[$block findNet $fill_lane_net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
        lappend edges [$wire xMax]
      }
    }
  }
  set from [$die xMin]
  foreach edge [lsort -integer -unique $edges] {
    keep_out $layer $from [$die yMin] $edge [$die yMax]
    set from [expr {$edge + $width}]
  }
  keep_out $layer $from [$die yMin] [$die xMax] [$die yMax]
}

# Straps of the level above
# The rows where the level above lays its straps across this one are kept
# out, so that this level's fill stays clear of them wherever it is placed.
if {[info exists chip_strap_layer]} {
  set layer [$tech findLayer $chip_strap_layer]
  set pitch [expr {round($chip_strap_pitch * $dbu)}]
  set half [expr {round($chip_strap_width * $dbu / 2)}]
  for {set centre [expr {[$die yMin] + round($chip_strap_offset * $dbu)}]} \
      {$centre - $half < [$die yMax]} {incr centre $pitch} {
    keep_out $layer [$die xMin] [expr {max($centre - $half, [$die yMin])}] \
      [$die xMax] [expr {min($centre + $half, [$die yMax])}]
  }
}

# Hardened blocks
# A block carries its own fill, so the level keeps its fill off each block
# on the layers of block_fill_layers.
if {[info exists block_fill_layers]} {
  foreach inst [$block getInsts] {
    if {![dict exists $hard_blocks [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach name $block_fill_layers {
      keep_out [$tech findLayer $name] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

density_fill -rules $fill_rules

odb::dbNet_destroy $keepout
set counts {}
foreach fill [$block getFills] {
  dict incr counts [[$fill getTechLayer] getName]
}
dict for {name count} $counts {
  puts [format "fill shapes on %-10s %8d" $name $count]
}
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/final_pg.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
# Each corner gets the scaled extraction of the post-route repair, and the
# nominal extraction stays for the typical timing view.
extract_corners final
write_spef $out/final.spef

# Functional mode only: the shift SDC would add to this one in the same
# session, and sign-off times both modes. The SPEF is read first, as
# sign-off does, since the port budgets count from the registers' arrival.
set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $out/final_$corner.spef
}
read_mode func
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $out/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $out/final_hold.rpt

set channel [open $out/final_summary.txt w]
foreach corner {slow fast} {
  foreach {side label} {max setup min hold} {
    puts $channel [format "%-5s %-18s %10.3f" $corner "$label worst ns" \
      [sta::worst_slack -corner $corner -$side]]
  }
}
close $channel
puts [exec cat $out/final_summary.txt]
