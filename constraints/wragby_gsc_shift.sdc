# Wragby-GSC top level: scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock pins at the shift rate.
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# test_mode stays at 1 through the test, which bypasses the reset synchronizers and keeps the SRAMs idle.
# scan_en is a timed port below.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports in_ready]

# Budgets count from the mean clock arrival at the registers
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

# Ports on reg_clk
set reg_clk_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[11]}]
set reg_clk_outputs [get_ports {reg_ack reg_rdata[*] scan_out[11]}]
set_input_delay {*}$reg_clk_edge -max [expr {0.5 * $shift_period}] $reg_clk_inputs
set_input_delay {*}$reg_clk_edge -min 0.0 $reg_clk_inputs
set_output_delay {*}$reg_clk_edge -max [expr {0.5 * $shift_period}] $reg_clk_outputs
set_output_delay {*}$reg_clk_edge -min 0.0 $reg_clk_outputs

# Ports on clk, half a shift cycle each way at the tester
set clk_inputs [delete_from_list [all_inputs] [get_ports {clk reg_clk rst_n reg_rst_n}]]
set clk_inputs [delete_from_list $clk_inputs $reg_clk_inputs]
set clk_outputs [delete_from_list [all_outputs] $reg_clk_outputs]
set_input_delay {*}$clk_edge -max [expr {0.5 * $shift_period}] $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max [expr {0.5 * $shift_period}] $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# Resets
# test_mode routes rst_n and reg_rst_n straight to the registers, and the tester holds them inactive
# through the shift. They keep the bounded delay of the functional mode.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 6.944
# A hold check against an asynchronous pin has no meaning.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# The functional crossings stay in the netlist in shift, since a scan flop checks its data pin whatever
# scan_en holds. They keep the bound of the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 6.944
# As above, in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 6.944
# scan_en also reaches chain 11 and the register port's two clock gates on reg_clk. The tester changes it
# within the shift cycle whose edge both clocks share, so it must reach them within one shift period of
# that edge, its 20 ns budget included and the reg_clk tree given no credit.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] $shift_period
# No chain mixes the two clocks, so no shift data path crosses and hold across them has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# As above, in the other direction. This also cuts scan_en's hold at the reg_clk registers, which is
# therefore not checked there.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
