# Post-route repair of the filled layout on its extracted parasitics

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners filled $repair_corners
set_propagated_clock [all_clocks]

# A hold margin from the environment is for trial runs in a scratch build.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

proc eco_timing {} {
  global repair_corners
  set figures [dict create]
  foreach corner $repair_corners {
    dict set figures setup_wns_${corner}_ns [format %.3f [worst_slack -max -scene $corner]]
    dict set figures hold_wns_${corner}_ns [format %.3f [worst_slack -min -scene $corner]]
  }
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures fanout_violations [sta::max_fanout_violation_count]
  return $figures
}

# Timing on the filled layout
extract_corners eco $repair_corners
set before [eco_timing]
puts "before: $before"

set setup_wns [tcl::mathfunc::min {*}[lmap corner $repair_corners {dict get $before setup_wns_${corner}_ns}]]
set hold_wns [tcl::mathfunc::min {*}[lmap corner $repair_corners {dict get $before hold_wns_${corner}_ns}]]
set limits [expr {[dict get $before slew_violations] + [dict get $before capacitance_violations] +
  [dict get $before fanout_violations]}]
set repair_setup [expr {$setup_wns < $eco_setup_margin}]
set repair_hold [expr {$hold_wns < $eco_hold_margin}]
set repair_limits [expr {$limits > 0}]

# Cells and pins as routed
set cells [dict create]
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc signal_nets {} {
  return [lmap net [[block] getNets] {
    expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]}
  }]
}
set net_pins [dict create]
foreach net [signal_nets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Lane landing on the extracted routes
# The tree stage balances the lanes on global routes, where the register
# tree's trunk carries 15 to 40% less capacitance than routed, so the lanes
# that hang on it landed 0.09 to 0.10 ns early at slow once extracted. Each
# lane gets as many trims ahead of its branch as bring it nearest the top
# registers at its worst corner, each trim timed on the lane's first one.
proc branch_head {pin} {
  set head ""
  set net [$pin getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *_clock_* [[$driver getInst] getName]]} {
      return $head
    }
    set head [$driver getInst]
    set net [[$head findITerm A] getNet]
  }
}

proc lane_offsets {} {
  global lane_master lane_clock_pin
  set register_arrivals [scene_register_arrivals]
  set offsets [dict create]
  foreach inst [insts_of [list $lane_master]] {
    dict set offsets [$inst getName] [lane_early [$inst findITerm $lane_clock_pin] $register_arrivals]
  }
  return $offsets
}

set lane_trims {}
if {[info exists lane_master]} {
  set trim_master [[ord::get_db] findMaster $lane_trim_buffer]
  set early_before [lane_offsets]
  dict for {lane early} $early_before {
    set pin [[[block] findInst $lane] findITerm $lane_clock_pin]
    set head [branch_head $pin]
    if {$head eq "" || [[$head getMaster] getName] ne $lane_trim_buffer} {
      puts "lane $lane: no trim ahead of its branch, left as it is"
      continue
    }
    set steps [lmap corner $repair_corners {
      expr {[scene_arrival [get_pins [$head getName]/X] $corner] - [scene_arrival [get_pins [$head getName]/A] $corner]}
    }]
    set count 0
    set best [tcl::mathfunc::max {*}[lmap offset $early {expr {abs($offset)}}]]
    for {set trims 1} {$trims <= $lane_trim_limit} {incr trims} {
      set worst [tcl::mathfunc::max {*}[lmap offset $early step $steps {expr {abs($offset - $trims * $step)}}]]
      if {$worst < $best} {
        set best $worst
        set count $trims
      }
    }
    set name [regsub -all {[^A-Za-z0-9_]} $lane _]
    for {set trim 0} {$trim < $count} {incr trim} {
      set head [trim_ahead $head $trim_master ${name}_clock_eco_trim_$trim]
      lappend lane_trims $head
    }
    puts "lane $lane: [join [lmap offset $early {format %.3f $offset}] /] ns early ([join $repair_corners /]),\
      $count trims of [join [lmap step $steps {format %.3f $step}] /] ns"
  }
}

set added {}
set resized {}
set moved {}
set rerouted {}
if {$repair_setup || $repair_hold || $repair_limits || [llength $lane_trims] > 0} {
  remove_fillers
  global_route -start_incremental

  # Repairs by sizing and buffers from the approved cells
  if {$repair_limits} {
    repair_design
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }

  # What the repairs changed
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend added $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells $name] 0]} {
      lappend resized $inst
    }
  }

  # Legal places for the new and resized cells. Every other cell is locked,
  # so that the legalizer moves no neighbour whose wiring would then be lost.
  set free [dict create]
  foreach inst [concat $added $resized] {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Cells that a repair moved without resizing
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && ![dict exists $free $name]} {
      lassign [dict get $cells $name] master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $inst
      }
    }
  }
  filler_placement $fill_cells
  global_connect

  # Nets whose pins changed, or whose cells are new, resized or moved, lose
  # their wires and are routed again.
  set touched [dict create]
  foreach net [signal_nets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
      dict set touched $name $net
    }
  }
  foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  # Old fill would stand in the way of the new wires, so the die is filled again.
  foreach fill [[block] getFills] {
    odb::dbFill_destroy $fill
  }
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  fill_metal
  extract_corners eco $repair_corners
}
set after [eco_timing]

# Checks
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
drt::check_drc -output_file $reports/eco_check.rpt
set file [open $reports/eco_check.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set faults [check_wiring]

set out [open $reports/eco_changes.txt w]
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $out "resized [$inst getName] [lindex [dict get $cells [$inst getName]] 0] [[$inst getMaster] getName]"
}
foreach name [lsort $rerouted] {
  puts $out "rerouted $name"
}
close $out

set out [open $reports/eco.txt w]
puts $out "setup_margin_ns $eco_setup_margin"
puts $out "hold_margin_ns $eco_hold_margin"
set repaired [lmap {kind flag} [list setup $repair_setup hold $repair_hold limits $repair_limits] {
  expr {$flag ? $kind : [continue]}
}]
puts $out "repaired [expr {[llength $repaired] > 0 ? [join $repaired ,] : "nothing"}]"
dict for {name value} $before {
  puts $out "before_$name $value"
}
dict for {name value} $after {
  puts $out "after_$name $value"
}
puts $out "cells_added [llength $added]"
puts $out "cells_resized [llength $resized]"
puts $out "cells_moved [llength $moved]"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "antenna_violations $antennas"
puts $out "drc_markers $markers"
puts $out "wiring_faults $faults"
if {[info exists lane_master]} {
  puts $out "lane_trims_added [llength $lane_trims]"
  dict for {lane early} [lane_offsets] {
    foreach corner $repair_corners before [dict get $early_before $lane] after $early {
      puts $out "lane_early_${lane}_${corner}_ns [format %.3f $before] -> [format %.3f $after]"
    }
  }
}
close $out
puts [read [open $reports/eco.txt]]

save_stage eco
if {$antennas + $markers + $faults > 0} {
  error "the ECO left $antennas antenna violations, $markers DRC markers and $faults wiring faults"
}
