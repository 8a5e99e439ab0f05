# ============================================================================
# erb_func.sdc : top level, functional mode
# ============================================================================
source /opt/signoff/sdc.tcl

set core_period     8.333
set register_period 20.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $core_period     [get_ports clk]
create_clock -name pclk -period $register_period [get_ports pclk]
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
# Functional mode holds the scan enable and the reset bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Fabric links and egress (clk)
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

set fabric_inputs [get_ports {fab*_valid fab*_first fab*_data*}]
set_input_delay  {*}$core -max 3.75 $fabric_inputs
set_input_delay  {*}$core -min 0.0  $fabric_inputs
set_output_delay {*}$core -max 3.3  [get_ports fab*_credit]
set_output_delay {*}$core -min 0.0  [get_ports fab*_credit]

set egress_outputs [get_ports {eg_tvalid eg_tdata* eg_tkeep* eg_tlast eg_tuser*}]
set_input_delay  {*}$core -max 4.2 [get_ports eg_tready]
set_input_delay  {*}$core -min 0.0 [get_ports eg_tready]
set_output_delay {*}$core -max 4.2 $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs

# ----------------------------------------------------------------------------
# Register port (pclk)
# ----------------------------------------------------------------------------
set register [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$register -max 8.0 $apb_inputs
set_input_delay  {*}$register -min 0.0 $apb_inputs
set_output_delay {*}$register -max 8.0 $apb_outputs
set_output_delay {*}$register -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Chains 0 to 10 shift on clk, chain 11 on pclk. A quarter of each period is
# left outside.
set core_scan     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core -max [expr {0.25 * $core_period}] $core_scan
set_input_delay  {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max [expr {0.25 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay  {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_in[11]}]
set_input_delay  {*}$register -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$register -max [expr {0.25 * $register_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets enter through their own synchronizers, so they are bounded to
# well under a core cycle instead of being timed to an edge.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Every bank synchronizes the released core reset again, so the top bounds
# the reset tree to the bank pins by one core cycle only. Without the hold
# check a bank can leave reset one edge early, and the assertion
# a_bank_quiet_after_reset in rtl/erb.sv shows that no bank request comes in
# the first four edges after the top's release (specification, section 8.3).
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_bank*/rst_n]
set_false_path -hold -to [get_pins u_bank*/rst_n]

# ----------------------------------------------------------------------------
# Register port to core crossings
# ----------------------------------------------------------------------------
# The request and acknowledge pass through two-stage synchronizers and the
# address and data they qualify are held for the whole handshake, so every
# path between the clocks is bounded to less than one core cycle. Hold does
# not apply between the unrelated clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
