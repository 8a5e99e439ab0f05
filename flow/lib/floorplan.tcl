# ============================================================================
# floorplan.tcl : netlist preparation, outline, macros and pins
# ============================================================================
source flow/lib/open.tcl

read_verilog $out/synth.v
link_design $design

# ----------------------------------------------------------------------------
# Netlist preparation
# ----------------------------------------------------------------------------
# ABC's buffers are stripped here, before any tree exists, and timing repair
# buffers the nets again once cells are placed.
set synth_cells [llength [get_cells *]]
remove_buffers
set unbuffered_cells [llength [get_cells *]]

# Scan flops must be in before the power grid, since the swap fails on a gridded block.
scan_replace

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [[$inst getMaster] getName] ne $clock_gate} {
    $enable connect $scan_enable
    incr scan_flops
  }
}

# ----------------------------------------------------------------------------
# Outline, macros, pins and regions
# ----------------------------------------------------------------------------
source flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area [std_cell_area]
set hard_area [macro_area]
set channel [open $out/floorplan.txt w]
puts $channel [format "%-22s %12d" "synthesis cells" $synth_cells]
puts $channel [format "%-22s %12d" "without buffers" $unbuffered_cells]
puts $channel [format "%-22s %12d" "scan flops" $scan_flops]
puts $channel [format "%-22s %12.1f" "die width um" [expr {[[$block getDieArea] dx] / double($dbu)}]]
puts $channel [format "%-22s %12.1f" "die height um" [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $channel [format "%-22s %12.0f" "core area um2" $core_area]
puts $channel [format "%-22s %12.0f" "macro area um2" $hard_area]
puts $channel [format "%-22s %12.0f" "cell area um2" $cell_area]
puts $channel [format "%-22s %12.4f" "utilization" [expr {($cell_area + $hard_area) / $core_area}]]
puts $channel [format "%-22s %12.4f" "free-area density" [expr {$cell_area / ($core_area - $hard_area)}]]
close $channel
puts [exec cat $out/floorplan.txt]

write_stage floorplan
