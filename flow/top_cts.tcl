# Top clock tree, balanced against the lanes' own latency, then repair at both corners

source [file join [file dirname [info script]] common.tcl]

open_stage_corners placed $repair_corners

# Lane clock pins stay off the register tree
set lane_pins {}
foreach inst [insts_of [list $lane_master]] {
  set pin [$inst findITerm $lane_clock_pin]
  lappend lane_pins $pin
  $pin disconnect
}

# Register tree
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance
set_propagated_clock [all_clocks]

# Lane balance on global routes
# The delay line, taps and trims are judged on global routes. On placement
# estimates the register tree came out 0.10 to 0.17 ns earlier than routed and
# the lane branches, which the router lays on Metal3 to Metal5, slower, so every
# lane landed early on the routes that hold repair and sign-off read.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc estimate_routed {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# The balance reads the vias at the technology LEF's resistance, as the
# extraction does. With the wire values' tenth of it, the register tree,
# which has a via stack at every sink, came out 0.12 ns earlier than
# extracted, where the lanes' buf_16 branches moved by less than 0.02 ns,
# so every lane landed 0.11 to 0.19 ns early on the final routes.
set fitted_cuts [set_cut_resistance [cut_resistance]]

estimate_routed

# The east lanes lie about 3 mm from the clock pin, so even a branch of their
# own straight from the port brings their registers later than the top's. The
# top registers are held back to the latest lane by a delay line ahead of the
# register tree.
set buffer_master [[ord::get_db] findMaster $lane_clock_buffer]
lassign [lindex [tree_taps] 0] port_net port_x port_y
set latest 0.0
foreach pin $lane_pins {
  set branch [clock_branch $port_net $port_x $port_y $pin $buffer_master $clock_branch_spacing trial]
  estimate_routed
  set total [expr {[iterm_arrival $pin] + [lane_latency [get_property [get_pins [$pin getName]] slew_max_rise]]}]
  set latest [expr {max($latest, $total)}]
  remove_branch $branch
}
estimate_routed
set tree_root [lindex [$port_net getITerms] 0]
set delay_line {}
while {[mean_register_arrival] < $latest - $lane_clock_tolerance / 2} {
  lappend delay_line [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$tree_root getName]] \
    -location [list [um $port_x] [um $port_y]] -buffer_name clock_delay]
  estimate_routed
}
if {[llength $delay_line] > 0} {
  set_dont_touch $delay_line
}
set lane_target [expr {[mean_register_arrival] - [lane_latency $lane_clock_slew]}]

# Each lane gets a branch from the tap that brings its registers nearest the top's
# No lane hangs on another lane's branch, so that each can be trimmed alone.
# The search is that of hang_on_tap, on global routes: the upper taps arrive
# up to 0.1 ns later routed than on placement estimates.
proc hang_on_routed_tap {pin buffer_master spacing target skip} {
  set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
  set best {}
  foreach tap [tree_taps] {
    lassign $tap net x y arrival
    if {$arrival > $target || [string match $skip [$net getName]]} {
      continue
    }
    set branch [clock_branch $net $x $y $pin $buffer_master $spacing $name]
    estimate_routed
    set error [expr {abs([iterm_arrival $pin] - $target)}]
    if {[llength $best] == 0 || $error < [lindex $best 1]} {
      set best [list $net $error $x $y]
    }
    remove_branch $branch
  }
  if {[llength $best] == 0} {
    error "no tap of the clock tree for [[$pin getInst] getName]"
  }
  lassign $best net error x y
  set branch [clock_branch $net $x $y $pin $buffer_master $spacing $name]
  foreach buffer $branch {
    $buffer setDoNotTouch 1
  }
  return [list $net $branch]
}

set branches {}
set firsts {}
foreach pin $lane_pins {
  lassign [hang_on_routed_tap $pin $buffer_master $clock_branch_spacing $lane_target *_clock_*] net branch
  lappend branches [list [$pin getInst] $pin $net]
  lappend firsts [lindex $branch 0]
}
detailed_placement
estimate_routed

# Lane trims
# The taps lie a tree level apart, and legalizing a branch's buffers moved
# its lane by up to 0.09 ns, so lanes landed up to 0.13 ns early in 2.1.
# An early lane shifts the mean clock arrival of the flat block, against
# which the port budgets count. A buffer ahead of the branch delays its
# lane by about one trim step, and stays only if the lane then lands nearer
# the top registers.
# Hold is judged at the fast corner, where the lane's own tree shrinks by
# a different share than the top's wires and delay line, so a lane that
# lands on the top registers at the slow corner can land 0.05 to 0.15 ns
# early at the fast one. Each lane is therefore judged at every repair
# corner, from that corner's view and arrivals, by its worst offset.
proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

proc untrim {buffer load} {
  set net [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set input [$load findITerm A]
  $load setDoNotTouch 0
  $buffer setDoNotTouch 0
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input connect $net
  $load setDoNotTouch 1
}

set trim_master [[ord::get_db] findMaster $lane_trim_buffer]
set register_arrivals [scene_register_arrivals]
foreach pin $lane_pins first $firsts {
  set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
  set early [lane_early $pin $register_arrivals]
  for {set trim 0} {$trim < $lane_trim_limit && [tcl::mathfunc::max {*}$early] > 0.0} {incr trim} {
    set buffer [trim_ahead $first $trim_master ${name}_clock_trim_$trim]
    detailed_placement
    estimate_routed
    set now [lane_early $pin $register_arrivals]
    if {[worst_offset $now] >= [worst_offset $early]} {
      untrim $buffer $first
      detailed_placement
      estimate_routed
      break
    }
    set first $buffer
    set early $now
  }
  puts "lane trim [[$pin getInst] getName]: $trim buffers, [join [lmap offset $early {format %.3f $offset}] /] ns early ([join $repair_corners /])"
}

set_cut_resistance $fitted_cuts

# Clock arrivals after the tree
proc clock_report {file} {
  global branches
  set register_arrival [mean_register_arrival]
  set out [open $file w]
  puts $out [format "%-24s %10s %10s %10s %10s" point pin_ns inside_ns total_ns offset_ns]
  puts $out [format "%-24s %10s %10s %10.3f" "top registers, mean" "" "" $register_arrival]
  set worst 0.0
  foreach branch $branches {
    lassign $branch lane pin net
    set arrival [iterm_arrival $pin]
    set inside [lane_latency [get_property [get_pins [$pin getName]] slew_max_rise]]
    set offset [expr {$arrival + $inside - $register_arrival}]
    set worst [expr {max($worst, abs($offset))}]
    puts $out [format "%-24s %10.3f %10.3f %10.3f %10.3f   tap %s" [$lane getName] $arrival $inside \
      [expr {$arrival + $inside}] $offset [$net getName]]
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
set fitted_cuts [set_cut_resistance [cut_resistance]]
estimate_routed
set offset [clock_report $reports/cts_clock.txt]
set_cut_resistance $fitted_cuts
if {$offset > $lane_clock_tolerance} {
  puts "WARNING: lane registers [format %.3f $offset] ns off the top registers"
}
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

lassign [hold_buffer_share] hold_count hold_area hold_share
set out [open $reports/cts.txt w]
foreach corner $repair_corners {
  puts $out "setup_wns_${corner}_ns [format %.3f [worst_slack -max -scene $corner]]"
  puts $out "hold_wns_${corner}_ns [format %.3f [worst_slack -min -scene $corner]]"
}
puts $out "lane_clock_offset_ns [format %.3f $offset]"
puts $out "clock_delay_buffers [llength $delay_line]"
puts $out "hold_buffers $hold_count"
puts $out "hold_buffer_area_um2 [format %.0f $hold_area]"
puts $out "hold_buffer_share_pct [format %.2f $hold_share]"
puts $out "cell_area_um2 [format %.0f [stdcell_area]]"
close $out
puts [read [open $reports/cts.txt]]
if {$hold_share > $hold_buffer_limit_pct} {
  error "hold buffers take [format %.2f $hold_share]% of the cell area"
}

# The balance's global routes leave guides, a gcell grid and their layer
# adjustments in the database. The routing stage sets its own, and keeps
# some layers whole in the south channel, so these must not stay.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer 0
}
foreach net [[block] getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set gcell_grid [[block] getGCellGrid]
if {$gcell_grid ne "NULL"} {
  $gcell_grid resetGrid
}

save_stage cts
