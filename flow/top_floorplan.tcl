# Top floorplan: die, lanes around the spine, rows, tracks, pins and the ingress fence

source [file join [file dirname [info script]] common.tcl]
file delete $reports/runtime.txt

read_physical
read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [um [$site getHeight]]
set lane [[ord::get_db] findMaster $lane_master]
set lane_width [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]
set halo_x [dict get $macro_halo x]
set halo_y [dict get $macro_halo y]

# Outline, frozen at the RTL freeze
initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area
lassign $core_area x0 y0 x1 y1
set core_width [expr {$x1 - $x0}]
set die_width [lindex $die_area 2]
if {abs($core_width - 2 * $lane_width - $lane_channel) > 0.005} {
  error "lanes of [format %.2f $lane_width] um and a $lane_channel um channel do not fill the frozen core"
}

# Lanes
foreach {name place} $macro_places {
  set inst [[block] findInst $name]
  switch [dict get $place corner] {
    south_west {set x $x0; set y $y0}
    north_west {set x $x0; set y [expr {$y1 - $lane_height}]}
    south_east {set x [expr {$x1 - $lane_width}]; set y $y0}
    north_east {set x [expr {$x1 - $lane_width}]; set y [expr {$y1 - $lane_height}]}
  }
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $place orient] -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set spine_bottom [expr {$y0 + $lane_height}]
set spine_top [expr {$y1 - $lane_height}]
set channel [expr {$core_width - 2 * $lane_width}]

# Tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch [dict get $track_pitch x] -y_offset 0 -y_pitch [dict get $track_pitch y]
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $route_layers -]

# Pins
set die [[block] getDieArea]
set die_top [um [$die yMax]]
set middle [expr {$die_width / 2}]
set spine_range [format %.2f-%.2f [expr {$spine_bottom + 2 * $halo_y}] [expr {$spine_top - 2 * $halo_y}]]

place_pin -pin_name $clock_port -layer [lindex $pin_layers_horizontal 0] \
  -location [list 0 [expr {($spine_bottom + $spine_top) / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$spine_range
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$spine_range

# The register port's pins stand at the south mouth of the lane-to-lane
# channel, and their nets run north through it to the spine on the
# channel's vertical layers (plan, Floorplan).
set channel_west [expr {$middle - $channel / 2}]
set channel_east [expr {$middle + $channel / 2}]
set_io_pin_constraint -pin_names [get_ports $south_ports] \
  -region bottom:[format %.2f-%.2f [expr {$channel_west + $south_pin_inset}] [expr {$channel_east - $south_pin_inset}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $south_pin_layers \
  -min_distance $pin_min_distance -min_distance_in_tracks -exclude top:*

# Ingress fence
# Registers behind the ingress ports, with any buffers between, are held in
# a strip along the west edge of the spine.
proc fanout_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set outputs {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    if {[llength $outputs] == 1 && [llength [$inst getITerms]] <= 4} {
      lappend found $inst {*}[fanout_registers [lindex $outputs 0]]
    }
  }
  return $found
}

proc driving_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return [list $inst]
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          return [list $inst {*}[driving_register [$other getNet]]]
        }
      }
    }
  }
  return {}
}

set ingress {}
foreach port [get_ports $ingress_ports] {
  set term [[block] findBTerm [get_full_name $port]]
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[$term getIoType] eq "INPUT"} {
    lappend ingress {*}[fanout_registers $net]
  } else {
    lappend ingress {*}[driving_register $net]
  }
}
set ingress [lsort -unique $ingress]

set region [odb::dbRegion_create [block] ingress]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $x0] [to_dbu [expr {$spine_bottom + $halo_y}]] \
  [to_dbu $ingress_depth] [to_dbu [expr {$spine_top - $halo_y}]]
set group [odb::dbGroup_create $region ingress]
foreach inst $ingress {
  $group addInst $inst
}

# Figures
set out [open $reports/1_floorplan.txt w]
puts $out "die_um [format %.2f $die_width] x [format %.2f [um [$die getDY]]]"
puts $out "lane_um [format %.2f $lane_width] x [format %.2f $lane_height]"
puts $out "channel_um [format %.2f $channel]"
puts $out "spine_um [format %.2f [expr {$spine_top - $spine_bottom}]]"
puts $out "spine_cell_area_um2 [format %.0f [stdcell_area]]"
puts $out "spine_free_area_um2 [format %.0f [row_area]]"
puts $out "spine_utilization_pct [format %.2f [expr {100 * [stdcell_area] / [row_area]}]]"
puts $out "ingress_fence_cells [llength $ingress]"
close $out
puts [read [open $reports/1_floorplan.txt]]

save_stage 1_floorplan
