# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] common.tcl]

open_stage 4_spares

proc port_net {name} {
  set term [[block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $term connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

proc is_excluded {name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock port behind a register clock pin, through clock gates and buffers
proc clock_root {iterm} {
  global clock_gates
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] in $clock_gates} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return "logic:[$inst getName]"
    }
    set iterm [lindex $inputs 0]
  }
  return "none"
}

# Cells left with no load once a port is taken off them, back to the tie
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Registers by clock
set twins [dict values $scan_twins]
set domains [dict create]
set unchained {}
foreach inst [insts_of $twins] {
  if {[is_excluded [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    lappend unchained "[$inst getName] $root"
    continue
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [um [$box xCenter]] [um [$box yCenter]]]
}
if {[llength $unchained] > 0} {
  puts [join $unchained \n]
  error "[llength $unchained] scan registers on no listed clock"
}

# Each clock's registers are cut into strips west to east, one chain a strip,
# and each strip is walked north to south in bands of alternating direction.
proc order_strip {flops band_size} {
  set flops [lsort -real -decreasing -index 2 $flops]
  set ordered {}
  set forward 1
  for {set start 0} {$start < [llength $flops]} {incr start $band_size} {
    set band [lrange $flops $start [expr {$start + $band_size - 1}]]
    if {$forward} {
      lappend ordered {*}[lsort -real -increasing -index 1 $band]
    } else {
      lappend ordered {*}[lsort -real -decreasing -index 1 $band]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

set chains {}
dict for {root bits} $scan_chains {
  if {![dict exists $domains $root]} {
    continue
  }
  set flops [lsort -real -increasing -index 1 [dict get $domains $root]]
  set count [llength $flops]
  set per_chain [expr {int(ceil(double($count) / [llength $bits]))}]
  if {$per_chain > $scan_max_length} {
    error "$count registers on $root need chains of $per_chain, over $scan_max_length"
  }
  set band_size [expr {max(4, int(sqrt($per_chain)))}]
  set index 0
  foreach bit $bits {
    set strip [lrange $flops $index [expr {$index + $per_chain - 1}]]
    incr index $per_chain
    set members {}
    foreach flop [order_strip $strip $band_size] {
      lappend members [lindex $flop 0]
    }
    lappend chains [list $bit $root $members]
  }
}

# A synchronizer's second stage follows its first, so no chain ends on a first
# stage and the first stage drives nothing but its own second stage.
proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set moved 0
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  set members [lindex $chains $chain_index 2]
  foreach inst $members {
    if {![string match $sync_first_stage [$inst getName]]} {
      continue
    }
    set second [second_stage $inst]
    if {$second eq "NULL"} {
      error "synchronizer stage [$inst getName] drives no register"
    }
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set list [lindex $chains $other 2]
      set position [lsearch -exact $list $second]
      if {$position >= 0} {
        lset chains $other 2 [lreplace $list $position $position]
      }
    }
    set members [lindex $chains $chain_index 2]
    set position [lsearch -exact $members $inst]
    lset chains $chain_index 2 [linsert $members [expr {$position + 1}] $second]
    incr moved
  }
}

# Wiring
set buffer_master [[ord::get_db] findMaster [dict get $scan_out_buffer cell]]
set core [[block] getCoreArea]
set out [open $reports/5_scan_chains.txt w]
foreach chain $chains {
  lassign $chain bit root members
  if {[llength $members] == 0} {
    continue
  }
  if {[llength $members] > $scan_max_length} {
    error "chain $bit holds [llength $members] registers"
  }
  set net [port_net ${scan_in_port}\[$bit\]]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [output_net $inst Q]
  }

  set out_term [[block] findBTerm ${scan_out_port}\[$bit\]]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    remove_unloaded $old
  }

  # The port leaves through a buffer beside its pin, because the wire
  # outside runs to the far side of the die. Repair only sees the port's
  # nominal load, so the buffer is kept out of its reach.
  set buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$bit]
  [$buffer findITerm [dict get $scan_out_buffer input]] connect $net
  set port_net [odb::dbNet_create [block] scan_out_net_$bit]
  [$buffer findITerm [dict get $scan_out_buffer output]] connect $port_net
  $out_term connect $port_net
  set pin [$out_term getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1

  puts $out "chain $bit clock $root length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
puts $out "synchronizer_pairs $moved"
close $out
puts [read [open $reports/5_scan_chains.txt]]

save_stage 5_scan_stitch
