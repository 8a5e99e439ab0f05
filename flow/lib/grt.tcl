# ============================================================================
# grt.tcl : global route, repair, antennas and filler
# ============================================================================
source flow/lib/open.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_mode func
set_routing_rc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# The fences served placement and the tree. They are removed here, so that
# repair buffers and antenna diodes are legalized beside their gates, inside
# a fence too.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Edge diodes
# ----------------------------------------------------------------------------
# The bank's abstract carries antenna figures, so the top's check sees the
# bank's pins. A diode goes beside each bank input before the global route,
# because the repair below, left to place them, stopped its incremental route
# on congestion (GRT-0232, run A2). The diode beside every gate that a bank
# output drives stays, since the checker counts a pin's diffusion from the
# pin's layer up, while the bank may join its driver only on a higher metal.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set name edge_diode_[incr ::diode_count]
  set diode [odb::dbInst_create $block $::diode_master $name]
  [$diode findITerm A] connect $net
  lassign [nearest_row_site [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] site_x site_y
  $diode setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
  $diode setPlacementStatus PLACED
}

set diode_count 0
foreach bterm [$block getBTerms] {
  if {"inputs" ni $edge_diodes || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] in {clk rst_n scan_en test_mode}} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isFixed]} {
      add_diode $net $iterm
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {"block_loads" ni $edge_diodes || ![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        add_diode $net $load
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {"block_inputs" ni $edge_diodes || ![dict exists $hard_blocks [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    add_diode [$iterm getNet] $iterm
  }
}
puts "edge diodes: $diode_count"
settle_cells
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_adjustments
global_route -congestion_iterations 100 -congestion_report_file $out/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $out/grt_first_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $out/grt_first_hold_ends.rpt

# The resizer reroutes its changes incrementally when its parasitics come
# from global routes. On a level that sets full_reroute, that router stops
# with an edge usage of 65535 (GRT-0228, GRT-0229), an underflow. There the
# repair takes placement estimates for the nets that it changes, every other
# net keeps its global-route parasitics, and the repaired placement is
# routed again in full. Hold is left to the routed stage there, since the
# estimates of the changed nets differ from their routes by up to 0.7 ns.
if {[info exists full_reroute] && $full_reroute} {
  est::set_parasitics_src placement
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
  mend_rebuffer_chains $setup_repair_margin
  settle_cells
  detailed_placement
  global_route -congestion_iterations 100 -congestion_report_file $out/route_congestion_repair.rpt -verbose
} else {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  settle_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out/grt_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 3 > $out/grt_hold.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5 -ratio_margin 20
check_antennas -report_file $out/grt_antenna.rpt

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Fill goes in ahead of detailed routing, which then routes around it.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_stage grt
write_guides $out/grt.guide
