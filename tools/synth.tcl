# gatesyn script: one level, flat inside, on the approved cells

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries
# The standard cells come first because the first library sets the units.
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF) $::env(STDCELL_LEF) {*}$::env(MACRO_LEFS)

# Cell list
# Scan flops are barred as well: layout swaps every flop for its scan twin after the floorplan.
set barred {}
set list [open $::env(DONT_USE) r]
foreach cell [split [read $list] "\n"] {
    if {$cell ne ""} {
        lappend barred $cell
    }
}
close $list
set_dont_use [concat $barred {sg13g2_sdf*}]

# Hierarchy
# The breakdown by unit keeps every module, so nothing is optimized across their borders. Its
# figures are therefore not those of the release netlist, which is flat.
if {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY) ne ""} {
    set_keep_hierarchy -all
}

# Sources
set options [list -top $design]
foreach parameter $::env(PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Registers
if {$::env(RESETS) ne ""} {
    set_reset_inputs $::env(RESETS)
}
# Keep every register of the text under its name, with the value it holds, so that sign-off can
# pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Synthesis
# High effort also builds at medium and keeps the better: 2% less lane area and 0.17 ns
# better estimated slack than medium on the 1.1 lane, for a minute more.
set draws {}
if {[info exists ::env(DRAWS)] && $::env(DRAWS) ne "" && $::env(DRAWS) > 1} {
    set draws [list -tries $::env(DRAWS)]
}
synthesize -effort high {*}$draws -stages $out/stages
write_netlist $out/$design.v

# Reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_checks -path_count 2000 -format end > $out/reports/endpoints.txt
report_check_types > $out/reports/limits.txt
write_register_record $out/reports/registers.tsv
