# Checks of the routed stepping, timing at both corners and its hand-off files

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir reports.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Fill stays as the grade placed it, since no cell moves
utilization_report $reports/utilization.rpt
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Routed design
drt::check_drc -output_file $reports/drc.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"
if {$antennas} {
  error "$antennas antenna violations on the stepping"
}

# Cells against the grade's final DEF: names, masters and places
set start [open $::env(START_DEF)]
set text [read $start]
close $start
set section [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
set start_cells [dict create]
foreach {-> name master place} [regexp -all -inline -line {^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+ -?\d+) \)} $section] {
  dict set start_cells $name [list $master $place]
}
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master place
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$place ne [join [$inst getLocation]]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
set summary [open $reports/changes.rpt w]
puts $summary "cells added $added, removed $removed, resized $resized, moved $moved against the grade"
close $summary
if {$added || $removed || $resized || $moved} {
  error "the stepping changed cells: added $added, removed $removed, resized $resized, moved $moved"
}

# Database and DEF come before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)

# Extracted timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
timing_summary $reports/timing.rpt
path_reports $reports final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
