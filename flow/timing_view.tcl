# Timing view of one corner, in a session of its own

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
read_libraries $corner
read_db $results/$stage.odb
if {$stage eq "final"} {
  set ::clock_tree_built 1
}

# The view is written without the ports' driving cells, which name the slow
# library and would count into every arc of the view. It keeps the setup
# arcs of scan_en, which the flow alone drops, since the top times them in
# its shift mode.
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
set views $::env(VIEWS_DIR)
file mkdir $views
set name ${design}_$corner
if {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne ""} {
  set name $::env(VIEW_NAME)
}
set view_sdc $views/$name.sdc
set file [open $view_sdc w]
foreach line [split $constraints \n] {
  if {![string match *set_driving_cell* $line] && ![string match {*set_false_path -setup -from \[get_ports scan_en\]*} $line]} {
    puts $file $line
  }
}
close $file
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# A routed lane is timed on its extracted parasitics, with its own tree.
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $results/final_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $name -cell_name $design $views/$name.lib
