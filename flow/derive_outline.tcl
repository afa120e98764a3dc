# Lane and die outline from the lane netlist (plan, Floorplan)
# The result is written to OUTLINE and copied by hand into die_area and
# core_area of both levels' settings, which then stay fixed.

source [file join [file dirname [info script]] common.tcl]

read_physical
read_libraries slow
read_verilog $::env(NETLIST)
link_design $design

# Cell area with every flop counted as its scan twin
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set halo_x [dict get $macro_halo x]
set halo_y [dict get $macro_halo y]
set margin_x [expr {[dict get $core_margin left] + [dict get $core_margin right]}]
set margin_y [expr {[dict get $core_margin bottom] + [dict get $core_margin top]}]

# SRAM keep-out, a first guess that the row count below settles
set keepout 0.0
foreach {name place} $macro_places {
  set master [[ord::get_db] findMaster $name]
  set keepout [expr {$keepout + ([um [$master getWidth]] + $halo_x) * ([um [$master getHeight]] + $halo_y)}]
}

# Width: the larger of the area at the aspect ratio, the two south SRAMs side
# by side, and the north SRAM beside the clock pin and the result pins
set free_area [expr {$cell_area / $target_utilization}]
set width_by_area [expr {sqrt(($free_area + $keepout) * $outline_aspect)}]

set south_width [expr {2 * $halo_x}]
set north_width 0.0
foreach {name place} $macro_places {
  set master_width [um [[[ord::get_db] findMaster $name] getWidth]]
  if {![dict exists $place corner] || [string match south_* [dict get $place corner]]} {
    set south_width [expr {$south_width + $master_width}]
  } else {
    set north_width [expr {$north_width + $master_width + $halo_x}]
  }
}

set east_pins 0
foreach group $spine_groups_east {
  incr east_pins [llength [get_ports $group]]
}
set pin_span [expr {ceil(double($east_pins) / [llength $pin_layers_vertical]) * $pin_min_distance}]
set width_by_pins [expr {2 * ($north_width + $pin_span + 2 * $pin_gap + [dict get $core_margin right])}]

set core_width [expr {max($width_by_area - $margin_x, $south_width, $width_by_pins - $margin_x)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil(($free_area + $keepout) / $core_width / $row_height) * $row_height}]

proc place_srams {} {
  global macro_places halo_x
  set core [[block] getCoreArea]
  set placed {}
  foreach {name place} $macro_places {
    set inst [lindex [insts_of $name] 0]
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[dict exists $place beside]} {
      set neighbour [dict get $placed [dict get $place beside]]
      set x [expr {[um [$neighbour xMax]] + 2 * $halo_x}]
      set y [um [$neighbour yMin]]
    } else {
      switch [dict get $place corner] {
        south_west {set x [um [$core xMin]]; set y [um [$core yMin]]}
        south_east {set x [expr {[um [$core xMax]] - $width}]; set y [um [$core yMin]]}
        north_east {set x [expr {[um [$core xMax]] - $width}]; set y [expr {[um [$core yMax]] - $height}]}
        north_west {set x [um [$core xMin]]; set y [expr {[um [$core yMax]] - $height}]}
      }
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $place orient] -exact
    dict set placed $name [$inst getBBox]
  }
}

# Rows are cut at exact sites, so the measured figure can come out a hair
# above the estimate. Grow the outline a row at a time until it fits.
set x0 [dict get $core_margin left]
set y0 [dict get $core_margin bottom]
while 1 {
  set x1 [expr {$x0 + $core_width}]
  set y1 [expr {$y0 + $core_height}]
  set lane_die [list 0 0 [expr {$x1 + [dict get $core_margin right]}] [expr {$y1 + [dict get $core_margin top]}]]
  set lane_core [list $x0 $y0 $x1 $y1]
  initialize_floorplan -site CoreSite -die_area $lane_die -core_area $lane_core
  place_srams
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
  set utilization [expr {$cell_area / [row_area]}]
  if {$utilization <= $target_utilization} {
    break
  }
  set core_height [expr {$core_height + $row_height}]
}

# Die: two lanes and the channel wide, inside the top's core margins, and
# half as high, in whole rows
set top_settings [interp create]
$top_settings eval [list source [file join [file dirname [info script]] top.cfg.tcl]]
set top_channel [$top_settings eval {set lane_channel}]
interp delete $top_settings

set lane_width [lindex $lane_die 2]
set lane_height [lindex $lane_die 3]
set top_core_width [expr {2 * $lane_width + $top_channel}]
set top_die_width [expr {$top_core_width + $margin_x}]
set top_core_height [expr {floor(($top_die_width / 2 - $margin_y) / $row_height) * $row_height}]
set top_die_height [expr {$top_core_height + $margin_y}]
set spine [expr {$top_core_height - 2 * $lane_height}]

set out [open $::env(OUTLINE) w]
puts $out "scan_cell_area_um2 [format %.0f $cell_area]"
puts $out "free_area_um2 [format %.0f [row_area]]"
puts $out "utilization_pct [format %.2f [expr {100 * $utilization}]]"
puts $out "width_by_area_um [format %.1f $width_by_area] width_by_pins_um [format %.1f $width_by_pins] south_srams_um [format %.1f $south_width]"
puts $out "lane_die_area {[join [lmap value $lane_die {format %.2f $value}]]}"
puts $out "lane_core_area {[join [lmap value $lane_core {format %.2f $value}]]}"
puts $out "lane_die_area_um2 [format %.0f [expr {$lane_width * $lane_height}]]"
puts $out "top_die_area {0 0 [format %.2f $top_die_width] [format %.2f $top_die_height]}"
puts $out "top_core_area {[format %.2f $x0] [format %.2f $y0] [format %.2f [expr {$x0 + $top_core_width}]] [format %.2f [expr {$y0 + $top_core_height}]]}"
puts $out "top_die_area_um2 [format %.0f [expr {$top_die_width * $top_die_height}]]"
puts $out "top_channel_um [format %.2f $top_channel]"
puts $out "spine_um [format %.2f $spine]"
close $out
puts [read [open $::env(OUTLINE)]]
