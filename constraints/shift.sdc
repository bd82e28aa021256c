# Calw-ME scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock on both clock pins
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

# Use the built tree's latencies
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the scan enable and the reset bypass at 1, as the tester does for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive, because the tester keeps them released while it shifts.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ahb_hresetn]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {rst_n ahb_* line_* vin_* vout_* scan_* test_mode}]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core domain ports at 40% of the shift period
set core [at_mean_arrival clk]
set core_inputs [get_ports -filter "direction == input" {rst_n test_mode scan_en line_* vin_* vout_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports -filter "direction == output" {line_* vin_* vout_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# Fabric domain ports at 40% of the shift period
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[8]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* scan_out[8]}]
set_input_delay {*}$fabric -max 16.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max 16.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# The tester drives the two clock pins without a guaranteed phase relation, so the domains stay
# asynchronous. Bound the paths between them to one core period as in functional mode, and
# leave hold to the synchronizers.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
