# Drivers without parasitics whose nets have a load
# A driver whose net has no load has no wire to annotate, such as a lane
# output that the top leaves open, so it is not counted.
proc loaded_unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "cannot read the parasitic annotation report"
  }
  set found {}
  set in_list 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set in_list 1
      continue
    }
    if {[regexp {^Found } $line]} {
      set in_list 0
      continue
    }
    set name [string trim $line]
    if {!$in_list || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"]] > 0} {
      lappend found $name
    }
  }
  return $found
}
