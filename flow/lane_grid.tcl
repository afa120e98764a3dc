# Lane power grid: Metal1 rails, TopMetal1 straps as the supply pins, Metal5 over the SRAMs

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan_swap

# Supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the logic
define_pdn_grid -name core -voltage_domains CORE -pins [dict get $top_straps layer]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer [dict get $top_straps layer] -width [dict get $top_straps width] \
  -pitch [dict get $top_straps pitch] -offset [dict get $top_straps offset]
add_pdn_connect -grid core -layers [list Metal1 [dict get $top_straps layer]]

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
# and carry their current up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer [dict get $macro_straps layer] -width [dict get $macro_straps width] \
  -pitch [dict get $macro_straps pitch] -offset [dict get $macro_straps offset]
add_pdn_connect -grid sram -layers [list Metal4 [dict get $macro_straps layer]]
add_pdn_connect -grid sram -layers [list [dict get $macro_straps layer] [dict get $top_straps layer]]

pdngen

set out [open $reports/3_grid.txt w]
foreach net $supply_nets {
  check_power_grid -net $net -error_file $reports/3_grid_$net.rpt
  puts $out "$net connected"
}
close $out

save_stage 3_grid
