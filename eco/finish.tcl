# Fill, checks of the routed ECO, its changes against the base and its hand-off files

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir reports.tcl]
source [file join [file dirname [info script]] changes.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

utilization_report $reports/utilization.rpt
report_design_area > $reports/area.rpt

# Changes against the base's routed database, fill aside
set changes [count_changes [read_cell_table $::env(BASE_CELLS)]]
set summary [open $reports/changes.rpt w]
puts $summary [change_summary $changes]
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    puts $summary "$kind $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
  }
}
close $summary
puts [change_summary $changes]

# Fill
# Plain fill cells only, as in the base: IHP's decap cells break rule M1.b
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Routed design
drt::check_drc -output_file $reports/drc.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"
report_wire_length -summary -detailed_route > $reports/wire.rpt

# Database and DEF come before extraction, which drops the router's patches
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_NETLIST)

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
