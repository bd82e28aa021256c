# Calw-ME functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 9.433 [get_ports clk]

# Fabric clock
create_clock -name hclk -period 20.0 [get_ports hclk]

# Use the built tree's latencies
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the scan enable and the reset bypass at 0, because neither scan shifting nor
# test_mode happens in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {rst_n ahb_* line_* vin_* vout_* scan_* test_mode}]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Line streams and previous vector field
set core [at_mean_arrival clk]
set stream_inputs [get_ports -filter "direction == input" {line_* vin_*}]
set stream_outputs [get_ports -filter "direction == output" {line_* vin_*}]
set_input_delay {*}$core -max 3.8 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.8 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# Vector output
set_input_delay {*}$core -max 4.7 [get_ports vout_ready]
set_input_delay {*}$core -min 0.0 [get_ports vout_ready]
set_output_delay {*}$core -max 4.7 [get_ports -filter "direction == output" vout_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" vout_*]

# AHB-Lite slave, with ahb_hresetn as a plain hclk input
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 9.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 9.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports at 40% of the period, chains 0 to 7 on clk and chain 8 on hclk
set core_scan [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.773 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max 3.773 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[8]}]

# rst_n is asynchronous and reaches only calw_reset_sync. Bound it to one core period so that
# both synchronizer flops see the assertion within a cycle, and leave hold to the synchronizer.
set_max_delay 9.433 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous. Every crossing enters a calw_sync synchronizer or is snapshot
# or status data held stable by the toggle handshake, so bound each path to one core period,
# which settles held data before its synchronized toggle is seen, and leave hold to the
# synchronizers.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
