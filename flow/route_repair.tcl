# Repair of the routed design on extracted parasitics, as an ECO round

set ::clock_tree_built 1
set ::flow_dir [file dirname [info script]]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

# With REPAIR_CAP_SCALE set, each corner is timed on the extraction with its
# capacitance scaled (slow, then fast), as sign-off and the hand-off views
# scale it; otherwise on the extraction as it is
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {[llength $::env(REPAIR_CAP_SCALE)]} {
    foreach corner {slow fast} factor $::env(REPAIR_CAP_SCALE) {
      exec python3 [file join $::flow_dir handoff_spef.py] $spef [file rootname $spef]_$corner.spef \
        --factor $factor --rules $::env(RCX_RULES) --corner $corner
      read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
  } else {
    read_spef $spef
  }
}

proc worst_slack {side} {
  set worst {}
  foreach scene [sta::scenes] {
    lappend worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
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

# Ports let go for the electrical limits
# The functional constraints hold scan_en and test_mode at 0, so a net that
# only they drive carries no transition there and repair leaves it alone,
# but sign-off holds every net's slew and capacitance to the limits in every
# mode. The ports that REPAIR_LIVE_PORTS names are let go while the limits
# are checked and repaired, and held again for timing.
set live_ports [get_ports -quiet $::env(REPAIR_LIVE_PORTS)]
proc electrical_violations {} {
  foreach port $::live_ports {
    unset_case_analysis $port
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  foreach port $::live_ports {
    set_case_analysis 0 $port
  }
  return $count
}
proc repair_limits {} {
  foreach port $::live_ports {
    unset_case_analysis $port
  }
  repair_design
  foreach port $::live_ports {
    set_case_analysis 0 $port
  }
}
if {[llength $live_ports]} {
  puts "Electrical violations with [llength $live_ports] ports let go: [electrical_violations]"
}

# ECO rounds
# Each round repairs on the extracted wires, places the new cells, routes
# the nets that changed and extracts again. A round starts only while hold
# fails or setup is under ROUTED_SETUP_MARGIN, or, with ports let go, while
# a slew or capacitance limit fails.
set round 0
while {([worst_slack max] < $::env(ROUTED_SETUP_MARGIN) || [worst_slack min] < 0 ||
        ([llength $live_ports] && [electrical_violations] > 0)) && $round < $::env(REPAIR_ROUNDS)} {
  incr round
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_limits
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

# Antennas left by detailed routing
# A diode goes on each pin that still breaks a rule, and the router joins
# it. Port nets that PORT_NETS_FIXED holds are let go for this step alone,
# since a held net keeps its violation.
if {[check_antennas] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [llength [$net getBTerms]]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set before [llength [$block getInsts]]
  repair_antennas $::env(ANTENNA_DIODE)
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $reports/route_drc_antenna.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "Antenna repair added [expr {[llength [$block getInsts]] - $before}] diodes"
  save
  extract $reports/antenna.spef
  timing_summary $reports/antenna_timing.rpt
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations: $antennas"
