# Second stepping: the returning bus moves to the east end of the south edge

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir reports.tcl]
source [file join [file dirname [info script]] changes.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(REPORT_DIR)
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Base records
write_cell_table $reports/base_cells.tsv
set base_table [read_cell_table $reports/base_cells.tsv]
estimate_parasitics -placement
timing_summary $reports/base.rpt

hold_clock_network
remove_fillers

# Returning bus in the base, west to east
set bus {}
foreach bterm [$block getBTerms] {
  if {[string match dfr_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend bus [list [$box xMin] $bterm]
  }
}
set bus [lsort -integer -index 0 $bus]
set count [llength $bus]
set first_pin [lindex [[lindex $bus 0 1] getBPins] 0]
set pin_box [$first_pin getBBox]
set pin_layer [[[lindex [$first_pin getBoxes] 0] getTechLayer] getName]
set pin_size [list [expr {[$pin_box dx] / $dbu}] [expr {[$pin_box dy] / $dbu}]]
set pitch [expr {([lindex $bus end 0] - [lindex $bus 0 0]) / $dbu / ($count - 1)}]
foreach left [lrange $bus 0 end-1] right [lrange $bus 1 end] {
  if {abs(([lindex $right 0] - [lindex $left 0]) / $dbu - $pitch) > 1e-3} {
    error "returning bus pins are not evenly spaced in the base"
  }
}

# Pins at the east end, mirrored
# The group ends one pitch inside the core's east edge, clear of the die
# corner, and its order is the base's reversed: dfr_data[55] in the west,
# dfr_valid in the east.
set core [$block getCoreArea]
set east [snap [expr {[$core xMax] / $dbu - $pitch}] $::env(TRACK_PITCH_X)]
set west [expr {$east - ($count - 1) * $pitch}]
set other_east 0.0
foreach bterm [$block getBTerms] {
  if {[string match dfr_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] == 0 && $layer eq $pin_layer} {
      set other_east [expr {max($other_east, [$box xMax] / $dbu)}]
    }
  }
}
if {$west - $pitch < $other_east} {
  error [format "moved bus at %.2f um would meet the south pins that end at %.2f um" $west $other_east]
}
set x $west
foreach entry [lreverse $bus] {
  place_pin -pin_name [[lindex $entry 1] getName] -layer $pin_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "Returning bus: %d pins on %s from %.2f to %.2f um, pitch %.2f um" $count $pin_layer $west $east $pitch]

# Port buffers
# Each port's buffer, found by connectivity, moves into the first row over
# its new pin, so the long wire lies behind a driver in the block. Antenna
# diodes on the port's net go beside it, because that net is now short.
set row_y [$core yMin]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set port_buffers {}
set port_diodes 0
foreach entry $bus {
  set bterm [lindex $entry 1]
  set buffer NULL
  set diodes {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set inputs 0
    set outputs 0
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL"} continue
      if {[$other isOutputSignal]} {incr outputs} elseif {[$other isInputSignal]} {incr inputs}
    }
    set faces_port [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$inputs == 1 && $outputs == 1 && $faces_port} {
      set buffer $inst
    } elseif {$inputs == 1 && $outputs == 0 && [[$inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      lappend diodes $inst
    } else {
      error "port [$bterm getName] reaches [$inst getName] besides its buffer"
    }
  }
  if {$buffer eq "NULL"} {
    error "port [$bterm getName] has no buffer"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {(([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2) / $site_width * $site_width}]
  foreach inst [list $buffer {*}$diodes] {
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  lappend port_buffers $buffer
  incr port_diodes [llength $diodes]
}
puts "Port buffers moved: [llength $port_buffers], with $port_diodes antenna diodes"

# Repeaters on the long nets
# Each moved net gets a chain of repeaters from its driver toward its loads,
# the first beside the driver and then one every ECO_REPEATER_SPACING um on
# the straight line between them, which keeps the chain monotonic in x and y.
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] == $output} {
      return $iterm
    }
  }
  return NULL
}

proc add_repeaters {load_iterms from to name} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set distance [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
  set spacing $::env(ECO_REPEATER_SPACING)
  set count [expr {max(1, int(ceil($distance / $spacing)))}]
  set loads {}
  foreach iterm $load_iterms {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set share [expr {$index * $spacing / $distance}]
    set x [expr {($from_x + $share * ($to_x - $from_x)) / $dbu}]
    set y [expr {($from_y + $share * ($to_y - $from_y)) / $dbu}]
    set repeater [insert_buffer -buffer_cell $::env(ECO_REPEATER) -load_pins $loads -location [list $x $y] \
      -buffer_name ${name}_repeater -net_name ${name}_repeated]
    set input [signal_iterm [[ord::get_db_block] findInst [get_full_name $repeater]] 0]
    set loads [get_pins [get_full_name $repeater]/[[$input getMTerm] getName]]
  }
  return $count
}

set repeaters 0
foreach entry $bus buffer $port_buffers {
  set bterm [lindex $entry 1]
  set name [regsub -all {[][]} [$bterm getName] _]
  set name [string trimright $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    set net [[signal_iterm $buffer 1] getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        lassign [inst_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    set target [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    incr repeaters [add_repeaters $loads [inst_center $buffer] $target $name]
  } else {
    set input [signal_iterm $buffer 0]
    set driver NULL
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "port [$bterm getName] has no driving cell behind its buffer"
    }
    incr repeaters [add_repeaters [list $input] [inst_center $driver] [inst_center $buffer] $name]
  }
}
puts "Repeaters added: $repeaters"
estimate_parasitics -placement
timing_summary $reports/repeated.rpt
path_reports $reports repeated

# Legalize only what changed, and route its nets again
set changed [changed_cells $base_table]
legalize_changed $changed
set port_names [lmap entry $bus {[lindex $entry 1] getName}]
set rerouted [unroute [dict keys $changed] $port_names]

estimate_parasitics -placement
timing_summary $reports/placed.rpt
path_reports $reports placed
set changes [count_changes $base_table]
set summary [open $reports/changes.rpt w]
puts $summary [change_summary $changes]
puts $summary "Nets to route again: $rerouted"
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    puts $summary "$kind $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
  }
}
close $summary
puts [change_summary $changes]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
