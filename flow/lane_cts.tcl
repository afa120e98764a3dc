# Lane clock tree, with the SRAMs on an early tap of its trunk, then repair at both corners

source [file join [file dirname [info script]] common.tcl]

open_stage_corners placed $repair_corners

# SRAM clock pins stay off the register tree
set sram_pins {}
foreach inst [macro_insts] {
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_pins $pin
  $pin disconnect
}

# Register tree
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [mean_register_arrival]
set sram_target [expr {$register_arrival - $sram_clock_lead}]

# Each SRAM goes on the tap of the trunk whose branch lands nearest the target
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set branches {}
foreach pin $sram_pins {
  lassign [hang_on_tap $pin $buffer_master $clock_branch_spacing $sram_target] net
  lappend branches [list [$pin getInst] $pin $net]
}
detailed_placement
estimate_parasitics -placement

# Clock arrivals after the tree
proc clock_report {file} {
  global branches sram_clock_lead sram_clock_tolerance
  set register_arrival [mean_register_arrival]
  set out [open $file w]
  puts $out [format "%-40s %8s %8s" point arrival_ns lead_ns]
  puts $out [format "%-40s %8.3f" "registers, mean" $register_arrival]
  set worst 0.0
  foreach branch $branches {
    lassign $branch sram pin net
    set arrival [iterm_arrival $pin]
    set lead [expr {$register_arrival - $arrival}]
    set worst [expr {max($worst, abs($lead - $sram_clock_lead))}]
    puts $out [format "%-40s %8.3f %8.3f   tap %s" [$sram getName] $arrival $lead [$net getName]]
  }
  close $out
  puts [read [open $file]]
  return $worst
}
clock_report $reports/cts_clock_tree.txt

# Timing with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every port that switches meets a buffer first, right at its pin.
buffer_ports -buffer_cell $port_buffer
place_port_buffers
detailed_placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set deviation [clock_report $reports/cts_clock.txt]
if {$deviation > $sram_clock_tolerance} {
  error "SRAM clock lead is [format %.3f $deviation] ns off $sram_clock_lead ns"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

lassign [hold_buffer_share] hold_count hold_area hold_share
set out [open $reports/cts.txt w]
foreach corner $repair_corners {
  puts $out "setup_wns_${corner}_ns [format %.3f [worst_slack -max -scene $corner]]"
  puts $out "hold_wns_${corner}_ns [format %.3f [worst_slack -min -scene $corner]]"
}
puts $out "hold_buffers $hold_count"
puts $out "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $out "hold_buffer_share_pct [format %.2f $hold_share]"
puts $out "cell_area_um2 [format %.0f [stdcell_area]]"
close $out
puts [read [open $reports/cts.txt]]
if {$hold_share > $hold_buffer_limit_pct} {
  error "hold buffers take [format %.2f $hold_share]% of the cell area"
}

save_stage cts
