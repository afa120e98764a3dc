# Metal-only ECO: a change mapped onto spare cells of a routed release database

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
# Every parasitic corner is extracted, since the views of a changed lane need
# the typical one too. Timing is judged at the repair corners.
set corners [dict keys $parasitic_corners]
define_corners {*}$corners
foreach corner $corners {
  read_libraries $corner $corner
}

# Outputs of an earlier run go first
if {[file normalize $::env(START_DB)] eq [file normalize $results/final.odb]} {
  error "the ECO would write over its starting database $::env(START_DB)"
}
file delete $results/final.odb $results/final.def $results/final.v \
  {*}[lmap corner $corners {file join $results final_$corner.spef}]

read_db $::env(START_DB)
read_constraints
set_routing_layers -signal [join $route_layers -]
set_propagated_clock [all_clocks]

# Cells as released, to hold the ECO to metal
set released [dict create]
foreach inst [[block] getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set net_pins [dict create]
foreach net [[block] getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Change description
# cell NAME MASTER PIN=NET ...   a new cell, mapped onto a free spare
# connect INSTANCE/PIN NET       an existing pin moved to a net
# A net is new:NAME (created here), pin:INSTANCE/PIN (the net on that pin
# now), port:NAME, or the NAME of a net created earlier in the change.
set file [open $::env(ECO_CHANGE)]
set changes {}
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line ne ""} {
    lappend changes $line
  }
}
close $file

proc find_iterm {reference} {
  set slash [string last / $reference]
  set inst [[block] findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance in '$reference'"
  }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin in '$reference'"
  }
  return $iterm
}

set created [dict create]
proc resolve_net {reference} {
  global created
  switch -glob -- $reference {
    new:* {
      set name [string range $reference 4 end]
      if {[[block] findNet $name] ne "NULL"} {
        error "net $name exists already"
      }
      set net [odb::dbNet_create [block] $name]
      dict set created $name $net
      return $net
    }
    pin:* {
      set net [[find_iterm [string range $reference 4 end]] getNet]
      if {$net eq "NULL"} {
        error "nothing is connected at $reference"
      }
      return $net
    }
    port:* {
      set term [[block] findBTerm [string range $reference 5 end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "no port net $reference"
      }
      return [$term getNet]
    }
    default {
      if {![dict exists $created $reference]} {
        error "net $reference is used before the change creates it"
      }
      return [dict get $created $reference]
    }
  }
}

# A spare is free while every input sits on one of its island's ties and no
# output is connected
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match *_low [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc net_centre {nets} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      if {$found} {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Mapping and connection
# The router's incremental mode starts ahead of the edits, so that it sees
# every net that they change.
global_route -start_incremental
set used [dict create]
set mapped {}
set freed_ties [dict create]
set moved_pins {}
foreach line $changes {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master
      set pins {}
      set known {}
      foreach assignment [lrange $words 3 end] {
        lassign [split $assignment =] pin reference
        lappend pins $pin $reference
        if {![string match new:* $reference]} {
          lappend known [resolve_net $reference]
        }
      }
      set centre [net_centre $known]
      if {[llength $centre] == 0} {
        error "cell $name has no placed net to go near"
      }
      lassign $centre cx cy
      set best {}
      foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match $spare_prefix* [$inst getName]]
            || [dict exists $used [$inst getName]] || ![spare_is_free $inst]} {
          continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot([$box xCenter] - $cx, [$box yCenter] - $cy)}]
        if {[llength $best] == 0 || $distance < [lindex $best 1]} {
          set best [list $inst $distance]
        }
      }
      if {[llength $best] == 0} {
        error "no free spare $master for $name"
      }
      set spare [lindex $best 0]
      dict set used [$spare getName] $name
      $spare setDoNotTouch 0
      foreach {pin reference} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
          error "$master has no pin $pin"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          $old setDoNotTouch 0
          dict set freed_ties [$old getName] $old
          $iterm disconnect
        }
        $iterm connect [resolve_net $reference]
      }
      $spare setDoNotTouch 1
      lappend mapped [list $name $spare [um [lindex $best 1]]]
      puts "cell $name: [$spare getName] ($master), [format %.1f [um [lindex $best 1]]] um from its nets"
    }
    connect {
      lassign $words - reference target
      set iterm [find_iterm $reference]
      set net [resolve_net $target]
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $touch
      lappend moved_pins $reference
    }
    default {
      error "cannot read change line '$line'"
    }
  }
}
dict for {name net} $freed_ties {
  $net setDoNotTouch 1
}

# Drivers, loads and fanout of every net that the change touched
# The freed tie nets are left out of the driver rule, since they lose the
# loads that the mapped spares took away.
set touched [dict create]
set net_faults {}
foreach net [[block] getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq $pins} {
    continue
  }
  dict set touched $name $net
  if {[$net isSpecial]} {
    continue
  }
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  foreach bterm [$net getBTerms] {
    switch -- [$bterm getIoType] {
      INPUT {incr drivers}
      OUTPUT {incr loads}
    }
  }
  if {$loads > $max_fanout} {
    lappend net_faults "net $name has $loads loads, over the limit of $max_fanout"
  }
  if {[dict exists $freed_ties $name]} {
    continue
  }
  if {$drivers != 1} {
    lappend net_faults "net $name has $drivers drivers"
  }
  if {$loads == 0} {
    lappend net_faults "net $name has no load"
  }
}
if {[llength $net_faults] > 0} {
  error "the change leaves faults on its nets: [join $net_faults {; }]"
}
puts "[llength $mapped] cells mapped onto spares, [llength $moved_pins] pins moved, [dict size $touched] nets touched"

# Routing of the touched nets
# Their old wires go, tie nets included, whose wires still reach the freed
# pins. The metal fill goes too, so that the new wires find room, and comes
# back after them.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt
foreach fill [[block] getFills] {
  odb::dbFill_destroy $fill
}
set_thread_count [expr {min($route_threads, $::env(THREADS))}]
detailed_route -output_drc $reports/metal_eco_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
fill_metal
global_connect

# Nothing but metal may have changed
set faults {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    lappend faults "added $name"
    continue
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {$now ne [dict get $released $name]} {
    lappend faults "changed $name: [dict get $released $name] -> $now"
  }
  dict unset released $name
}
dict for {name entry} $released {
  lappend faults "removed $name"
}

# Checks and timing
set antennas [check_antennas -report_file $reports/metal_eco_antenna.rpt]
drt::check_drc -output_file $reports/metal_eco_check.rpt
set file [open $reports/metal_eco_check.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set wiring [check_wiring]

extract_corners final $corners

set out [open $reports/metal_eco_paths.rpt w]
foreach entry $mapped {
  lassign $entry name spare distance
  foreach iterm [$spare getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set pin [get_pins [$iterm getName]]
      foreach corner $repair_corners {
        puts $out "# $name ([$spare getName]) at $corner"
        with_output_to_variable text {
          report_checks -through $pin -path_delay min_max -scene $corner -format full_clock_expanded -digits 3
        }
        puts $out $text
      }
    }
  }
}
close $out

set out [open $reports/metal_eco.txt w]
foreach entry $mapped {
  lassign $entry name spare distance
  set box [$spare getBBox]
  puts $out [format "cell %-16s %-28s %-18s %8.1f %8.1f  %5.1f um from its nets" $name [$spare getName] \
    [[$spare getMaster] getName] [um [$box xMin]] [um [$box yMin]] $distance]
}
foreach reference $moved_pins {
  puts $out "moved_pin $reference"
}
foreach name [lsort [dict keys $touched]] {
  puts $out "rerouted $name"
}
foreach fault $faults {
  puts $out "placement_fault $fault"
}
set slack [dict create]
foreach corner $repair_corners {
  dict set slack setup $corner [worst_slack -max -scene $corner]
  dict set slack hold $corner [worst_slack -min -scene $corner]
  puts $out "setup_wns_${corner}_ns [format %.3f [dict get $slack setup $corner]]"
  puts $out "hold_wns_${corner}_ns [format %.3f [dict get $slack hold $corner]]"
}
puts $out "cells_mapped [llength $mapped]"
puts $out "nets_touched [dict size $touched]"
puts $out "instances_changed [llength $faults]"
puts $out "antenna_violations $antennas"
puts $out "drc_markers $markers"
puts $out "wiring_faults $wiring"
close $out
puts [read [open $reports/metal_eco.txt]]

# Verdict, then the outputs
# A failed run must leave no final database behind, or the next make would
# take the stage as done, so the extracted parasitics go as well.
set verdict {}
if {[llength $faults] + $antennas + $markers + $wiring > 0} {
  lappend verdict "[llength $faults] instances changed, $antennas antenna violations, $markers DRC markers\
    and $wiring wiring faults"
}
foreach check {setup hold} {
  foreach corner $repair_corners {
    if {[dict get $slack $check $corner] < 0} {
      lappend verdict "$check slack [format %.3f [dict get $slack $check $corner]] ns at $corner"
    }
  }
}
if {[llength $verdict] > 0} {
  foreach corner $corners {
    file delete $results/final_$corner.spef
  }
  error "the metal-only ECO failed: [join $verdict {; }]"
}
save_stage final -def -verilog
