# Diode cells at the lane edges, placed ahead of global routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage cts

# The diode cell is used only if it is on the approved list.
set file [open $::env(DONT_USE)]
set barred [split [string trim [read $file]] \n]
close $file
set approved [expr {$edge_antenna_cell ni $barred}]
set diode_master [[ord::get_db] findMaster $edge_antenna_cell]

proc add_diode {net x y name} {
  global diode_master
  set diode [odb::dbInst_create [block] $diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  $diode setDoNotTouch 1
}

# One diode beside each lane input, and one beside each gate that a lane output drives
set inputs 0
set gates 0
foreach lane [insts_of [list $lane_master]] {
  if {!$approved} {
    break
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set lane_name [$lane getName]
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xCenter] [$box yCenter] ${lane_name}_edge_diode_$inputs
      incr inputs
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $lane || ![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      add_diode $net {*}[$inst getLocation] ${lane_name}_gate_diode_$gates
      incr gates
    }
  }
}
global_connect
detailed_placement
check_placement -verbose

set out [open $reports/lane_edges.txt w]
if {!$approved} {
  puts $out "$edge_antenna_cell is not on the approved list: no diodes at the lane edges"
}
puts $out "lane_input_diodes $inputs"
puts $out "lane_load_diodes $gates"
close $out
puts [read [open $reports/lane_edges.txt]]

save_stage edges
