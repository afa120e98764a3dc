# Global routing, antenna repair, fill and detailed routing

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage_corners $route_input $repair_corners
set_propagated_clock [all_clocks]

# Global routing
# The router writes a congestion report only where it finds congestion.
file delete $reports/congestion.rpt $reports/congestion_repair.rpt $reports/congestion_final.rpt
# The router can only take capacity away in a region. Where the south
# channel keeps the full capacity of some layers, those layers get their
# adjustment as a region on each side of the channel and above it. The
# channel's mouth, a strip of the spine above it, keeps them whole too.
set full_layers {}
if {[info exists channel_full_layers]} {
  set full_layers $channel_full_layers
}
foreach {layer adjustment} $layer_adjustments {
  if {$layer ni $full_layers} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {$full_layers ne {}} {
  set core [[block] getCoreArea]
  set die [[block] getDieArea]
  set channel_west [um [$core xMin]]
  set channel_east [um [$core xMax]]
  foreach inst [insts_of [list $lane_master]] {
    set box [$inst getBBox]
    if {[um [$box yMin]] > [um [$core yMin]] + 1.0} {
      continue
    }
    set channel_top [expr {[um [$box yMax]] + $channel_mouth}]
    if {[um [$box xMin]] < [um [$core xMin]] + 1.0} {
      set channel_west [um [$box xMax]]
    } else {
      set channel_east [um [$box xMin]]
    }
  }
  # A region's adjustment reaches every gcell that it touches, so the
  # regions stop at the last whole gcell outside the channel.
  set die_width [um [$die xMax]]
  set die_height [um [$die yMax]]
  set west [expr {floor($channel_west / $gcell_size) * $gcell_size - 0.01}]
  set east [expr {ceil($channel_east / $gcell_size) * $gcell_size + 0.01}]
  set top [expr {ceil($channel_top / $gcell_size) * $gcell_size + 0.01}]
  set regions [list \
    [list 0 0 $west $die_height] \
    [list $east 0 $die_width $die_height] \
    [list $west $top $east $die_height]]
  foreach {layer adjustment} $layer_adjustments {
    if {$layer in $full_layers} {
      foreach region $regions {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
      }
    }
  }
  puts "south channel [format %.2f $channel_west]-[format %.2f $channel_east] up to [format %.2f $channel_top] um keeps $full_layers whole"
}
if {[info exists long_net_span]} {
  set long_nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [um [[$net getTermBBox] getDX]] > $long_net_span} {
      lappend long_nets [$net getName]
    }
  }
  set_net_routing -layers $long_net_layers [get_nets $long_nets]
  puts "[llength $long_nets] nets longer than $long_net_span um kept to $long_net_layers"
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
# Antenna repair updates the routes into the same report.
if {$reroute_after_repair} {
  global_route -congestion_report_file $reports/congestion_final.rpt -verbose
}

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose

# Fill goes in ahead of detailed routing, so that the router sees it.
filler_placement $fill_cells
global_connect

# Detailed routing
set_thread_count $route_threads
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# Antennas left by detailed routing
# Long detailed routes can break the ratio where the global routes did not.
# Each round frees the fill, puts diodes by the failing gates and routes the
# changed nets again.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  check_placement -verbose
  filler_placement $fill_cells
  global_connect
  set_thread_count $route_threads
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)
}

# Checks
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/route_check.rpt
set file [open $reports/route_check.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set faults [check_wiring]

set out [open $reports/routed.txt w]
puts $out "antenna_violations $antennas"
puts $out "drc_markers $markers"
puts $out "wiring_faults $faults"
puts $out "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $out "hold_wns_ns [format %.3f [worst_slack -min]]"
close $out
puts [read [open $reports/routed.txt]]

save_stage routed
if {$antennas + $markers + $faults > 0} {
  error "routing left $antennas antenna violations, $markers DRC markers and $faults wiring faults"
}
