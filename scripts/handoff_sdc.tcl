# Hand-off SDC of one mode and corner, written by the timer from the project's SDC with every port delay a number

foreach name {TOP LIBERTY NETLIST SPEF SDC_FILE CORNER REFERENCE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE) $::env(REFERENCE)] {
  if {![file readable $file]} {
    error "handoff_sdc: cannot read $file"
  }
}

# The routed top with the lanes by their timing views, as sign-off times it
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)

# Port delays against a reference pin
# The project's SDC counts each port budget from the clock's arrival at the
# register nearest the mean, which needs the sign-off command's procedures
# and the netlist's clock tree. Such a delay is set here against the clock
# edge at the block's pin instead, with the reference's arrival added: late
# for an input's -max and an output's -min, early for the other two, as the
# timer takes them.
namespace eval resolved {
  variable delays {}
}
rename set_input_delay resolved::input
rename set_output_delay resolved::output
proc set_input_delay {args} {
  resolved::set_delay input $args
}
proc set_output_delay {args} {
  resolved::set_delay output $args
}

proc resolved::set_delay {direction words} {
  variable delays
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    return [$direction {*}$words]
  }
  set pin [lindex $words $at+1]
  set options {}
  set sides {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      incr index
      if {$word eq "-clock"} {
        lappend options -clock [lindex $words $index]
      }
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {$word eq "-clock_fall"} {
      error "handoff_sdc: a delay from the falling edge with a reference pin is not resolved"
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend values $word
    }
  }
  lassign $values delay ports
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  foreach side $sides {
    set edge [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
    set arrival [get_property $pin arrival_${edge}_rise]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    $direction {*}$options -$side $value $ports
    foreach port $ports {
      dict set delays [get_full_name $port] $side [list $direction $options $value]
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Reconvergence
# An output delay with a reference pin also takes the clock reconvergence
# credit of the tree that the launching register shares with the reference.
# A number can't carry that, so each resolved delay is moved by what its
# port's worst path lacks against the reference run of the project's SDC.
proc worst {kind args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set reference [dict create]
set file [open $::env(REFERENCE)]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 4 && [lindex $fields 1] in {in out}} {
    dict set reference [lindex $fields 0] [dict create max [lindex $fields 2] min [lindex $fields 3]]
  }
}
close $file

# Every shift is found before any is made, because each port's paths depend
# on its own delay only.
set shifts {}
dict for {port sides} $resolved::delays {
  if {![dict exists $reference $port]} {
    error "handoff_sdc: $port is not in $::env(REFERENCE)"
  }
  dict for {side entry} $sides {
    set direction [lindex $entry 0]
    set target [dict get $reference $port $side]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set slack [worst $side $through [get_ports $port]]
    if {$target eq "none" && $slack eq ""} {
      continue
    }
    if {$target eq "none" || $slack eq ""} {
      error "handoff_sdc: $port $side is timed in one run only"
    }
    lappend shifts [list $port $side [expr {$slack - $target}]]
  }
}

set largest {input 0.0 output 0.0}
set moved 0
foreach entry $shifts {
  lassign $entry port side shift
  lassign [dict get $resolved::delays $port $side] direction options value
  dict set largest $direction [expr {max([dict get $largest $direction], abs($shift))}]
  if {abs($shift) < 1e-5} {
    continue
  }
  set value [expr {$side eq "max" ? $value + $shift : $value - $shift}]
  resolved::$direction {*}$options -$side $value [get_ports $port]
  incr moved
}
puts [format "handoff_sdc: delays of %d ports resolved, %d moved, by %.3f ps at most at inputs and %.3f ps at outputs" \
  [dict size $resolved::delays] $moved [expr {1000.0 * [dict get $largest input]}] \
  [expr {1000.0 * [dict get $largest output]}]]

write_sdc -digits 6 $::env(OUT)
