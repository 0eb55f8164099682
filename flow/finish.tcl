# Fill, checks of the routed design, final timing at both corners and the hand-off files

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# Utilization is counted before fill
utilization_report $reports/utilization.rpt
report_design_area > $reports/area.rpt

# Fill
# Plain fill cells only: IHP's decap cells break rule M1.b next to the
# routed Metal1. Fill leaves out the placement's density blockages; with
# FILL_SOFT_BLOCKAGES at 1 they go first, because a fill cell of one site
# left between two of them breaks the minimum pSD area.
if {$::env(FILL_SOFT_BLOCKAGES)} {
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "Density blockages removed before fill: $removed"
}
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

# Extracted timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
read_spef $::env(OUTPUT_SPEF)
timing_summary $reports/timing.rpt
path_reports $reports final
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3 > $reports/clock_skew_$corner.rpt
}
report_clock_latency -digits 3 > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
