# Wragby-GSC lane partition: scan shift mode

source /opt/signoff/sdc.tcl

# Clock
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# test_mode stays at 1 through the test, which keeps the SRAMs idle. scan_en is a timed port below.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports, half a shift cycle each way
set clk_edge [at_mean_arrival clk]
set lane_inputs [delete_from_list [all_inputs] [get_ports {clk lane_id[*]}]]
set_input_delay {*}$clk_edge -max [expr {0.5 * $shift_period}] $lane_inputs
set_input_delay {*}$clk_edge -min 0.0 $lane_inputs
set_output_delay {*}$clk_edge -max [expr {0.5 * $shift_period}] [all_outputs]
set_output_delay {*}$clk_edge -min 0.0 [all_outputs]

# Lane number
# lane_id is tied to a constant at every lane instance of the top and never changes.
set_max_delay -ignore_clock_latency -from [get_ports {lane_id[*]}] [expr {2 * 6.944}]
# A pin that never toggles needs no hold check.
set_false_path -hold -from [get_ports {lane_id[*]}]
