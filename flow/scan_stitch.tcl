# Scan chains by location: chains 0 to 6 on clk, balanced by length, chain 7 on reg_clk

set block [ord::get_db_block]
set core_chains $::env(SCAN_CHAINS_CORE)
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The cell that drives a net, or NULL for a port or an open net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The cell behind a data pin, through buffers, and with chains ordered by
# their pins through inverters and delay cells too. The serpentine order
# keeps the buffers-only trace of the released layouts, whose chains it
# decides.
proc data_source {iterm} {
  set passed [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "ports" ? {^sg13g2_(buf|inv|dlygate)} : {^sg13g2_buf_}}]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp $passed [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Flops by clock, with their place
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $inst $x $y]
}

# A flop whose data comes from a constant or from the other clock is the
# first stage of a synchronizer and must not end a chain, because its
# metastable value would reach the scan output.
proc first_stage {inst} {
  set source [data_source [$inst findITerm D]]
  if {$source eq "NULL"} {
    return 0
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  set source_clock [$source findITerm CLK]
  if {$source_clock eq "NULL"} {
    return 0
  }
  expr {[clock_root $source_clock] ne [clock_root [$inst findITerm CLK]]}
}

# Serpentine order over bands of four rows
proc serpentine {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set ::scan_chains [dict create]
proc connect_chain {block index members} {
  # A first stage at the end trades places with the nearest flop ahead of it
  set position [expr {[llength $members] - 1}]
  while {$position > 0 && [first_stage [lindex $members $position 0]]} {
    incr position -1
  }
  set tail [lindex $members $position]
  set members [lreplace $members $position $position]
  lappend members $tail

  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_input connect $net
  }
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The scan output was tied low until now
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_output getNet]
  if {$old_net ne "NULL"} {
    set tie [net_driver $old_net]
    $scan_output disconnect
    if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_output connect $net
  dict set ::scan_chains $index $members
  return [llength $members]
}

# Centre of a port's pin
proc pin_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Out and back from a point: the flops with the larger angle about it go
# out in bands of growing distance, the rest come back in bands of falling
# distance, each band in alternating direction, so that a chain starts and
# ends beside its pins
proc out_and_back {items center band} {
  lassign $center center_x center_y
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    lappend keyed [list [expr {atan2($y - $center_y, $x - $center_x)}] [expr {hypot($x - $center_x, $y - $center_y)}] $item]
  }
  set keyed [lsort -real -decreasing -index 0 $keyed]
  set half [expr {([llength $keyed] + 1) / 2}]
  set ordered {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set banded {}
    foreach entry $part {
      lassign $entry angle distance item
      set step [expr {int($distance / $band)}]
      set key [expr {$step % 2 ? -$angle : $angle}]
      lappend banded [list [expr {$direction * $step}] $key $item]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

set order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "serpentine"}]
if {$order eq "serpentine"} {
  # Core chains share out the serpentine order of all clk flops
  set ordered [serpentine [dict get $flops clk] $band_height]
  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    set length [connect_chain $block $chain [lrange $ordered $start [expr {$end - 1}]]]
    puts "Scan chain $chain on clk: $length flops"
    set start $end
  }
  set length [connect_chain $block $core_chains [serpentine [dict get $flops reg_clk] $band_height]]
  puts "Scan chain $core_chains on reg_clk: $length flops"
} elseif {$order eq "ports"} {
  # Each chain starts and ends on the free flops nearest its own pins, none
  # a synchronizer's first stage; place.tcl picks them again once the
  # timing-driven placement has moved them. Between them the core chains take sectors
  # about the centre of their pins, the northmost sector to the chain whose
  # scan input lies highest, and each runs out and back within its sector.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {$::env(SCAN_BAND) * $dbu}]
  set pins {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend pins [pin_center $block "scan_in\[$chain\]"] [pin_center $block "scan_out\[$chain\]"]
  }
  set center [list [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}] \
    [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]]
  set free [dict get $flops clk]
  set ends [dict create]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      lassign [pin_center $block $port] pin_x pin_y
      set best -1
      set best_distance 0
      set index 0
      foreach item $free {
        lassign $item inst x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {($best < 0 || $distance < $best_distance) && ![first_stage $inst]} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best < 0} {
        error "no flop left to end scan chain $chain at $port"
      }
      dict lappend ends $chain [lindex $free $best]
      set free [lreplace $free $best $best]
    }
  }
  set by_angle {}
  foreach item $free {
    lassign $item inst x y
    lappend by_angle [list [expr {atan2($y - [lindex $center 1], $x - [lindex $center 0])}] $item]
  }
  set by_angle [lmap entry [lsort -real -decreasing -index 0 $by_angle] { lindex $entry 1 }]
  set chains_by_height {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains_by_height [list $chain [lindex [pin_center $block "scan_in\[$chain\]"] 1]]
  }
  set chains_by_height [lmap entry [lsort -integer -decreasing -index 1 $chains_by_height] { lindex $entry 0 }]
  set total [llength $by_angle]
  set start 0
  set sector 0
  foreach chain $chains_by_height {
    set end [expr {($sector + 1) * $total / $core_chains}]
    lassign [dict get $ends $chain] head tail
    set members [list $head {*}[out_and_back [lrange $by_angle $start [expr {$end - 1}]] $center $band] $tail]
    set length [connect_chain $block $chain $members]
    puts "Scan chain $chain on clk: $length flops, sector $sector"
    set start $end
    incr sector
  }
  set center [pin_center $block "scan_in\[$core_chains\]"]
  set length [connect_chain $block $core_chains [out_and_back [dict get $flops reg_clk] $center $band]]
  puts "Scan chain $core_chains on reg_clk: $length flops"
} else {
  error "unknown SCAN_ORDER $order"
}

# Chain ends picked again after the timing-driven placement: each core
# chain's first and last flop trades places in the chains with the free clk
# flop nearest its pin, so that the port's own nets stay short. A flop's
# scan load is the next member's SCD, or for a chain's last flop the input
# of the scan output's port buffer.
proc scan_load {inst next} {
  if {$next ne ""} {
    return [$next findITerm SCD]
  }
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
      set output [$driver findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {[$output getNet] eq "NULL"} continue
      foreach bterm [[$output getNet] getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $iterm
        }
      }
      lappend nets [$output getNet]
    }
  }
  error "no scan output found behind [$inst getName]"
}

proc swap_members {block first_chain first_index second_chain second_index} {
  set first_members [dict get $::scan_chains $first_chain]
  set second_members [dict get $::scan_chains $second_chain]
  set x [lindex $first_members $first_index 0]
  set y [lindex $second_members $second_index 0]
  set x_next [lindex $first_members [expr {$first_index + 1}] 0]
  set y_next [lindex $second_members [expr {$second_index + 1}] 0]
  set x_in [[$x findITerm SCD] getNet]
  set y_in [[$y findITerm SCD] getNet]
  set x_load [scan_load $x $x_next]
  set y_load [scan_load $y $y_next]
  set x_out [[$x findITerm Q] getNet]
  set y_out [[$y findITerm Q] getNet]
  foreach iterm [list [$x findITerm SCD] [$y findITerm SCD] $x_load $y_load] {
    $iterm disconnect
  }
  [$x findITerm SCD] connect $y_in
  [$y findITerm SCD] connect $x_in
  $x_load connect $y_out
  $y_load connect $x_out
  set x_item [lindex $first_members $first_index]
  set y_item [lindex $second_members $second_index]
  dict set ::scan_chains $first_chain [lreplace $first_members $first_index $first_index $y_item]
  set second_members [dict get $::scan_chains $second_chain]
  dict set ::scan_chains $second_chain [lreplace $second_members $second_index $second_index $x_item]
}

# Distance from a pin to a flop, around an SRAM stack: a flop in a channel
# is reached through the channel's mouth on the stack's inner edge
proc stack_boxes {block} {
  set stacks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $stacks [$box xMin]]} {
      lassign [dict get $stacks [$box xMin]] x_low y_low x_high y_high
      dict set stacks [$box xMin] [list $x_low [expr {min($y_low, [$box yMin])}] $x_high [expr {max($y_high, [$box yMax])}]]
    } else {
      dict set stacks [$box xMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict values $stacks
}

proc reach {pin_x pin_y x y stacks center} {
  foreach stack $stacks {
    lassign $stack x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      set mouth [expr {$x_low > $center ? $x_low : $x_high}]
      return [expr {abs($pin_x - $mouth) + abs($pin_y - $y) + abs($mouth - $x)}]
    }
  }
  expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

proc repick_chain_ends {block core_chains} {
  set stacks [stack_boxes $block]
  set core [$block getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  set ends {}
  dict for {chain members} $::scan_chains {
    lappend ends [lindex $members 0 0] [lindex $members end 0]
  }
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] position {0 end} {
      lassign [pin_center $block $port] pin_x pin_y
      set members [dict get $::scan_chains $chain]
      set current [lindex $members $position 0]
      lassign [$current getLocation] x y
      set best_distance [reach $pin_x $pin_y $x $y $stacks $center]
      set best {}
      for {set other 0} {$other < $core_chains} {incr other} {
        set other_members [dict get $::scan_chains $other]
        set last [expr {[llength $other_members] - 1}]
        for {set index 1} {$index < $last} {incr index} {
          set inst [lindex $other_members $index 0]
          if {$other == $chain && abs($index - ($position eq "end" ? $last : 0)) <= 1} continue
          lassign [$inst getLocation] x y
          set distance [reach $pin_x $pin_y $x $y $stacks $center]
          if {$distance < $best_distance && ![first_stage $inst] && $inst ni $ends} {
            set best [list $other $index]
            set best_distance $distance
          }
        }
      }
      if {[llength $best]} {
        set index [expr {$position eq "end" ? [llength $members] - 1 : 0}]
        swap_members $block $chain $index {*}$best
        set picked [lindex [dict get $::scan_chains $chain] $index 0]
        lappend ends $picked
        puts [format "Scan chain %d ends at %s on %s, %.1f um from %s" $chain [expr {$position eq "end" ? "the end" : "the start"}] \
          [$picked getName] [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $port]
      }
    }
  }
}
