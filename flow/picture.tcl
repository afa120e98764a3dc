# Picture of a placed level, drawn by the open-source GUI from the DEF

source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $::env(DEF_FILE)

# The rails and the widest straps hide the cells.
set hidden {}
foreach layer {Metal1 TopMetal2} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $picture_width {*}$hidden $::env(PICTURE)
