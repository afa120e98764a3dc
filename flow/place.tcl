# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 3_grid

set options [list -density $place_density]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage 4_global_place
