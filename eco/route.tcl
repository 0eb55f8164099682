# Routing of the nets that the pin move left without wires

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir reports.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "Signal nets without wires: $open_nets"

# Global route
# Guides are made for every net with the base's layer capacities; the
# detailed router keeps the sound wires already in the design and routes
# the rest.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$top_layer $::env(ROUTE_ADJUST_UPPER)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $reports/global.rpt
path_reports $reports global

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna violations after detailed route: $antennas"
report_wire_length -summary -detailed_route > $reports/wire.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
