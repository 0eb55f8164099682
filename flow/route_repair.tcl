# Repair of the routed design on extracted parasitics, as an ECO round

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc worst_slacks {} {
  set worst {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      lappend worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    }
  }
  tcl::mathfunc::min {*}$worst
}

set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$top_layer $::env(ROUTE_ADJUST_UPPER)

# The database is written before each extraction, which drops the
# router's patches
proc save {} {
  write_db $::env(OUTPUT_DB)
  write_def $::env(OUTPUT_DEF)
}

save
extract $reports/before.spef
timing_summary $reports/before.rpt
path_reports $reports before

# ECO rounds
# Each round repairs on the extracted wires, places the new cells, routes
# the nets that changed and extracts again. A round starts only while some
# check fails.
set round 0
while {[worst_slacks] < 0 && $round < $::env(REPAIR_ROUNDS)} {
  incr round
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -setup_margin $::env(ROUTED_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc_$round.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
  puts "Repair round $round added [expr {[llength [$block getInsts]] - $before}] cells"
  save
  extract $reports/round_$round.spef
  timing_summary $reports/round_$round.rpt
}
puts "ECO rounds: $round"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"
