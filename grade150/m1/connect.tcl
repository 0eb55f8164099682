# REVISION from spare cells: the address decode and the read data's OR terms
#
# Works on the grade's routed database. Spares and their tie cells are found
# by query near the logic that they join, and their inputs are moved from the
# ties to the design's nets. A net that only gains a pin keeps its wires and
# gets a tap from the new pin to its nearest old pin; every other net whose
# pins change loses its wires and is routed again. No cell is added, removed,
# moved or resized. Writes the database and DEF, the nets to route, the taps
# and the spares used.

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
set address [expr {$::env(REVISION_ADDRESS)}]
set code [expr {$::env(REVISION_CODE)}]

# Registers that the change joins
# Names keep the netlist's escapes, so they are matched without them
proc find_flop {pattern} {
  foreach inst [$::block getInsts] {
    if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
      return $inst
    }
  }
  error "no register matches $pattern"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set address_nets {}
set address_points {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_flop "^u_reg_if\\.hold_addr\\\[$bit\\\]\\\$"]
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "[$flop getName]/Q has no net"
  }
  lappend address_nets $net
  lappend address_points [center $flop]
}

# Free spares
# A spare is free while every input sits on one of its cluster's tie nets
# and its output drives nothing.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Spares that an earlier round could not route to are left out
set avoid {}
if {[file exists $::env(AVOID_SPARES)]} {
  set listing [open $::env(AVOID_SPARES)]
  set avoid [split [string trim [read $listing]] \n]
  close $listing
}

set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_} [$inst getName]] || [regexp {_tie_\d+$|_free_tie$} [$inst getName]]} continue
  if {[$inst getName] in $avoid} continue
  set used 0
  set output_net [[output_iterm $inst] getNet]
  if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} {
    set used 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_low_\d+$} [$net getName]]} {
      set used 1
    }
  }
  if {!$used} {
    lappend free $inst
  }
}
puts "Free spares: [llength $free]"

# Nearest free spare of a master to a point, taken out of the free list
proc take_spare {master x y} {
  set best ""
  set best_distance 0
  foreach inst $::free {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $master left"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  lappend ::used [list $best [expr {$best_distance / double($::dbu)}]]
  return $best
}

proc cluster_of {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> cluster
  return $cluster
}

# Nets whose pins change, routed again, and taps onto nets that only gain a
# pin
set changed {}
set taps {}
proc mark {net} {
  if {[lsearch -exact $::changed $net] < 0} {
    lappend ::changed $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  mark $net
  return $net
}

# Moves a pin to a net, marking the net that it leaves
proc join_pin {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

# Joins a spare's pin to a net that keeps its wires: the tap runs from the
# pin to the net's driver, whose output pin has room for a second via beside
# the old wire's; a small input pin of a load has not
proc tap_pin {inst pin net} {
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set nearest ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    error "[$net getName] has no driver to tap"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::taps [list [$net getName] [$inst getName] $pin [[$nearest getInst] getName] [[$nearest getMTerm] getName]]
}

proc midpoint {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Address decode of 0xFF: a NAND2 on each pair of address bits, a NOR2 on
# each two pairs and an AND2 of the halves
set ::used {}
if {$address != 0xff} {
  error "the decode is written for address 0xff, not [format 0x%02x $address]"
}
set pair_nets {}
for {set pair 0} {$pair < 4} {incr pair} {
  set low [expr {2 * $pair}]
  set high [expr {$low + 1}]
  lassign [midpoint [list [lindex $address_points $low] [lindex $address_points $high]]] x y
  set gate [take_spare sg13g2_nand2_1 $x $y]
  set net [new_net revision_pair_$pair]
  tap_pin $gate A [lindex $address_nets $low]
  tap_pin $gate B [lindex $address_nets $high]
  join_pin $gate Y $net
  lappend pair_nets $net
  puts "pair $pair: [$gate getName]"
}
set half_nets {}
for {set half 0} {$half < 2} {incr half} {
  lassign [midpoint [lrange $address_points [expr {4 * $half}] [expr {4 * $half + 3}]]] x y
  set gate [take_spare sg13g2_nor2_1 $x $y]
  set net [new_net revision_half_$half]
  join_pin $gate A [lindex $pair_nets [expr {2 * $half}]]
  join_pin $gate B [lindex $pair_nets [expr {2 * $half + 1}]]
  join_pin $gate Y $net
  lappend half_nets $net
  puts "half $half: [$gate getName]"
}

# The select goes near the port's read data flops, where it fans out
set data_points {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($code >> $bit) & 1} {
    lappend data_points [center [find_flop "^u_reg_if\\.reg_rdata\\\[$bit\\\]\\\$"]]
  }
}
lassign [midpoint [list [midpoint $address_points] [midpoint $data_points]]] x y
set gate [take_spare sg13g2_and2_1 $x $y]
set select [new_net revision_select]
join_pin $gate A [lindex $half_nets 0]
join_pin $gate B [lindex $half_nets 1]
join_pin $gate X $select
puts "select: [$gate getName]"

# OR terms into the port's read data flops, behind the core's read data
# An OR2 where one is near; else a NOR2 and an inverter of one cluster, or
# a MUX2 with its cluster's free high tie on the selected input.
for {set bit 0} {$bit < 32} {incr bit} {
  if {!(($code >> $bit) & 1)} continue
  set flop [find_flop "^u_reg_if\\.reg_rdata\\\[$bit\\\]\\\$"]
  lassign [center $flop] x y
  set mux_net [[$flop findITerm D] getNet]
  set data_net [new_net revision_data_$bit]
  set options {}
  foreach inst $free {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_or2_1 sg13g2_nor2_1 sg13g2_mux2_1}} continue
    lassign [center $inst] spare_x spare_y
    set cost [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    # An extra cell of the same cluster costs a little
    if {$master ne "sg13g2_or2_1"} {
      set cost [expr {$cost + round($::env(REVISION_PAIR_COST) * $dbu)}]
    }
    lappend options [list $cost $inst]
  }
  set chosen ""
  foreach option [lsort -integer -index 0 $options] {
    set inst [lindex $option 1]
    set cluster [cluster_of $inst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_nor2_1"} {
      set partner ""
      foreach candidate $free {
        if {[string match ${cluster}_inv_1_* [$candidate getName]]} {
          set partner $candidate
          break
        }
      }
      if {$partner eq ""} continue
    } elseif {$master eq "sg13g2_mux2_1"} {
      set partner [$block findInst ${cluster}_free_tie]
      if {$partner eq "NULL" || [[output_iterm $partner] getNet] ne "NULL"} continue
    }
    set chosen $inst
    break
  }
  if {$chosen eq ""} {
    error "no OR term left for reg_rdata\[$bit\]"
  }
  set master [[$chosen getMaster] getName]
  lassign [center $chosen] spare_x spare_y
  set distance [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]
  set free [lsearch -all -inline -not -exact $free $chosen]
  lappend used [list $chosen $distance]
  if {$master eq "sg13g2_or2_1"} {
    join_pin $chosen A $mux_net
    join_pin $chosen B $select
    join_pin $flop D $data_net
    join_pin $chosen X $data_net
  } elseif {$master eq "sg13g2_nor2_1"} {
    set free [lsearch -all -inline -not -exact $free $partner]
    lappend used [list $partner $distance]
    set inverted [new_net revision_data_${bit}_n]
    join_pin $chosen A $mux_net
    join_pin $chosen B $select
    join_pin $chosen Y $inverted
    join_pin $partner A $inverted
    join_pin $flop D $data_net
    join_pin $partner Y $data_net
  } else {
    set one [new_net revision_one_$bit]
    join_pin $partner L_HI $one
    lappend used [list $partner $distance]
    join_pin $chosen A0 $mux_net
    join_pin $chosen A1 $one
    join_pin $chosen S $select
    join_pin $flop D $data_net
    join_pin $chosen X $data_net
  }
  puts [format "reg_rdata\[%d\]: %s, %.1f um from the flop" $bit [$chosen getName] $distance]
}

# Changed nets lose their wires and are routed again
set routes [open $reports/changed_nets.txt w]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $routes [$net getName]
}
close $routes

set listing [open $reports/taps.txt w]
foreach tap $taps {
  if {[lsearch -exact [lmap net $changed {$net getName}] [lindex $tap 0]] >= 0} {
    error "net [lindex $tap 0] both loses a pin and gains a tap"
  }
  puts $listing [join $tap " "]
}
close $listing

set spares_used [open $reports/spares_used.txt w]
foreach entry $used {
  lassign $entry inst distance
  set box [$inst getBBox]
  puts $spares_used [format "%s %s %.1f %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $distance \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $spares_used
puts "Spares used: [llength $used]; nets to route: [llength $changed]; taps: [llength $taps]"

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
