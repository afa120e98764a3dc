# Top power grid: rails and TopMetal1 straps in the spine, TopMetal2 over the whole die

source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 and TopMetal2 both run east to west, so the spine needs TopMetal1
# straps between them. One pair of them falls in the channel between the
# lanes and runs the whole height of the die, which joins the TopMetal2
# straps over the lanes to those over the spine.
set lanes [insts_of [list $lane_master]]
set core [[block] getCoreArea]
set west_lane_edge 0
set east_lane_edge [um [$core xMax]]
foreach inst $lanes {
  set box [$inst getBBox]
  if {[um [$box xMax]] < [um [$core xMax]] - 1.0} {
    set west_lane_edge [expr {max($west_lane_edge, [um [$box xMax]])}]
  } else {
    set east_lane_edge [expr {min($east_lane_edge, [um [$box xMin]])}]
  }
}
set pair_width [expr {2 * [dict get $spine_straps width] + [dict get $spine_straps spacing]}]
set pair_start [expr {($west_lane_edge + $east_lane_edge - $pair_width) / 2 - [um [$core xMin]]}]
set spine_offset [expr {fmod($pair_start, [dict get $spine_straps pitch])}]

define_pdn_grid -name core -voltage_domains CORE -pins [dict get $top_straps layer]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer [dict get $spine_straps layer] -width [dict get $spine_straps width] \
  -pitch [dict get $spine_straps pitch] -spacing [dict get $spine_straps spacing] -offset $spine_offset
add_pdn_stripe -grid core -layer [dict get $top_straps layer] -width [dict get $top_straps width] \
  -pitch [dict get $top_straps pitch] -offset [dict get $top_straps offset]
add_pdn_connect -grid core -layers [list Metal1 [dict get $spine_straps layer]]
add_pdn_connect -grid core -layers [list [dict get $spine_straps layer] [dict get $top_straps layer]]

# The lanes bring their own TopMetal1 straps as supply pins.
define_pdn_grid -name lanes -macro -cells [list $lane_master] -grid_over_boundary
add_pdn_connect -grid lanes -layers [list [dict get $spine_straps layer] [dict get $top_straps layer]]

# Blockages over the lanes while the grid is built keep the spine straps in
# the spine. The lanes' own straps are the only TopMetal1 over them.
set strap_layer [[[ord::get_db] getTech] findLayer [dict get $spine_straps layer]]
set covers {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend covers [odb::dbObstruction_create [block] $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}

set out [open $reports/3_grid.txt w]
foreach net $supply_nets {
  check_power_grid -net $net -error_file $reports/3_grid_$net.rpt
  puts $out "$net connected"
}
close $out

save_stage 3_grid
