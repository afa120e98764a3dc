# Lane timing view of one corner, in a session of its own

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_libraries $corner
read_db $results/placed.odb

# The view is written without the ports' driving cells, which name the slow
# library and would count into every arc of the view.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set views $::env(VIEWS_DIR)
file mkdir $views
set view_sdc $views/${design}_$corner.sdc
set file [open $view_sdc w]
foreach line [split $constraints \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file
read_sdc $view_sdc
source $platform_dir/setRC.tcl

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
