# Synthesis of seamark_dhc with gatesyn; settings come from the make include

set_thread_count $env(SYNTH_THREADS)

# Libraries, slow corner, SRAM last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# Registers pair one for one with the RTL for the register-level check, and
# never hold their complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_retiming -off

read_rtl -top $env(DESIGN) -parameter GRAY_BINS=$env(GRAY_BINS) {*}$env(RTL_SOURCES)
link_design
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# One tie cell for each scan output, which stitching replaces by a chain end
set_tie_cells -per_port

# The stages guide the equivalence check
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_REPORTS)/stages

report_results > $env(SYNTH_REPORTS)/results.rpt
report_cell_usage -flat > $env(SYNTH_REPORTS)/cells.rpt
report_design_area > $env(SYNTH_REPORTS)/area.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/timing.rpt
write_netlist $env(SYNTH_NETLIST)

# Cell counts: logic leaves out buffers, ties and macros
set counts [dict create all 0 all_area 0.0 logic 0 logic_area 0.0 buffers 0 ties 0 macros 0 macro_area 0.0 registers 0 clock_gates 0]
set report [open $env(SYNTH_REPORTS)/cells.rpt]
foreach line [split [read $report] \n] {
  if {[scan $line "%d %f %s" count area cell] != 3} continue
  if {[string match "*cells" $line]} continue
  dict incr counts all $count
  dict set counts all_area [expr {[dict get $counts all_area] + $area}]
  if {[string match RM_* $cell]} {
    dict incr counts macros $count
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
  } elseif {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
    dict incr counts buffers $count
  } elseif {[string match sg13g2_tie* $cell]} {
    dict incr counts ties $count
  } else {
    dict incr counts logic $count
    dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
    if {[regexp {^sg13g2_(s?dfr|sdfbb)} $cell]} { dict incr counts registers $count }
    if {$cell eq $env(CLOCK_GATE_CELL)} { dict incr counts clock_gates $count }
  }
}
close $report
set summary [open $env(SYNTH_REPORTS)/counts.rpt w]
dict for {name value} $counts {
  puts $summary [format "%-12s %.0f" $name $value]
}
close $summary
