# Set-up common to every layout stage

set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

source $::env(LEVEL_CFG)
set stage_started [clock milliseconds]

# Liberty and LEF of one corner
proc read_libraries {corner} {
  global platform_dir sram_dir corner_tags srams block_views
  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corner_tags $corner stdcell].lib
  foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_[dict get $corner_tags $corner sram].lib
  }
  if {[dict exists $block_views $corner]} {
    read_liberty [dict get $block_views $corner]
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

proc stdcell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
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

proc timing_summary {file} {
  with_output_to_variable tns {report_tns -max -digits 3}
  set out [open $file w]
  puts $out "wns_ns [format %.3f [worst_slack -max]]"
  puts $out "tns_ns [lindex $tns end]"
  puts $out "cells [llength [[block] getInsts]]"
  puts $out "cell_area_um2 [format %.0f [stdcell_area]]"
  close $out
}
