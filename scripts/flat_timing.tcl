# Flat timing of the top with its lanes, one mode and one corner a session

foreach name {TOP LANE_INSTANCES TOP_NETLIST LANE_NETLIST LIBERTY SDC_FILE MODE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
foreach file [concat $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(LIBERTY) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    error "flat_timing: cannot read $file"
  }
}

# Parasitics are required. Without them the run only says what it saw, for
# development on placed netlists, and ends as a failure all the same unless
# ALLOW_NO_PARASITICS is 1.
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set lane_spef [expr {[info exists ::env(LANE_SPEF)] ? $::env(LANE_SPEF) : ""}]
set parasitics [expr {$top_spef ne "" && $lane_spef ne ""}]
set development [expr {[info exists ::env(ALLOW_NO_PARASITICS)] && $::env(ALLOW_NO_PARASITICS) eq "1"}]
foreach file [list $top_spef $lane_spef] {
  if {$file ne "" && ![file readable $file]} {
    error "flat_timing: cannot read $file"
  }
}

# Design
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier $::env(TOP)

set lanes $::env(LANE_INSTANCES)
set boundary {}
foreach lane $lanes {
  set pins [get_pins $lane/*]
  if {[llength $pins] == 0} {
    error "flat_timing: no pins on $lane"
  }
  foreach pin $pins {
    if {[get_full_name $pin] ne "$lane/clk"} {
      lappend boundary $pin
    }
  }
}

# Parasitics, the lanes' own under each instance
if {$parasitics} {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing: cannot read the parasitic annotation report"
  }

  # Spare outputs drive no net, so they have nothing to annotate
  set listed {}
  set spares 0
  set in_list 0
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
      set in_list 1
      continue
    }
    if {$in_list && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
      lappend listed $pin
      if {[regexp {(^|/)spare_\d+_} $pin]} {
        incr spares
      }
    } elseif {$in_list} {
      set in_list 0
    }
  }
  if {[llength $listed] != $unannotated} {
    error "flat_timing: the annotation report lists [llength $listed] of $unannotated unannotated drivers"
  }
  set unannotated [expr {$unannotated - $spares}]
  puts "unannotated drivers: $spares spare outputs without a net, $unannotated others"
}

# Constraints of the mode, with propagated clocks once the tree is built.
# The functional SDC holds scan_en at 0 only when SIGNOFF_MODE is set, as it
# is in sign-off's own runs, and the flow leaves it free otherwise.
set ::env(SIGNOFF_MODE) $::env(MODE)
if {$parasitics} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$parasitics} {
  set_propagated_clock [all_clocks]
}

# The lanes' own two-cycle weight-store reads, as the lane constraints give them
if {$::env(MODE) eq "func"} {
  foreach lane $lanes {
    set weight_reads [get_pins $lane/u_weight_store.u_sram.u_array/A_DOUT*]
    if {[llength $weight_reads] != 64} {
      error "flat_timing: $lane has [llength $weight_reads] weight-store read pins, not 64"
    }
    set_multicycle_path -setup 2 -through $weight_reads
    set_multicycle_path -hold 1 -through $weight_reads
  }
}

# Worst slack overall and over paths through a lane port
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args]
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Port budgets count from the mean clock arrival, which here includes the
# lanes' registers, so port paths read differently from the levels' own runs.
# The register-to-register line leaves them out.
set figures [dict create]
set groups {all registers crossing}
foreach kind {max min} {
  dict set figures $kind all [worst $kind]
  dict set figures $kind registers [worst $kind -from [all_registers] -to [all_registers -data_pins]]
  dict set figures $kind crossing [worst $kind -through $boundary]
}

# In shift, scan_en reaches every SE pin and clock gate as a timed port, so
# a run in which it has no path fails like any other empty group.
if {$::env(MODE) eq "shift"} {
  lappend groups scan_en
  foreach kind {max min} {
    dict set figures $kind scan_en [worst $kind -from [get_ports scan_en]]
  }
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER) parasitics [expr {$parasitics ? "extracted" : "none"}]"
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 5 -sort_by_slack]
  foreach path $paths {
    puts $report [format "%s %8.3f  %s -> %s  (any)" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set paths [find_timing_paths -path_delay $kind -through $boundary -group_path_count 5 -sort_by_slack]
  foreach path $paths {
    puts $report [format "%s %8.3f  %s -> %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
foreach kind {max min} {
  report_checks -path_delay $kind -sort_by_slack -group_path_count 1 -format full_clock_expanded -digits 3 >> $::env(REPORT)
  report_checks -path_delay $kind -through $boundary -format full_clock_expanded -digits 3 >> $::env(REPORT)
  if {"scan_en" in $groups} {
    report_checks -path_delay $kind -from [get_ports scan_en] -format full_clock_expanded -digits 3 >> $::env(REPORT)
  }
}

# Mean clock arrival by level, midway between early and late, as the port
# budgets count it: the top's registers and each lane's
if {$parasitics} {
  foreach clock [all_clocks] {
    set times {}
    dict for {corner pins} [::clock_arrival::sinks [get_name $clock]] {
      dict for {pin time} $pins {
        set name [get_full_name $pin]
        set level [expr {[lindex [split $name /] 0] in $lanes ? [lindex [split $name /] 0] : "top"}]
        dict lappend times $level $time
      }
    }
    dict for {level values} $times {
      puts [format "clock %-8s %-8s registers %6d mean_ns %.3f" [get_name $clock] $level [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}

# Setup is judged at the slow corner only, hold at every corner.
set failed 0
puts [format "%-6s %-5s %-9s %10s %10s" mode corner paths setup_ns hold_ns]
foreach group $groups {
  set setup [dict get $figures max $group]
  set hold [dict get $figures min $group]
  if {$setup eq "" || $hold eq ""} {
    puts "flat timing: no $group path found"
    set failed 1
    continue
  }
  puts [format "%-6s %-5s %-9s %10.3f %10.3f" $::env(MODE) $::env(CORNER) $group $setup $hold]
  if {($::env(CORNER) eq "slow" && $setup < 0) || $hold < 0} {
    set failed 1
  }
}
if {$parasitics && $unannotated > 0} {
  puts "flat timing: $unannotated drivers have no parasitics"
  set failed 1
}
if {!$parasitics} {
  puts "flat timing: no parasitics, wires are ideal"
  if {!$development} {
    set failed 1
  }
}
puts "flat timing $::env(MODE) $::env(CORNER): [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
