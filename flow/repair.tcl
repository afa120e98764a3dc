# Legal placement and repair at the slow corner, setup only

source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch

detailed_placement
estimate_parasitics -placement
repair_design

# Tied SRAM pins
# Repair gives every constant SRAM input a tie cell of its own (617 in a
# lane, mostly the BIST inputs). Neighbouring pins of one SRAM share a tie
# cell again, up to the fanout limit, and the spare ties go.
set spare_ties {}
set kept_ties {}
foreach sram [insts_of $srams] {
  set tied {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {$driver ne $sram && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend tied [list [[$driver getMaster] getName] $x $iterm $driver]
      }
    }
  }
  foreach master [lsort -unique [lmap entry $tied {lindex $entry 0}]] {
    set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $tied $master]]
    for {set first 0} {$first < [llength $pins]} {incr first $max_fanout} {
      set group [lrange $pins $first [expr {$first + $max_fanout - 1}]]
      set keeper [lindex $group 0 3]
      set net [[lindex $group 0 2] getNet]
      lappend kept_ties $keeper
      foreach entry [lrange $group 1 end] {
        set iterm [lindex $entry 2]
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        lappend spare_ties [lindex $entry 3]
        odb::dbNet_destroy $old_net
      }
    }
  }
}
foreach tie $spare_ties {
  odb::dbInst_destroy $tie
}
# Later repairs would split them again, so they are held.
foreach tie $kept_ties {
  set_dont_touch [get_cells [$tie getName]]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
puts "tied SRAM pins: [llength $kept_ties] tie cells serve them, [llength $spare_ties] spare ones removed"

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/placed_setup.rpt
report_tns -max -digits 3 >> $reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $reports/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt
timing_summary $reports/placed.txt
puts [read [open $reports/placed.txt]]

save_stage placed -def -verilog
