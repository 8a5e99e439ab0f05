# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================
source flow/lib/open.tcl
read_db $out/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on Metal1 rise through stacked vias to the TopMetal1 straps, which are
# the level's supply pins unless TopMetal2 straps sit above them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {$supply_pins eq "TopMetal2"} {
  set strap_offset [expr {$topmetal2_pitch / 2}]

  # Strap rows over the blocks
  # A block keeps the rows of these straps free of its own fill, counted
  # from its south edge. Every block must therefore stand a whole number of
  # strap spacings from the first, and the offset follows the first.
  if {[info exists block_strap_offset]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spacing [expr {round($topmetal2_pitch * $dbu / 2)}]
    set rows {}
    foreach inst [$block getInsts] {
      if {[dict exists $hard_blocks [[$inst getMaster] getName]]} {
        lappend rows [[$inst getBBox] yMin]
      }
    }
    set first [lindex [lsort -integer $rows] 0]
    foreach row $rows {
      if {($row - $first) % $spacing} {
        utl::error FLW 151 "a block stands off the TopMetal2 strap rows of the first"
      }
    }
    set origin [[$block getCoreArea] yMin]
    set strap_offset [expr {(($first + round($block_strap_offset * $dbu) - $origin) % $spacing) / double($dbu)}]
    if {$strap_offset < $topmetal2_width} {
      set strap_offset [expr {$strap_offset + $spacing / double($dbu)}]
    }
  }

  add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width \
    -pitch $topmetal2_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars. In R0 and
# R180 they are crossed by Metal5 straps; turned by 90 degrees they lie flat,
# and the TopMetal1 straps above them take the vias instead.
set upright {}
set turned {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    if {[$inst getOrient] in {R0 R180 MX MY}} {
      lappend upright [$inst getName]
    } else {
      lappend turned [$inst getName]
    }
  }
}

if {[llength $upright]} {
  define_pdn_grid -macro -name sram_upright -instances $upright -voltage_domains CORE
  add_pdn_stripe -grid sram_upright -layer Metal5 -width $metal5_width \
    -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
  add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
}

if {[llength $turned]} {
  define_pdn_grid -macro -name sram_turned -instances $turned -voltage_domains CORE
  add_pdn_stripe -grid sram_turned -layer TopMetal1 -width $topmetal1_width \
    -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
  add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}
  if {$supply_pins eq "TopMetal2"} {
    add_pdn_connect -grid sram_turned -layers {TopMetal1 TopMetal2}
  }
}

# ----------------------------------------------------------------------------
# Hardened blocks
# ----------------------------------------------------------------------------
# A block brings its own TopMetal1 straps as pins; the chip straps above only
# drop vias onto them.
if {[llength $hard_blocks]} {
  define_pdn_grid -macro -name blocks -cells [dict keys $hard_blocks] -voltage_domains CORE
  add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}
}

pdngen

# The floorplan keeps the chip grid's TopMetal1 off the blocks with
# obstructions. With the grid built they are removed, so that signals can
# cross the blocks on TopMetal1 between the blocks' own straps.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_metal1} {
    odb::dbObstruction_destroy $obstruction
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Cells have no legal places yet, so the grid is checked on its own.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/grid_$net.rpt
}

write_stage grid
