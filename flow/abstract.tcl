# Lane abstract for the top

source [file join [file dirname [info script]] common.tcl]

open_stage $::env(VIEW_STAGE)

# Every used layer is blocked over the whole lane, TopMetal1 too. The top must
# route over the lane on TopMetal1 between the supply straps, so that layer's
# blockage is cut back to the straps themselves.
set views $::env(VIEWS_DIR)
file mkdir $views
set staging $views/$design.full.lef
write_abstract_lef -bloat_occupied_layers $staging

set strap_layer [dict get $top_straps layer]
set straps {}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
        continue
      }
      lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

set file [open $staging]
set text [read $file]
close $file
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  error "no blockages in the abstract"
}
set pins [string range $text 0 $obs_start]
set blockages [string range $text [expr {$obs_start + 1}] end]
set pattern "(\n *LAYER $strap_layer ;\n)( *RECT \[^\n\]*\n)"
if {![regsub $pattern $blockages "\\1[join $straps \n]\n" blockages]} {
  error "no $strap_layer blockage in the abstract"
}
set text $pins$blockages
set file [open $views/$design.lef w]
puts -nonewline $file $text
close $file
file delete $staging
puts "abstract: [llength $straps] $strap_layer straps"
