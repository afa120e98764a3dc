# Spare-cell islands, placed after global placement and fixed from then on

source [file join [file dirname [info script]] common.tcl]

open_stage 4_global_place

# Logic cells as globally placed
set logic {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match $spare_prefix* [$inst getName]]} {
    set box [$inst getBBox]
    lappend logic [list [um [$box xCenter]] [um [$box yCenter]]]
  }
}
set target [expr {int(ceil([llength $logic] * $spare_share / [llength $spare_gates]))}]
puts "[llength $logic] placed cells: $target islands of [llength $spare_gates] spares"

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The centroid of a tile's cells, or the nearest point towards the tile's
# centre from which every cell of the tile stays in reach
proc pull_to_logic {tile_centre centroid points reach} {
  lassign $tile_centre tx ty
  lassign $centroid gx gy
  foreach share {1.0 0.75 0.5 0.25 0.0} {
    set cx [expr {$tx + $share * ($gx - $tx)}]
    set cy [expr {$ty + $share * ($gy - $ty)}]
    set farthest 0.0
    foreach point $points {
      set farthest [expr {max($farthest, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
    }
    if {$farthest <= $reach} {
      break
    }
  }
  return [list $cx $cy]
}

# Island centres
# The logic's extent is cut into tiles just small enough that every cell of
# a tile reaches an island at its centre, counting the island's half width
# and half height, then finer until the tiles that hold logic give the 2%
# share. Each island goes to the centroid of its tile's cells, amid the
# logic that a fix would touch. Tiles with only a few cells get none unless
# the reach needs one.
set xs [lmap point $logic {lindex $point 0}]
set ys [lmap point $logic {lindex $point 1}]
set x0 [tcl::mathfunc::min {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set width [expr {[tcl::mathfunc::max {*}$xs] - $x0 + 1.0}]
set height [expr {[tcl::mathfunc::max {*}$ys] - $y0 + 1.0}]
set half_x [expr {$spare_island_size / 2.0}]
set half_y [expr {2 * [um [[[lindex [[block] getRows] 0] getSite] getHeight]]}]
set reach_tile [expr {$spare_reach - $spare_legal_margin}]
set reach_target [expr {$spare_reach - $spare_reach_margin}]
set best {}
for {set rows 1} {$rows <= 64} {incr rows} {
  set tile_half_y [expr {$height / $rows / 2 + $half_y}]
  if {$tile_half_y >= $reach_tile} {
    continue
  }
  set tile_width [expr {2 * (sqrt($reach_tile ** 2 - $tile_half_y ** 2) - $half_x)}]
  if {$tile_width <= 0} {
    continue
  }
  set columns [expr {int(ceil($width / $tile_width))}]
  if {[llength $best] == 0 || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
    set best [list $columns $rows]
  }
}
lassign $best columns rows
set minimum_cells 40
for {set scale 1.0} {1} {set scale [expr {$scale * 1.1}]} {
  set tile_columns [expr {int(ceil($columns * $scale))}]
  set tile_rows [expr {int(ceil($rows * $scale))}]
  set tiles [dict create]
  foreach point $logic {
    lassign $point x y
    set column [expr {min($tile_columns - 1, int(($x - $x0) / $width * $tile_columns))}]
    set row [expr {min($tile_rows - 1, int(($y - $y0) / $height * $tile_rows))}]
    dict lappend tiles "$column $row" $point
  }
  set centres {}
  dict for {tile points} $tiles {
    if {[llength $points] >= $minimum_cells} {
      lassign $tile column row
      set tile_centre [list [expr {$x0 + ($column + 0.5) * $width / $tile_columns}] \
        [expr {$y0 + ($row + 0.5) * $height / $tile_rows}]]
      lappend centres [pull_to_logic $tile_centre [centroid $points] $points $reach_target]
    }
  }
  if {[llength $centres] >= $target} {
    break
  }
}
puts "logic [format {%.0f x %.0f} $width $height] um, tiles $tile_columns x $tile_rows: [llength $centres] islands"

# Islands for the reach
# Legalizing and the island's own extent cost up to about 25 um, so the
# centres are held to a tighter reach than the plan's.
proc farthest_cell {points centres} {
  set worst 0.0
  set where {}
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $point
    }
  }
  return [list $worst $where]
}
# Cells that later stages put beside a block's pins (the top's diodes and
# pin buffers at the lane edges) count from the pins' places.
set reach_points $logic
if {![info exists spare_pin_blocks]} {
  set spare_pin_blocks {}
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $spare_pin_blocks} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend reach_points [list [um $x] [um $y]]
        }
      }
    }
  }
}
while {1} {
  lassign [farthest_cell $reach_points $centres] worst where
  if {$worst <= $reach_target} {
    break
  }
  lassign $where wx wy
  set near [lmap point $reach_points {
    expr {hypot([lindex $point 0] - $wx, [lindex $point 1] - $wy) < $reach_target / 2 ? $point : [continue]}
  }]
  lappend centres [centroid $near]
  puts "island added at [format {%.1f %.1f} {*}[lindex $centres end]] for a cell [format %.1f $worst] um away"
}

# Island rows
# Each island is two rows of cells, which must lie whole on placement rows
# that have no fixed cell yet. Ties sit between the cells that they serve.
set rows_by_y [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]

proc row_at {y x0 x1} {
  global rows_by_y
  if {![dict exists $rows_by_y $y]} {
    return "NULL"
  }
  foreach row [dict get $rows_by_y $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return "NULL"
}

set taken {}
proc overlaps_taken {x0 y0 x1 y1} {
  global taken
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

proc masters_width {names} {
  set width 0
  foreach name $names {
    incr width [[[ord::get_db] findMaster $name] getWidth]
  }
  return $width
}

# Cells of the two rows, ties spread through them
proc island_rows {} {
  global spare_flops spare_gates spare_tie max_fanout
  set inputs 0
  foreach name $spare_gates {
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set ties [expr {int(ceil(double($inputs) / $max_fanout))}]
  set gates [lmap name $spare_gates {expr {$name in $spare_flops ? [continue] : $name}}]
  set flops [lmap name $spare_gates {expr {$name in $spare_flops ? $name : [continue]}}]
  set lower {}
  set upper {}
  set tie_count 0
  foreach flop $flops {
    lappend lower $flop
    if {$tie_count < $ties} {
      lappend lower $spare_tie
      incr tie_count
    }
  }
  set step [expr {max(1, [llength $gates] / max(1, $ties - $tie_count))}]
  set index 0
  foreach gate $gates {
    lappend upper $gate
    incr index
    if {$index % $step == 0 && $tie_count < $ties} {
      lappend upper $spare_tie
      incr tie_count
    }
  }
  while {$tie_count < $ties} {
    lappend lower $spare_tie
    incr tie_count
  }
  return [list $lower $upper]
}
lassign [island_rows] lower_cells upper_cells
set island_width [expr {max([masters_width $lower_cells], [masters_width $upper_cells])}]

# The nearest free pair of rows to a centre, searched outwards
proc island_site {cx cy} {
  global row_ys site_width row_height island_width taken
  set best {}
  set x_start [expr {[to_dbu $cx] - $island_width / 2}]
  foreach y $row_ys {
    set dy [expr {abs($y + $row_height - [to_dbu $cy])}]
    if {[llength $best] > 0 && $dy > [lindex $best 0]} {
      continue
    }
    for {set shift 0} {$shift < [to_dbu 150.0]} {incr shift [expr {4 * $site_width}]} {
      foreach sign {1 -1} {
        set x0 [expr {(($x_start + $sign * $shift) / $site_width) * $site_width}]
        set x1 [expr {$x0 + $island_width}]
        set y1 [expr {$y + 2 * $row_height}]
        if {[row_at $y $x0 $x1] eq "NULL" || [row_at [expr {$y + $row_height}] $x0 $x1] eq "NULL"} {
          continue
        }
        if {[overlaps_taken [expr {$x0 - 10 * $site_width}] $y [expr {$x1 + 10 * $site_width}] $y1]} {
          continue
        }
        set cost [expr {hypot($dy, $sign * $shift)}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
          set best [list $cost $x0 $y]
        }
        break
      }
      if {[llength $best] > 0 && [lindex $best 0] <= hypot($dy, $shift)} {
        break
      }
    }
  }
  return [lrange $best 1 2]
}

# Hard placement blockages count as taken
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cells and tie-offs
# Every input is tied low, flops included (clock, reset, data and scan), so
# a spare never switches and a spare flop sits in reset outside the clock
# tree and the scan chains.
set island 0
set spares {}
set tie_nets {}
foreach centre [lsort -real -index 0 $centres] {
  lassign $centre cx cy
  set site [island_site $cx $cy]
  if {[llength $site] == 0} {
    error "no room for a spare island near [format {%.1f %.1f} $cx $cy]"
  }
  lassign $site x0 y0
  set island_name [format "%s%02d" $spare_prefix $island]
  set ties {}
  set members {}
  foreach cells [list $lower_cells $upper_cells] y [list $y0 [expr {$y0 + $row_height}]] {
    set row [row_at $y $x0 [expr {$x0 + $island_width}]]
    set x $x0
    set count [dict create]
    foreach name $cells {
      set master [[ord::get_db] findMaster $name]
      set kind [regsub {^sg13g2_} $name {}]
      dict incr count $kind
      set inst [odb::dbInst_create [block] $master ${island_name}_${kind}_[expr {$y == $y0 ? "a" : "b"}][dict get $count $kind]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$name eq $spare_tie} {
        lappend ties $inst
      } else {
        lappend members $inst
      }
      set x [expr {$x + [$master getWidth]}]
    }
  }
  lappend taken [list $x0 $y0 [expr {$x0 + $island_width}] [expr {$y0 + 2 * $row_height}]]

  # Each tie serves up to the fanout limit, nearest inputs first
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        lappend inputs [list $x $iterm]
      }
    }
  }
  set inputs [lsort -integer -index 0 $inputs]
  set ties [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ties]
  set per_tie [expr {int(ceil(double([llength $inputs]) / [llength $ties]))}]
  foreach tie $ties {
    set net [odb::dbNet_create [block] [$tie getName]_low]
    lappend tie_nets $net
    foreach mterm [[$tie getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$tie findITerm [$mterm getName]] connect $net
      }
    }
    foreach entry [lrange $inputs 0 [expr {$per_tie - 1}]] {
      [lindex $entry 1] connect $net
    }
    set inputs [lrange $inputs $per_tie end]
  }
  lappend spares {*}$members {*}$ties
  incr island
}

# Repair, sizing and buffer removal must leave them alone
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
global_connect

set out [open $reports/spares.txt w]
puts $out "spare_islands $island"
puts $out "spare_cells [llength $spares]"
puts $out "spare_area_um2 [format %.1f [expr {[masters_width [concat $lower_cells $upper_cells]] * $island * [um $row_height] / [dbu]}]]"
close $out
puts [read [open $reports/spares.txt]]

save_stage 4_spares
