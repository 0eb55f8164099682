# Global routing, repair on global routes, antenna repair and detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

# Overflow on the congestion map stops the stage, because detailed routing
# starts only from a clean global route. A few edges left over after the
# router's extra iterations (one track each at a stack corner, for example)
# are relieved by spreading the cells around them, at most twice. A revision
# may let up to ROUTE_OVERFLOW_LIMIT edges through without spreading, where
# its run record shows that detailed routing closes them.
proc overflow_boxes {report} {
  set boxes {}
  if {[file exists $report]} {
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read_file $report]] {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  return $boxes
}

proc spread_cells {boxes} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach $::env(SPREAD_REACH)
  set spread {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [$inst isPad]} continue
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x > $x1 - $reach && $x < $x2 + $reach && $y > $y1 - $reach && $y < $y2 + $reach} {
        lappend spread $inst
        break
      }
    }
  }
  foreach inst $spread {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $spread {
    dpl::set_padding_inst $inst 0 0
  }
  check_placement -verbose
  puts "Spread [llength $spread] cells around [llength $boxes] overflowing gcell edges"
}

proc global_route_clean {report} {
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $report
    global_route -congestion_report_file $report -verbose
    set boxes [overflow_boxes $report]
    if {![llength $boxes]} return
    if {[llength $boxes] <= $::env(ROUTE_OVERFLOW_LIMIT)} {
      puts "Overflow accepted for detailed routing: [llength $boxes] gcell edges, at most $::env(ROUTE_OVERFLOW_LIMIT) (see $report)"
      return
    }
    if {$attempt == 2 || [llength $boxes] > $::env(SPREAD_LIMIT)} {
      error "global route overflows in [llength $boxes] gcell edges (see $report)"
    }
    spread_cells $boxes
  }
}

# Layer capacity
# Metal2 and Metal3 carry most pin access in the channels, so global
# routing leaves them the larger share of their tracks for detailed routing.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$top_layer $::env(ROUTE_ADJUST_UPPER)

# Global route
global_route_clean $reports/congestion.rpt
estimate_parasitics -global_routing
report_wire_length -summary -global_route > $reports/global_wire.rpt
timing_summary $reports/global.rpt
path_reports $reports global

# Repair on global routes
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route_clean $reports/congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary $reports/global_repair.rpt
set worst [expr {[sta::worst_slack -max] * 1e9}]
if {$worst < -$::env(ROUTE_SETUP_LIMIT)} {
  error [format "setup misses by %.3f ns on global routes; detailed routing would not close it" [expr {-$worst}]]
}

# Antennas
# The SRAMs' views carry antenna areas, so their pins are checked with the
# rest. The margin covers what the detailed route adds to each net.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_route_clean $reports/congestion_antenna.rpt
check_antennas -report_file $reports/antenna_global.rpt

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
report_wire_length -summary -detailed_route > $reports/wire.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations after detailed route: $antennas"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
