# Worst setup and hold slack at each top port, on the timing model, flat on the layout or on the top's own netlist

foreach name {VIEW TOP LIBERTY SDC_FILE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port_timing: $name is not set"
  }
}
set view $::env(VIEW)
if {$view eq "model"} {
  set inputs [list $::env(MODEL_LIBERTY) $::env(WRAPPER)]
} elseif {$view eq "flat"} {
  set inputs [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(TOP_SPEF) $::env(LANE_SPEF)]
} elseif {$view eq "block"} {
  set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF)]
} else {
  error "port_timing: VIEW is model, flat or block, not $view"
}
foreach file [concat $::env(LIBERTY) $::env(SDC_FILE) $inputs] {
  if {![file readable $file]} {
    error "port_timing: cannot read $file"
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}

# Model: one instance of the block's Liberty cell in a wrapper with the top's ports
if {$view eq "model"} {
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design $::env(TOP)_model
}

# Flat: the routed top with its lanes, each on its own parasitics
if {$view eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(LANE_NETLIST)
  link_design -hier $::env(TOP)
  read_spef $::env(TOP_SPEF)
  foreach lane $::env(LANE_INSTANCES) {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

# Block: the routed top on its parasitics, the lanes by their timing views in LIBERTY, as sign-off times it
if {$view eq "block"} {
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
}

if {$view ne "model"} {
  source [file join [file dirname [info script]] annotation.tcl]
  set unannotated [loaded_unannotated_drivers]
  if {[llength $unannotated] > 0} {
    error "port_timing: [llength $unannotated] drivers have no parasitics: [lrange $unannotated 0 9]"
  }
}

# The model has no registers to take a mean clock arrival from, so its runs
# read an SDC whose port delays are numbers. The project's own SDC counts them
# from the mean arrival at the registers once CLOCK_TREE_BUILT is 1, and from
# the clock edge at the block's pin otherwise.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]

# A hand-off SDC must read on its own, with STANDALONE=1: it may source
# nothing, and the sign-off command's procedures must not be defined after it.
set standalone [expr {[info exists ::env(STANDALONE)] && $::env(STANDALONE) eq "1"}]
if {$standalone} {
  set file [open $::env(SDC_FILE)]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s} $text] || [string match *-reference_pin* $text]} {
    error "port_timing: $::env(SDC_FILE) sources a file or counts from a reference pin"
  }
}
read_sdc $::env(SDC_FILE)
if {$standalone && ([namespace exists ::clock_arrival] || [info commands ::at_mean_arrival] ne "")} {
  error "port_timing: $::env(SDC_FILE) needs the sign-off command's procedures"
}
set_propagated_clock [all_clocks]

proc worst {kind args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.6f $slack]}]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return [lsort $found]
}

set report [open $::env(REPORT) w]
puts $report "# view $view corner $::env(CORNER) sdc $::env(SDC_FILE)"
puts $report [format "%-16s %-6s %12s %12s" port dir setup_ns hold_ns]
set timed 0
foreach port [names [all_inputs]] {
  if {$port in $clock_ports} {
    continue
  }
  set setup [worst max -from [get_ports $port]]
  set hold [worst min -from [get_ports $port]]
  puts $report [format "%-16s %-6s %12s %12s" $port in $setup $hold]
  incr timed
}
foreach port [names [all_outputs]] {
  set setup [worst max -to [get_ports $port]]
  set hold [worst min -to [get_ports $port]]
  puts $report [format "%-16s %-6s %12s %12s" $port out $setup $hold]
  incr timed
}

# Every endpoint, by the clock that captures it, with ENDPOINTS=1
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) eq "1"} {
  set ends [dict create]
  foreach kind {max min} {
    foreach path [find_timing_paths -path_delay $kind -group_path_count 10000000 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set key [list [get_full_name [get_property $path endpoint]] [expr {$clock eq "" ? "none" : [get_name $clock]}]]
      set value [get_property $path slack]
      if {![dict exists $ends $key $kind] || $value < [dict get $ends $key $kind]} {
        dict set ends $key $kind $value
      }
    }
  }
  foreach key [lsort [dict keys $ends]] {
    lassign $key pin clock
    set slacks {}
    foreach kind {max min} {
      lappend slacks [expr {[dict exists $ends $key $kind] ? [format %.6f [dict get $ends $key $kind]] : "none"}]
    }
    puts $report [format "%-16s %-6s %12s %12s" $pin end:$clock {*}$slacks]
  }
  puts "port timing $view $::env(CORNER): [dict size $ends] endpoints"
}
close $report
puts "port timing $view $::env(CORNER): $timed ports written to $::env(REPORT)"
