# Clock skew and insertion delay of one routed level, one corner a session

foreach name {LEVEL DATABASE LIBERTY SDC_FILE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set development [expr {[info exists ::env(ALLOW_NO_PARASITICS)] && $::env(ALLOW_NO_PARASITICS) eq "1"}]
foreach file [concat $::env(DATABASE) $::env(LIBERTY) $::env(SDC_FILE) $spef] {
  if {![file readable $file]} {
    error "clock_report: cannot read $file"
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
source [file join [file dirname [info script]] annotation.tcl]
read_db $::env(DATABASE)
set unannotated 0
if {$spef ne ""} {
  read_spef $spef
  foreach name [loaded_unannotated_drivers] {
    puts "clock_report: $name drives loads without parasitics"
    incr unannotated
  }
}
# Functional mode proper, with scan_en held at 0 as in sign-off's runs
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

report_clock_skew -setup -include_internal_latency -digits 3
report_clock_skew -hold -include_internal_latency -digits 3
report_clock_latency -include_internal_latency -digits 3

# Arrival at every clock pin of a register or macro, late and early
proc spread {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
      return [list [get_full_name $pin]]
    }
    lappend late $max
    lappend early $min
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  return [list {} [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
}

set failed 0
puts [format "%-10s %-5s %-8s %-9s %6s %9s %9s %9s %9s" level corner clock sinks count early_ns late_ns mean_ns spread_ns]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  set flops {}
  set macros {}
  foreach pin $pins {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  foreach {kind group} [list registers $flops macros $macros] {
    if {[llength $group] == 0} {
      continue
    }
    lassign [spread $group] unclocked early late mean
    if {$unclocked ne ""} {
      puts "clock_report: $unclocked has no arrival on $name"
      set failed 1
      continue
    }
    puts [format "%-10s %-5s %-8s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $::env(LEVEL) $::env(CORNER) $name $kind \
      [llength $group] $early $late $mean [expr {$late - $early}]]
    if {$spef ne "" && $late < 0.001} {
      puts "clock_report: $name reaches its $kind with no tree"
      set failed 1
    }
  }
}

if {$unannotated > 0} {
  puts "clock report: $unannotated drivers have no parasitics"
  set failed 1
}
if {$spef eq ""} {
  puts "clock report: no parasitics, so no clock tree delay is measured"
  if {!$development} {
    set failed 1
  }
}
puts "clock report $::env(LEVEL) $::env(CORNER): [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
