# Legal placement and repair at the slow corner, setup only

source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/placed_setup.rpt
report_tns -max -digits 3 >> $reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $reports/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt
timing_summary $reports/placed.txt
puts [read [open $reports/placed.txt]]

save_stage placed -def -verilog
