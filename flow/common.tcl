# Set-up common to every layout stage

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

source $::env(LEVEL_CFG)
set stage_started [clock milliseconds]

# Liberty and LEF of one corner, into one timing corner of several if given
proc read_libraries {corner {scene ""}} {
  global platform_dir sram_dir corner_tags srams block_views
  set options {}
  if {$scene ne ""} {
    set options [list -corner $scene]
  }
  read_liberty {*}$options $platform_dir/lib/sg13g2_stdcell_[dict get $corner_tags $corner stdcell].lib
  foreach sram $srams {
    read_liberty {*}$options $sram_dir/lib/${sram}_[dict get $corner_tags $corner sram].lib
  }
  if {[dict exists $block_views $corner]} {
    read_liberty {*}$options [dict get $block_views $corner]
  }
}

proc read_physical {} {
  global platform_dir sram_dir srams block_abstracts
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $sram_dir/lef/$sram.lef
  }
  foreach abstract $block_abstracts {
    read_lef $abstract
  }
}

# Via resistance of the technology LEF (ohm a cut), which sign-off's
# extraction takes. The platform's wire values, which the estimates use, set
# a tenth of it as part of their fit, so the extraction swaps the LEF's in and
# puts the fit back afterwards. Without this the extraction read two thirds
# less resistance on long nets across the top (scan_in[50] into lane 3: 786
# against 2,136 ohm, 0.1 ns at slow).
proc cut_resistance {} {
  global platform_dir
  set file [open $platform_dir/lef/sg13g2_tech.lef]
  set layer ""
  set type ""
  set cuts [dict create]
  foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set type "" }
      TYPE { set type [lindex $words 1] }
      RESISTANCE {
        if {$type eq "CUT" && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          dict set cuts $layer [lindex $words 1]
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $file
  if {[dict size $cuts] == 0} {
    error "no via resistance in $platform_dir/lef/sg13g2_tech.lef"
  }
  return $cuts
}

# Sets each cut layer's resistance and returns the values it replaced
proc set_cut_resistance {cuts} {
  set replaced [dict create]
  dict for {layer ohms} $cuts {
    set cut [[ord::get_db_tech] findLayer $layer]
    dict set replaced $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  return $replaced
}

# Constraints, wire values and the approved cells
proc read_constraints {} {
  global platform_dir
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl

  set file [open $::env(DONT_USE)]
  set barred [split [string trim [read $file]] \n]
  close $file
  set_dont_use $barred
}

proc open_stage {name {corner slow}} {
  global results route_layers
  read_libraries $corner
  read_db $results/$name.odb
  read_constraints
  set_routing_layers -signal [join $route_layers -]
}

# A stage that repairs at several corners at once
proc open_stage_corners {name corners} {
  global results route_layers
  define_corners {*}$corners
  foreach corner $corners {
    read_libraries $corner $corner
  }
  read_db $results/$name.odb
  read_constraints
  set_routing_layers -signal [join $route_layers -]
}

# Parasitics of the given corners, each written to PREFIX_CORNER.spef and read
# into its own corner. Corners that name the same rules share one extraction,
# and each SPEF carries its corner's scales in its unit lines.
proc extract_corners {prefix corners} {
  global results parasitic_corners
  define_process_corner -ext_model_index 0 nominal
  set extracted ""
  foreach corner $corners {
    set settings [dict get $parasitic_corners $corner]
    set rules [dict get $settings rules]
    if {$rules ne $extracted} {
      set fitted [set_cut_resistance [cut_resistance]]
      extract_parasitics -ext_model_file $rules
      set_cut_resistance $fitted
      set raw $results/${prefix}_extracted.spef
      write_spef $raw
      set file [open $raw]
      set text [read $file]
      close $file
      file delete $raw
      set extracted $rules
    }
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $settings capacitance] PF"]
    set scaled [regsub {\*R_UNIT 1 OHM} $scaled "*R_UNIT [dict get $settings resistance] OHM"]
    set spef $results/${prefix}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $spef
  }
}

# Metal fill of the whole die, with the shapes that the kit allows
proc fill_metal {} {
  global design results
  # Layers that each level fills. The top routes TopMetal1 over the lanes and
  # owns TopMetal2, so the lane fills only Metal1 to Metal5, and the top fills
  # its own metal beside the lanes and both top metals across the whole die.
  set fill_layers {
    gsc_lane   {Metal1 Metal2 Metal3 Metal4 Metal5}
    wragby_gsc {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  }

  # Fill shapes, long side along the preferred direction, largest first
  # The kit allows fill of 1 to 5 um on Metal1 to Metal5, 0.42 um from metal and
  # from other fill, and 5 to 10 um on the top metals, 3 um from either. Metal1
  # fill keeps 0.6 um from metal so that a 2 um strip fits between the rails of
  # an empty row. Metal2 and Metal3 keep 0.45 um, the least that still reaches
  # the 35% global density over the lanes' routing.
  set fill_shapes {
    Metal1    {layer 8   long {5.0 5.0 2.0 1.0} short {2.0 1.0 1.0 1.0} fill 0.5  metal 0.6}
    Metal2    {layer 10  long {5.0 5.0 2.0 1.0} short {2.0 1.0 1.0 1.0} fill 0.45 metal 0.45}
    Metal3    {layer 30  long {5.0 5.0 2.0 1.0} short {2.0 1.0 1.0 1.0} fill 0.45 metal 0.45}
    Metal4    {layer 50  long {5.0 5.0 2.0 1.0} short {2.0 1.0 1.0 1.0} fill 0.5  metal 0.6}
    Metal5    {layer 67  long {5.0 5.0 2.0 1.0} short {2.0 1.0 1.0 1.0} fill 0.5  metal 0.6}
    TopMetal1 {layer 126 long {10.0}          short {5.0}             fill 3.0  metal 3.0}
    TopMetal2 {layer 134 long {10.0}          short {5.0}             fill 3.0  metal 3.0}
  }

  # Rules file for density_fill
  set entries {}
  foreach name [dict get $fill_layers $design] {
    set shape [dict get $fill_shapes $name]
    set long [join [dict get $shape long] ", "]
    set short [join [dict get $shape short] ", "]
    if {[[[ord::get_db_tech] findLayer $name] getDirection] eq "HORIZONTAL"} {
      set width $long
      set height $short
    } else {
      set width $short
      set height $long
    }
    lappend entries [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
        "non-opc": {"datatype": 22, "width": [%s], "height": [%s],
                    "space_to_fill": %s, "space_to_non_fill": %s}}} \
      $name [dict get $shape layer] $name $width $height [dict get $shape fill] [dict get $shape metal]]
  }
  set rules $results/fill_rules.json
  set file [open $rules w]
  puts $file "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
  close $file

  # Whole die, kept 1.5 um inside its edge so that fill of a block that abuts
  # this one stays 3 um away
  set die [[block] getDieArea]
  set inset 1.5
  density_fill -rules $rules -area [list \
    [expr {[um [$die xMin]] + $inset}] [expr {[um [$die yMin]] + $inset}] \
    [expr {[um [$die xMax]] - $inset}] [expr {[um [$die yMax]] - $inset}]]
}

proc save_stage {name args} {
  global results reports stage_started
  write_db $results/$name.odb
  if {"-def" in $args} {
    write_def $results/$name.def
  }
  if {"-verilog" in $args} {
    write_verilog $results/$name.v
  }
  set log [open $reports/runtime.txt a]
  puts $log [format "%-16s %8.1f s" $name [expr {([clock milliseconds] - $stage_started) / 1000.0}]]
  close $log
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {} {
  return [[block] getDbUnitsPerMicron]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

# Instances whose master is one of the given names
proc insts_of {masters} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_insts {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Fill cells are left out.
proc stdcell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# Sum of the placement rows, which is the core less the macros and their halos
proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  return $area
}

# Mean late arrival of the core clock at the register clock pins, macros aside
proc mean_register_arrival {} {
  global clock_port
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_port]] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

proc iterm_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Nets of the clock tree, the port's own included, that can take one more
# load: each with the place and arrival time of its driver
proc tree_taps {} {
  global clock_port max_fanout
  set port [[block] findBTerm $clock_port]
  set box [$port getBBox]
  set taps {}
  set pending [list [list [$port getNet] [$box xCenter] [$box yCenter] \
    [get_property [get_ports $clock_port] arrival_max_rise]]]
  while {[llength $pending] > 0} {
    set tap [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [[lindex $tap 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [list [$output getNet] {*}[$inst getLocation] [iterm_arrival $output]]
      }
    }
    if {$loads < $max_fanout} {
      lappend taps $tap
    }
  }
  return $taps
}

# A branch from a tap of the tree to a clock pin: buffers spaced evenly from
# the tap's driver to the pin, the last one driving the pin.
proc clock_branch {tap x0 y0 pin buffer_master spacing name} {
  set box [$pin getBBox]
  set x1 [$box xCenter]
  set y1 [$box yCenter]
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double([to_dbu $spacing]))))}]
  set net $tap
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create [block] $buffer_master ${name}_clock_buffer_$index]
    $buffer setLocation [expr {$x0 + ($x1 - $x0) * $index / $count}] [expr {$y0 + ($y1 - $y0) * $index / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] ${name}_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
  }
  $pin connect $net
  return $buffers
}

proc remove_branch {buffers} {
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# A clock pin that was kept off the tree is tried on every tap that arrives
# before the target, and the branch that lands nearest the target stays.
# Taps whose net name matches skip are left out.
# Returns the tap net and the buffers of the branch.
proc hang_on_tap {pin buffer_master spacing target {skip {}}} {
  set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
  set best {}
  foreach tap [tree_taps] {
    lassign $tap net x y arrival
    if {$arrival > $target || ($skip ne {} && [string match $skip [$net getName]])} {
      continue
    }
    set branch [clock_branch $net $x $y $pin $buffer_master $spacing $name]
    estimate_parasitics -placement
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

# Each port's own buffer goes to its pin and stays there, kept from repair.
# A port whose nets run over a lane then gets a straight wire to the row
# nearest its pin. Clock ports keep their trees.
proc place_port_buffers {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set core [[block] getCoreArea]
  set placed 0
  foreach term [[block] getBTerms] {
    set net [$term getNet]
    if {[$term getName] in $sources || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![$master isCore] || ![string match *buf* [$master getName]]} {
      continue
    }
    set pin [$term getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    incr placed
  }
  return $placed
}

# Clock latency inside the lane, from one corner's timing view at the given slew
proc lane_latency {slew {corner slow}} {
  global block_views lane_clock_pin
  set file [open [dict get $block_views $corner]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$lane_clock_pin\")" $text]
  set start [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "no clock tree latency in the lane view"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set point 1} {$point < [llength $slews] - 1 && $slew > [lindex $slews $point]} {incr point} {}
  set x0 [lindex $slews [expr {$point - 1}]]
  set x1 [lindex $slews $point]
  set y0 [lindex $delays [expr {$point - 1}]]
  set y1 [lindex $delays $point]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Clock arrival at a pin, and the mean over the top's own registers, in each corner
proc scene_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

proc scene_register_arrivals {} {
  global repair_corners
  set means {}
  foreach scene $repair_corners {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
      set inst [[block] findInst [get_full_name [get_property $pin instance]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set sum [expr {$sum + [scene_arrival $pin $scene]}]
      incr count
    }
    dict set means $scene [expr {$sum / $count}]
  }
  return $means
}

proc lane_early {pin register_arrivals} {
  set lane_pin [get_pins [$pin getName]]
  set slew [get_property $lane_pin slew_max_rise]
  set offsets {}
  dict for {scene register_arrival} $register_arrivals {
    lappend offsets [expr {$register_arrival - [scene_arrival $lane_pin $scene] - [lane_latency $slew $scene]}]
  }
  return $offsets
}

# A clock buffer ahead of a branch cell, at its place
proc trim_ahead {load master name} {
  set input [$load findITerm A]
  set net [$input getNet]
  set buffer [odb::dbInst_create [block] $master $name]
  $buffer setLocation {*}[$load getLocation]
  $buffer setPlacementStatus PLACED
  $load setDoNotTouch 0
  $input disconnect
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create [block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $input connect $output
  $load setDoNotTouch 1
  $buffer setDoNotTouch 1
  return $buffer
}

# Area of the hold buffers that repair added, over all standard cell area
proc hold_buffer_share {} {
  global hold_buffer_prefix
  set hold 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match $hold_buffer_prefix* [$inst getName]]} {
      set master [$inst getMaster]
      set hold [expr {$hold + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
    }
  }
  return [list $count $hold [expr {100.0 * $hold / [stdcell_area]}]]
}

proc timing_summary {file} {
  with_output_to_variable tns {report_tns -max -digits 3}
  set out [open $file w]
  puts $out "wns_ns [format %.3f [worst_slack -max]]"
  puts $out "tns_ns [lindex $tns end]"
  puts $out "cells [llength [[block] getInsts]]"
  puts $out "cell_area_um2 [format %.0f [stdcell_area]]"
  close $out
}
