# ============================================================================
# setup.tcl : erb top-level flow settings
# ============================================================================

set design       erb
set sdc(func)    constraints/erb_func.sdc
set sdc(shift)   constraints/erb_shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The bank is a hardened block here, read through its abstract and its
# timing views from the bank's own run.
# The slang front end checks a black box's body too, so the bank's SRAM is
# made known as well.
set blackboxes   {erb_bank}
set block_macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set macros       {RM_IHPSG13_2P_256x32_c2_bm_bist}
set bank_views   $::env(BUILD)/erb_bank
set hard_blocks  [list erb_bank [dict create \
  lef  $bank_views/erb_bank.lef \
  slow $bank_views/erb_bank_slow.lib \
  typ  $bank_views/erb_bank_typ.lib \
  fast $bank_views/erb_bank_fast.lib]]
set clock_period 8.333

# The kit's late update bans the delay gates and the drive-1 inverter and
# buffer. The top leaves them out of synthesis and of every repair, so that
# its hold is met with buffers and the update finds none of them here.
lappend dont_use sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
  sg13g2_inv_1 sg13g2_buf_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Strip widths follow the measured cell areas at the banks' utilization.
set utilization   0.56
set bank_channel  20.0
set edge_margin   2.0
set sram_halo     12.0
set row_halo      10.0
set band_rows     14
set band_offset   0.0
set sram_flop_slide 60.0
set pin_layers_ew {Metal3 Metal5}
set pin_layer_ns  Metal2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set supply_pins       TopMetal2
set rail_width        0.44
set metal5_width      2.0
set metal5_pitch      40.0
set topmetal1_width   4.0
set topmetal1_pitch   50.4
set topmetal2_width   6.0
# The straps cross the banks on the rows that the banks keep free of fill
# (flow/erb_bank/fill.tcl), one every 26.1 um from 13.05 um above each
# bank's south edge. That spacing divides the banks' spacing of 548.1 um.
set topmetal2_pitch    52.2
set block_strap_offset 13.05

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set timing_driven   1
set seeded_places   1
set place_density   0.55
# Wires cross the banks only on TopMetal1, so the placer's congestion
# estimate reads about eight times the capacity over the stack and gives up,
# and its fall-back keeps the timing-driven cell inflation.
set routability_driven 0
# The placer's buffering for timing is virtual here. Kept, it stays at
# +150% of cell area whenever the seeded start lies below the second
# reweighting overflow, since the pass that would undo it never runs.
set place_keep_resize 0.0
set tie_fanout      8
set scan_ports      {clk {8 9 10} pclk {11}}
set scan_lane_width 40.0
set scan_group_gap  200.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set global_route_top_layer TopMetal2
# Metal2 keeps the bank's reserve. At 0.30 and 0.25 on Metal2 and Metal3 the
# detailed router's first pass left 10,727 shorts on Metal2. Metal3 carries
# the east-west wires of the band under the stack, and at 0.50 four of its
# gcells above the context SRAMs overflowed by one track (run G18).
set layer_adjustment  {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set full_reroute      1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Long wires at the top detour round the SRAMs and the bank stack. On the
# routed top, nets above 150 fF extract 29% above their placement estimate
# (40% at the median) and nets below 20 fF within 2%. The repairs on
# placement estimates therefore keep a wider setup margin, and after
# routing the registers that drive all four banks get a strong buffer.
set setup_repair_margin 0.3
set electrical_buffer sg13g2_buf_8
set electrical_margin 0.15
set fix_rounds        3
set remove_rebuffer_chains 1
set port_hold_buffer  sg13g2_buf_2
set port_hold_step    0.05

# Timed flat, the port budgets of the core clock's inputs count from the
# register nearest the mean arrival of all registers, the banks' included,
# which lies 0.17 ns earlier at the fast corner than the top's own (run F9).
# The fabric, ready and scan inputs therefore keep a wider hold margin, so
# that they hold in both views. The resets keep the narrower one, since
# every buffer on rst_n also delays its bounded path into the banks.
set port_input_hold_margin {
  fab*      0.22
  eg_tready 0.22
  scan_in*  0.22
  *         0.12
}

# Diodes at the partition edge: "inputs" beside the first gate of each input,
# "block_loads" beside each gate that a block drives, "block_inputs" beside
# each input of a hardened block
set edge_diodes {block_loads block_inputs}
