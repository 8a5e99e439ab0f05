# ============================================================================
# finish.tcl : metal fill, final database, netlist and parasitics
# ============================================================================
source flow/lib/open.tcl
read_db $out/fix.odb
set_routing_rc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
density_fill -rules $platform_dir/fill.json

# A hardened block brings its own fill on the layers that its abstract
# leaves open, and the level's fill laid over it overlapped and crowded
# that fill (TM1Fil and TM2Fil in the top's DRC). A level that sets
# block_fill_layers takes its own fill on those layers off each block and
# off a margin round it.
if {[info exists block_fill_layers]} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($block_fill_margin * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set removed 0
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] ni $block_fill_layers} continue
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$rect xMax] > $x1 && [$rect xMin] < $x2 && [$rect yMax] > $y1 && [$rect yMin] < $y2} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "fill shapes taken off the blocks: $removed"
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
# nominal extraction stays for the abstract's timing views.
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
