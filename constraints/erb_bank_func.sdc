# ============================================================================
# erb_bank_func.sdc : bank partition, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

set period 8.333

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable and the reset bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# The clock port's driver stays out of the bank's timing views, which would
# otherwise count it into every arc.
if {![info exists ::block_views] || !$::block_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every bank port is registered on both sides of the boundary, so each budget
# is the top's share of one register-to-register path. At the top's floorplan
# the banks stand at a 548.1 um pitch between a 517.4 um west strip and a
# 304.8 um east strip, so a port register lies at most one strip width across
# and one bank pitch along from its pin: 1.07 mm west and 0.85 mm east.
#
#   top launch to bank input register (west)
#     clock to Q, sg13g2_sdfrbpq_1 at slow            0.55 ns
#     strip and channel wire, 1.07 mm, buffered        0.70 ns
#     5% derate                                        0.06 ns
#     top share                                        1.31 ns -> 2.5 ns budget
#   bank output register to top capture (east)
#     wire from the edge pin, 0.85 mm, buffered        0.55 ns
#     bank select mux at the egress capture            0.45 ns
#     setup of the capture flop                        0.15 ns
#     5% derate                                        0.06 ns
#     top share                                        1.21 ns -> 2.5 ns budget
#
# Both shares stay more than 1 ns under their budgets, so the 2.5 ns budgets
# hold on this floorplan. They leave the bank 5.58 ns (8.333 - 0.25 - 2.5)
# for its own part, which at the outputs includes 2.9 mm from the capture
# flops of the west SRAM to the east edge.
set outside [at_mean_arrival clk]

set west_inputs  [get_ports {wr_valid wr_addr* wr_data* lk_* al_pop dr_*}]
set east_inputs  [get_ports {rd_valid rd_addr* np_valid np_cell* fr_*}]
set west_outputs [get_ports {al_cell_valid al_cell* al_count*}]
set east_outputs [get_ports {rd_data_valid rd_data* np_data_valid np_next* np_bytes*}]

set_input_delay  {*}$outside -max 2.5 $west_inputs
set_input_delay  {*}$outside -min 0.0 $west_inputs
set_input_delay  {*}$outside -max 2.5 $east_inputs
set_input_delay  {*}$outside -min 0.0 $east_inputs
set_output_delay {*}$outside -max 2.5 $west_outputs
set_output_delay {*}$outside -min 0.0 $west_outputs
set_output_delay {*}$outside -max 2.5 $east_outputs
set_output_delay {*}$outside -min 0.0 $east_outputs

# Scan ports
set scan_budget [expr {0.25 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The top's released reset is synchronized again inside the bank, so it is
# bounded to well under a cycle instead of being timed to an edge.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
