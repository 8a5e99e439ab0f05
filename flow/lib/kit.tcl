# ============================================================================
# kit.tcl : PDK views shared by every stage
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Physical views
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds     $platform_dir/gds/sg13g2_stdcell.gds
set site         CoreSite

# Timing views by corner
# The SRAM views are characterized at -55 C for the fast corner, the cells at -40 C.
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ)  typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C

# Cell choices
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}
set port_driver  {sg13g2_buf_4 X}
set dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set fill_cells   {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_gate   sg13g2_slgcp_1
set fanout_limit 8

# Setup margin of the repairs with the tree built, in ns
set setup_repair_margin 0.05

# Rows and tracks
set row_height   3.78
set site_width   0.48
set track_x      0.48
set track_y      0.42

# SRAM views
proc sram_lef {master} {
  return $::sram_dir/lef/$master.lef
}

proc sram_lib {master corner} {
  return $::sram_dir/lib/${master}_$::sram_suffix($corner).lib
}

proc sram_gds {master} {
  return $::sram_dir/gds/$master.gds
}
