# ============================================================================
# erb_shift.sdc : top level, scan shift mode
# ============================================================================
source /opt/signoff/sdc.tcl

set period 40.0

# ----------------------------------------------------------------------------
# Shift clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $period [get_ports clk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode holds the scan enable high and takes every reset from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets a quarter of the shift period on the outside, against the
# clock of the logic behind it.
set core     [at_mean_arrival clk]
set register [at_mean_arrival pclk]
set budget   [expr {0.25 * $period}]

set core_inputs [get_ports {fab*_valid fab*_first fab*_data* eg_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {fab*_credit eg_tvalid eg_tdata* eg_tkeep* eg_tlast eg_tuser* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set register_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[11]}]
set register_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[11]}]

set_input_delay  {*}$core -max $budget $core_inputs
set_input_delay  {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay  {*}$register -max $budget $register_inputs
set_input_delay  {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $budget $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# In test mode the tester drives the reset pins with the shift clocks, and the
# pins reach every flop directly, so they are timed like the other inputs.
set_input_delay {*}$core     -max $budget [get_ports rst_n]
set_input_delay {*}$core     -min 0.0     [get_ports rst_n]
set_input_delay {*}$register -max $budget [get_ports presetn]
set_input_delay {*}$register -min 0.0     [get_ports presetn]

# Every bank synchronizes its reset again, so the top bounds only the wire
# to the bank pins. Its hold is false because rst_n changes only at a falling
# edge of clk in shift mode, 20 ns from either rising edge (specification,
# section 8.3).
set_max_delay 20.0 -ignore_clock_latency -to [get_pins u_bank*/rst_n]
set_false_path -hold -to [get_pins u_bank*/rst_n]

# ----------------------------------------------------------------------------
# Crossings between the shift clocks
# ----------------------------------------------------------------------------
# No chain crosses between the clocks, and with the scan enable high every
# flop takes its scan input, so the register port's crossings carry no data
# in shift. They keep the bound of the functional mode, and hold does not
# apply: the core tree reaches its registers about 6 ns after the register
# port's tree.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
