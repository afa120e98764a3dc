# Functional ECO of the released, routed and filled lane: the changed netlist goes in, start cells stay

source [file join [file dirname [info script]] common.tcl]
source $::env(NETLIST_CHANGE_HOOK)

set ::clock_tree_built 1
read_libraries slow
read_db $::env(START_DB)
read_constraints
set_routing_layers -signal [join $route_layers -]
set_propagated_clock [all_clocks]

proc signal_nets {} {
  return [lmap net [[block] getNets] {
    expr {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]}
  }]
}

proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] {$iterm getName}] [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# Start state
set start_cells [dict create]
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [signal_nets] {
  dict set start_pins [$net getName] [net_pins $net]
}
write_verilog $results/start.v

# Target netlist: the new synthesis with the released scan chains
set twin_options {}
foreach {flop scan} $scan_twins {
  lappend twin_options --twin $flop $scan
}
exec $::env(PYTHON) scripts/eco_target.py $results/start.v $::env(ECO_NETLIST) {*}$twin_options \
  --chains [llength [dict get $scan_chains clk]] --scan-enable $scan_enable \
  --out $results/target.v --report $reports/eco_target.txt --order $results/target_chains.txt

# Netlist change
remove_fillers
global_route -start_incremental
change_netlist $results/target.v $design
eliminate_dead_logic

# Buffers that now drive nothing, such as the input buffers of pins that the
# new logic no longer reads, go too. Extraction would leave them without
# parasitics.
set unloaded 1
while {$unloaded > 0} {
  set unloaded 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr unloaded
    }
  }
}
read_constraints
set_propagated_clock [all_clocks]

set added {}
set removed {}
set present [dict create]
foreach inst [[block] getInsts] {
  dict set present [$inst getName] 1
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $present $name] && ![string match FILLER_* $name]} {
    lappend removed [list $name [lindex $entry 0]]
  }
}

# Places for the new cells. Start cells are locked, so that neither placer
# moves one whose wiring would then be lost. The netlist change puts new
# cells beside their logic, where the rows are full, so the global placer
# first spreads them thinly over the free room around it, which keeps the
# new wires out of the routing that is already there.
set change_density 0.35
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -routability_driven -density $change_density
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# New flops join the chain of the nearest flop, ahead of it
set chain_of [dict create]
set length {}
set file [open $results/target_chains.txt]
set index 0
foreach line [split [string trim [read $file]] \n] {
  foreach name $line {
    dict set chain_of $name $index
  }
  lappend length [llength $line]
  incr index
}
close $file

proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

set new_flops [lmap inst $added {
  expr {[[$inst getMaster] getName] in [dict values $scan_twins] ? $inst : [continue]}
}]
set stitched {}
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set nearest ""
  set best 0
  foreach inst [[block] getInsts] {
    set name [plain_name $inst]
    if {![dict exists $chain_of $name] || [lindex $length [dict get $chain_of $name]] >= $scan_max_length} {
      continue
    }
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set chain [dict get $chain_of [plain_name $nearest]]
  set previous [[$nearest findITerm SCD] getNet]
  set output [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect $previous
  [$nearest findITerm SCD] disconnect
  [$nearest findITerm SCD] connect $output
  dict set chain_of [plain_name $flop] $chain
  lset length $chain [expr {[lindex $length $chain] + 1}]
  lappend stitched "[plain_name $flop] chain $chain ahead of [plain_name $nearest] [format %.1f [um $best]] um"
}

# The netlist change hangs new flops on the leaf of their neighbours, but
# every leaf already drives as many sinks as the fanout limit allows. A new
# flop on a full leaf moves to the nearest leaf of the same clock with room.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] $net]
    }
  }
  return {}
}

set moved_clocks {}
foreach flop $new_flops {
  lassign [clock_leaf $flop] driver net
  if {$driver eq "" || [llength [$net getITerms]] - 1 <= $max_fanout} {
    continue
  }
  lassign [$flop getLocation] x y
  set nearest ""
  set best 0
  foreach leaf [[block] getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]] || $leaf eq $driver} {
      continue
    }
    set output [[$leaf findITerm X] getNet]
    set input [[$leaf findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [llength [$output getITerms]] - 1 >= $max_fanout} {
      continue
    }
    if {[string range [$leaf getName] [string last _ [$leaf getName]] end] ne
        [string range [$driver getName] [string last _ [$driver getName]] end]} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no clock leaf with room for [plain_name $flop]"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect [[$nearest findITerm X] getNet]
  lappend moved_clocks "[plain_name $flop] from [$driver getName] to [$nearest getName] [format %.1f [um $best]] um"
}

# Fill goes back into the free rows before routing.
filler_placement $fill_cells
global_connect

# Nets whose pins changed, or that reach a new cell, are routed again.
set touched [dict create]
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/congestion_change.rpt

# The old metal fill would stand in the way of the new wires.
foreach fill [[block] getFills] {
  odb::dbFill_destroy $fill
}
detailed_route -output_drc $reports/change_drc.rpt -verbose 1
fill_metal

# Checks and figures
set antennas [check_antennas -report_file $reports/change_antenna.rpt]
drt::check_drc -output_file $reports/change_check.rpt
set file [open $reports/change_check.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set faults [check_wiring]

set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
}
set fill_removed 0
dict for {name entry} $start_cells {
  if {[string match FILLER_* $name] && [[block] findInst $name] eq "NULL"} {
    incr fill_removed
  }
}

set out [open $reports/change.txt w]
puts $out "cells_added [llength $added]"
puts $out "cells_removed [llength $removed]"
puts $out "fill_cells_removed $fill_removed"
puts $out "start_cells_moved $moved"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "antenna_violations $antennas"
puts $out "drc_markers $markers"
puts $out "wiring_faults $faults"
foreach inst $added {
  puts $out "added [plain_name $inst] [[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $out "removed [string map {\\[ [ \\] ]} [lindex $entry 0]] [lindex $entry 1]"
}
foreach line $stitched {
  puts $out "stitched $line"
}
foreach line $moved_clocks {
  puts $out "clock $line"
}
foreach name [lsort $rerouted] {
  puts $out "rerouted $name"
}
close $out

save_stage filled -verilog
if {$moved > 0 || $antennas + $markers + $faults > 0} {
  error "the change moved $moved start cells and left $antennas antenna violations, $markers DRC markers and $faults wiring faults"
}
