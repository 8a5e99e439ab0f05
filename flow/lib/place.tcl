# ============================================================================
# place.tcl : port buffers, repair and detailed placement
# ============================================================================
source flow/lib/open.tcl
read_db $out/gplace.odb
read_mode func
set_routing_rc
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Buffers and electrical repair
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell sg13g2_buf_2
estimate_parasitics -placement

# The test controls are constants in every mode, and the resizer skips
# constant nets, so they are freed while their fanout is buffered.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_ports

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold is left to the clock stage, where the tree gives real skew. The first
# pass keeps a margin for the legalizer's moves, the second mends what they cost.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns 100

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
proc legalize {} {
  settle_cells
  if {[catch detailed_placement message]} {
    write_stage place_failed
    error $message
  }
  estimate_parasitics -placement
}

legalize
repair_timing -setup -setup_margin 0.05 -repair_tns 100
legalize
optimize_mirroring
set violations [check_placement -verbose]
estimate_parasitics -placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/place_grid_$net.rpt
}

write_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out/place_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/place_ends.rpt
tee -file $out/place_area.rpt -quiet report_design_area
report_cell_usage -file $out/place_cells.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]

# A global route that is allowed to overflow gives the estimate at this
# stage: the overflow summed over the congested cells of its report.
# The router writes no report when nothing overflows.
set_routing_adjustments
file delete -force $out/place_congestion.rpt
set overflow 0
set congested 0
if {[catch {global_route -allow_congestion -congestion_report_file $out/place_congestion.rpt} message]} {
  # The estimate is a report only, and the grt stage routes in full. A
  # router fault here is written as such, never as zero overflow.
  utl::warn FLW 161 "congestion estimate stopped: $message"
  set overflow "not estimated"
  set congested "not estimated"
} elseif {[file exists $out/place_congestion.rpt]} {
  set channel [open $out/place_congestion.rpt]
  foreach {match value} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr overflow $value
    incr congested
  }
  close $channel
}

set cells 0
set buffers 0
set ties 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties
  } else {
    incr cells
  }
}

file copy -force $out/synth_counts.txt $out/counts.txt
set channel [open $out/counts.txt a]
puts $channel [format "%-12s %8d %8d %8d %12.0f" placement $cells $buffers $ties $area]
close $channel

set channel [open $out/place_summary.txt w]
puts $channel [format "%-24s %12.3f" "worst slack ns" [expr {$wns * 1e9}]]
puts $channel [format "%-24s %12.3f" "total negative ns" [expr {$tns * 1e9}]]
puts $channel [format "%-24s %12.0f" "cell area um2" $area]
puts $channel [format "%-24s %12s" "placement faults" $violations]
puts $channel [format "%-24s %12s" "routing overflow" $overflow]
puts $channel [format "%-24s %12s" "congested cells" $congested]
close $channel
puts [exec cat $out/place_summary.txt]
