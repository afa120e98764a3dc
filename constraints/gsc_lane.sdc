# Wragby-GSC lane partition: functional mode, also read by synthesis and layout

source /opt/signoff/sdc.tcl

# Clock
set clk_period 6.944
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# test_mode is static in every mode (0 in func, 1 in shift), so a path that starts at it is never
# timed against a clock edge. The flow holds it at 0 for that reason.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional mode proper: scan is off. The flow leaves scan_en free instead, so that the shift
    # paths get hold repair as well.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en never switches at the functional clock: it is 0 in this mode and its setup is timed at
    # 40 ns in the shift mode. The flow keeps it only for hold, so that repair does not size the
    # scan-enable tree for a 6.944 ns path that no mode has.
    set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Both ends of every lane crossing are registers: the lane registers each input at its pin and drives
# each output from a register, and the top does the same on its side with only wire and buffers in
# between. The top's side holds its clock to output, the repeated wire along the spine to the far
# lane and the skew between the two clock trees, and gets 60% of the period (4.17 ns). The lane keeps
# 40% (2.78 ns) for its pin buffer, setup and the 0.25 ns uncertainty. The same split holds for rst_n,
# the top's registered copy of the core reset, and for the test pins, which come from the top's ports.
set clk_edge [at_mean_arrival clk]
set lane_inputs [delete_from_list [all_inputs] [get_ports {clk lane_id[*]}]]
set_input_delay {*}$clk_edge -max [expr {0.6 * $clk_period}] $lane_inputs
set_input_delay {*}$clk_edge -min 0.0 $lane_inputs
set_output_delay {*}$clk_edge -max [expr {0.6 * $clk_period}] [all_outputs]
set_output_delay {*}$clk_edge -min 0.0 [all_outputs]

# Lane number
# lane_id is tied to a constant at every lane instance of the top and never changes while the lane
# runs, so it is bounded by two core periods instead of taking the 40% share of a registered input.
set_max_delay -ignore_clock_latency -from [get_ports {lane_id[*]}] [expr {2 * $clk_period}]
# A pin that never toggles needs no hold check.
set_false_path -hold -from [get_ports {lane_id[*]}]

# Weight-store reads
# The weight store's wrapper loads the array output at the second edge after a read, and the vector
# unit leaves the array idle in the cycle between (both asserted in the bound bench), so the read
# path has two cycles. Hold stays on the launch edge.
set weight_reads [get_pins {u_weight_store.u_sram.u_array/A_DOUT[*]}]
set_multicycle_path -setup 2 -through $weight_reads
set_multicycle_path -hold 1 -through $weight_reads
