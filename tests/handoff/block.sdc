# Small block: port budgets from the mean clock arrival, as the project's SDCs count them

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
set clk_edge [at_mean_arrival clk]
set inputs [get_ports {in_valid reg_req scan_en}]
set_input_delay {*}$clk_edge -max 2.0 $inputs
set_input_delay {*}$clk_edge -min 0.0 $inputs
set_output_delay {*}$clk_edge -max 1.5 [get_ports out_valid]
set_output_delay {*}$clk_edge -min 0.0 [get_ports out_valid]

# Reset
# Asserted asynchronously, so it only needs a bounded delay to the registers.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 5.0
# A hold check against an asynchronous pin has no meaning.
set_false_path -hold -from [get_ports rst_n]
