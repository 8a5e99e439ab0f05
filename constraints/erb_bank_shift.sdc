# ============================================================================
# erb_bank_shift.sdc : bank partition, scan shift mode
# ============================================================================
source /opt/signoff/sdc.tcl

set period 40.0

# ----------------------------------------------------------------------------
# Shift clock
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
# Shift mode holds the scan enable high and takes every reset from the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Every port gets a quarter of the shift period on the outside.
set outside [at_mean_arrival clk]
set budget  [expr {0.25 * $period}]
set timed_inputs [get_ports {scan_in* wr_* lk_* al_pop dr_* rd_valid rd_addr* np_valid np_cell* fr_*}]

set_input_delay  {*}$outside -max $budget $timed_inputs
set_input_delay  {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# In test mode the reset pin drives every flop directly and is driven by the
# tester with the shift clock, so it is timed like the other inputs.
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0     [get_ports rst_n]
