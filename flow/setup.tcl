# Libraries, design and constraints for every layout stage

set_thread_count $::env(THREADS)

# Design and technology
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
}

# Corners: slow for setup, fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(INPUT_NETLIST)
  link_design $::env(DESIGN)
}

# A query in the constraints that finds nothing stops the flow, because the
# timer only warns and the path would go untimed.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::flow_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::flow_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename ::flow_$query $query
}

# Parasitics and layers
source $::env(RC_SETTINGS)
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}
set_dont_use $::env(DONT_USE)
