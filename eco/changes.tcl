# Clock network, cell records, change counts and local legalization for the ECO stages

# Cells and nets of the clock network as the timer traces it from the
# clock sources, clock gates included
proc clock_network {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [llength [get_property $pin clocks]]} {
        lappend cells $inst
        lappend nets [$iterm getNet]
      }
    }
  }
  list [lsort -unique $cells] [lsort -unique $nets]
}

# No repair may size, buffer or move a cell or net that the clock reaches
proc hold_clock_network {} {
  lassign [clock_network] cells nets
  foreach inst $cells {
    set_dont_touch [get_cells [$inst getName]]
  }
  foreach net $nets {
    set_dont_touch [get_nets [$net getName]]
  }
  puts "Clock network held: [llength $cells] cells, [llength $nets] nets"
}

# Master and origin of every cell but fill, one line each
proc write_cell_table {file} {
  set channel [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::eco_fill_pattern $master]} continue
    puts $channel [join [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]] \t]
  }
  close $channel
}

proc read_cell_table {file} {
  set table [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $table
}

# Cells added, removed, resized and moved against a table of the base
proc count_changes {base_table} {
  set added {}
  set resized {}
  set moved {}
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::eco_fill_pattern $master]} continue
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $base_table $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $base_table $name] base_master x y orient
    if {$base_master ne $master} {
      lappend resized $name
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $base_table] {
    if {![dict exists $seen $name]} {
      lappend removed $name
    }
  }
  dict create added $added removed $removed resized $resized moved $moved
}

proc change_summary {changes} {
  set total 0
  set parts {}
  foreach kind {added removed resized moved} {
    set count [llength [dict get $changes $kind]]
    incr total $count
    lappend parts "$kind $count"
  }
  return "cells [join $parts {, }]; $total changes"
}

# Names of the cells added, resized or moved since a table was written
proc changed_cells {table} {
  set changes [count_changes $table]
  set changed [dict create]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      dict set changed $name 1
    }
  }
  return $changed
}

# Every other cell is locked while the legalizer runs, so that only the
# changed ones move, and placed again after
proc legalize_changed {changed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of the nets on the given cells and ports go, so that the router
# routes those nets again; returns the number of nets
proc unroute {cell_names port_names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $cell_names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  foreach name $port_names {
    set net [[$block findBTerm $name] getNet]
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  dict size $nets
}

set eco_fill_pattern sg13g2_fill_*
