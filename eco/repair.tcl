# Repair of the routed ECO on extracted parasitics, in rounds while a check fails

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir reports.tcl]
source [file join [file dirname [info script]] changes.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc worst_slack {sides} {
  set worst {}
  foreach scene [sta::scenes] {
    foreach side $sides {
      lappend worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    }
  }
  tcl::mathfunc::min {*}$worst
}

# The database is written before each extraction, which drops the
# router's patches
proc save {} {
  write_db $::env(OUTPUT_DB)
  write_def $::env(OUTPUT_DEF)
}

hold_clock_network
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$top_layer $::env(ROUTE_ADJUST_UPPER)

save
extract $reports/before.spef
timing_summary $reports/before.rpt
path_reports $reports before

# ECO rounds
# Setup repair changes only cells on failing paths, removes no buffer and
# moves no other cell. Hold is repaired only where it fails, because its
# margin would pad the base's own paths, which meet hold narrowly at the
# fast corner. The new and resized cells are legalized with the rest
# locked, and their nets are routed again.
set round 0
while {[worst_slack {max min}] < 0 && $round < $::env(REPAIR_ROUNDS)} {
  incr round
  write_cell_table $reports/round_$round.tsv
  set before [read_cell_table $reports/round_$round.tsv]
  global_route -start_incremental
  repair_design
  repair_timing -setup -few_cells -skip_pin_swap -skip_cell_moves -skip_buffer_removal -skip_last_gasp -setup_margin $::env(ROUTED_SETUP_MARGIN)
  if {[worst_slack min] < 0} {
    repair_timing -hold -skip_last_gasp -hold_margin $::env(ROUTED_HOLD_MARGIN)
  }
  set changed [changed_cells $before]
  legalize_changed $changed
  set rerouted [unroute [dict keys $changed] {}]
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc_$round.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
  puts "Repair round $round changed [dict size $changed] cells and routed $rerouted nets again"
  save
  extract $reports/round_$round.spef
  timing_summary $reports/round_$round.rpt
}
puts "ECO rounds: $round"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"
