# Routing of the changed nets alone, every other wire held
#
# A scratch session from the connected DEF. Every routed net that the change
# leaves alone becomes a special net whose shapes are its wires, so the
# router sees them as fixed metal and routes only the nets without wires.
# The changed nets' wiring and the taps are then taken from this DEF into
# the stepping's.

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

set listing [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $listing]] \n]
close $listing
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wires"
  }
}

# Held nets: wires become special wires of the same shapes. DEF writes a
# special wire as a centre line with a width, so an odd side grows by one
# database unit; only this session sees that.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set x_high [$shape xMax]
      set y_high [$shape yMax]
      if {($x_high - [$shape xMin]) % 2} {
        incr x_high
      }
      if {($y_high - [$shape yMin]) % 2} {
        incr y_high
      }
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_high $y_high NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held with $shapes shapes; nets to route: [llength $changed]"

# Taps: the new pin and the nearest old pin of a held net on a net of their
# own, routed here and added to the held net's wires in the stepping's DEF
set listing [open $::env(TAPS)]
set taps [split [string trim [read $listing]] \n]
close $listing
set index 0
foreach tap $taps {
  lassign [split $tap " "] net_name inst_name pin nearest_name nearest_pin
  set tap_net [odb::dbNet_create $block tap_$index]
  foreach {name pin_name} [list $inst_name $pin $nearest_name $nearest_pin] {
    set iterm [[$block findInst $name] findITerm $pin_name]
    if {[[$iterm getNet] getName] ne $net_name} {
      error "$name/$pin_name is not on $net_name"
    }
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend changed tap_$index
  incr index
}

# Routing of the changed nets on the stepping's layers
set_routing_layers -signal $::env(ECO_LAYERS)
set bottom [lindex [split $::env(ECO_LAYERS) -] 0]
set top [lindex [split $::env(ECO_LAYERS) -] end]
global_route -congestion_report_file $reports/congestion.rpt -verbose
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

foreach name $changed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "changed net $name was not routed"
  }
}
write_def $::env(OUTPUT_DEF)
