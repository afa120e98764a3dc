# Every flop to its scan twin, with the scan enable wired

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set db [ord::get_db]
set enable_term [[block] findBTerm $scan_enable]
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] $scan_enable]
  $enable_term connect $enable_net
}

# The reset registers stay plain flops because they never join a chain.
set swapped 0
set kept {}
foreach inst [insts_of [dict keys $scan_twins]] {
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  # odb only swaps masters with equal pins, so a new instance takes over the nets.
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set scan_inst [odb::dbInst_create [block] $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $enable_net
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  $scan_inst rename $name
  incr swapped
}

set out [open $reports/2_scan_swap.txt w]
puts $out "swapped_flops $swapped"
puts $out "plain_flops [llength $kept]"
foreach name $kept {
  puts $out "  $name"
}
puts $out "scan_cell_area_um2 [format %.0f [stdcell_area]]"
puts $out "utilization_pct [format %.2f [expr {100 * [stdcell_area] / [row_area]}]]"
close $out
puts [read [open $reports/2_scan_swap.txt]]

save_stage 2_scan_swap -def
