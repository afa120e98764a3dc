# Constraints of the top's timing model at one corner: the hand-off SDC with its latency-free bounds at ports
# restated as clocked arrivals

foreach name {TOP LIBERTY NETLIST SPEF SDC_FILE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "model_sdc: $name is not set"
  }
}
if {![info exists ::env(BOUNDS)]} {
  error "model_sdc: BOUNDS is not set"
}
foreach file [concat $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    error "model_sdc: cannot read $file"
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

proc clock_name {clock} {
  return [expr {$clock eq "" ? "" : [get_name $clock]}]
}

# Worst setup slack at each endpoint of the paths from a port that the clock
# captures, by the clock that launched them ("" for none)
proc endpoint_slacks {port clock} {
  set found {}
  foreach path [find_timing_paths -path_delay max -from [get_ports $port] -group_path_count 100000 \
      -endpoint_path_count 10] {
    if {[clock_name [get_property $path endpoint_clock]] ne $clock} {
      continue
    }
    set launch [clock_name [get_property $path startpoint_clock]]
    set key [list $launch [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} {
      dict set found $key $slack
    }
  }
  return $found
}

# Bounded port paths
# A path from an input that no clock launches, or that a clock other than
# its launching one captures, is timed only under one of the SDC's
# latency-free bounds. Each such input and capturing clock must be listed,
# or the model would read the path with the whole clock tree as credit. An
# output delay can't be restated, so no output may be reached across clocks.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set found {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach path [find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 10] {
    set capture [clock_name [get_property $path endpoint_clock]]
    if {$capture ne "" && [clock_name [get_property $path startpoint_clock]] ne $capture} {
      lappend found $name:$capture
    }
  }
}
set found [lsort -unique $found]
set listed [lsort -unique $::env(BOUNDS)]
foreach entry $found {
  if {$entry ni $listed} {
    error "model_sdc: $entry is a bounded port path that BOUNDS leaves out"
  }
}
foreach entry $listed {
  if {$entry ni $found} {
    error "model_sdc: BOUNDS lists $entry, which has no bounded path"
  }
}

# Bounded ends that no clock captures
# A bound also ends at pins past which the path is blocked, such as the
# unselected input of a test-mode reset bypass under case analysis. A timing
# model has no check there, so these ends are folded into their port's
# clocked arrival below, and a port that has them must be listed.
proc unclocked_slacks {port} {
  set found {}
  dict for {key slack} [endpoint_slacks $port ""] {
    if {[lindex $key 0] eq ""} {
      dict set found [lindex $key 1] $slack
    }
  }
  return $found
}
set listed_ports [lsort -unique [lmap entry $listed {lindex [split $entry :] 0}]]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ni $listed_ports && [dict size [unclocked_slacks $name]] > 0} {
    error "model_sdc: $name has bounded paths to unclocked ends, and BOUNDS leaves it out"
  }
}
set crossing {}
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    foreach path [find_timing_paths -path_delay max -from $clock -to $port -group_path_count 10] {
      if {[clock_name [get_property $path endpoint_clock]] ne [get_name $clock]} {
        lappend crossing [get_full_name $port]:[get_name $clock]
      }
    }
  }
}
if {[llength $crossing] > 0} {
  error "model_sdc: outputs reached across clocks: [join [lsort -unique $crossing] {, }]"
}

# Bounds as clocked arrivals
# The SDC bounds the reset pins, and the crossings between the two clocks,
# by set_max_delay -ignore_clock_latency. A timing model folds the clock tree
# into its checks at the clock pin, so such a bound applied at the model's
# pins gives the path the whole tree as credit. Each listed port's bounded
# paths into the given clock's registers are cut, and the port gets an input
# delay on that clock instead, set so that no endpoint's slack is better than
# under the bound: equal at the endpoint whose clock arrives latest, tighter
# at the others. A new launch that reaches another clock's registers is cut
# too, and the bounds' hold exceptions stay. The delay is first set far too
# early and then raised, because with -add_delay the later of two values holds.
set early -100.0
foreach entry $::env(BOUNDS) {
  lassign [split $entry :] port clock
  set bounded [endpoint_slacks $port $clock]
  set unclocked [unclocked_slacks $port]
  set launches [lsort -unique [lmap key [dict keys $bounded] {lindex $key 0}]]
  if {$clock in $launches} {
    error "model_sdc: $port already has an input delay on $clock"
  }

  foreach launch $launches {
    if {$launch eq ""} {
      unset_path_exceptions -setup -from [get_ports $port]
    } else {
      set_false_path -setup -from [get_clocks $launch] -through [get_ports $port] -to [get_clocks $clock]
    }
  }
  set_input_delay -clock [get_clocks $clock] -max $early -add_delay [get_ports $port]
  foreach other [all_clocks] {
    set name [get_name $other]
    if {$name eq $clock} {
      continue
    }
    foreach key [dict keys [endpoint_slacks $port $name]] {
      if {[lindex $key 0] eq $clock} {
        set_false_path -setup -from [get_clocks $clock] -through [get_ports $port] -to $other
        break
      }
    }
  }

  set clocked [endpoint_slacks $port $clock]
  set gains {}
  dict for {key slack} $bounded {
    set end [list $clock [lindex $key 1]]
    if {![dict exists $clocked $end]} {
      error "model_sdc: [lindex $key 1] is not timed from $port on $clock"
    }
    lappend gains [expr {[dict get $clocked $end] - $slack}]
  }
  set delay [expr {$early + [tcl::mathfunc::max {*}$gains]}]
  set_input_delay -clock [get_clocks $clock] -max $delay -add_delay [get_ports $port]
  # An unclocked end that is worse than every clocked one raises the arrival
  # further, until the worst clocked end has the unclocked end's slack.
  set fold 0.0
  if {[dict size $unclocked] > 0} {
    set worst_clocked [tcl::mathfunc::min {*}[dict values [endpoint_slacks $port $clock]]]
    set worst_unclocked [tcl::mathfunc::min {*}[dict values $unclocked]]
    if {$worst_clocked > $worst_unclocked} {
      set fold [expr {$worst_clocked - $worst_unclocked}]
      set delay [expr {$delay + $fold}]
      set_input_delay -clock [get_clocks $clock] -max $delay -add_delay [get_ports $port]
    }
  }
  # The timer's single-precision slacks leave some femtoseconds of noise.
  set restated [endpoint_slacks $port $clock]
  dict for {key slack} $bounded {
    if {[dict get $restated [list $clock [lindex $key 1]]] > $slack + 1e-4} {
      error "model_sdc: [lindex $key 1] reads better from $port than under the bound"
    }
  }
  if {[dict size $unclocked] > 0 && \
      [tcl::mathfunc::min {*}[dict values $restated]] > [tcl::mathfunc::min {*}[dict values $unclocked]] + 1e-4} {
    error "model_sdc: $port reads better on $clock than at its unclocked ends under the bound"
  }
  puts [format "model_sdc: %s on %s, input delay %.3f ns, %d endpoints up to %.1f ps tighter than the bound" \
    $port $clock $delay [dict size $bounded] \
    [expr {1000.0 * ([tcl::mathfunc::max {*}$gains] - [tcl::mathfunc::min {*}$gains]) + 1000.0 * $fold}]]
  if {[dict size $unclocked] > 0} {
    puts [format "model_sdc: %s, %d unclocked ends under the bound, worst %.3f ns; arrival raised %.1f ps" \
      $port [dict size $unclocked] [tcl::mathfunc::min {*}[dict values $unclocked]] [expr {1000.0 * $fold}]]
  }
}

write_sdc -digits 6 $::env(OUT)
