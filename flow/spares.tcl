# Spare cell clusters, placed after global placement and before the clock tree
#
# Clusters sit on a grid of SPARE_PITCH um over the logic, outside the SRAM
# stacks and their channels, with more at the register file and its read
# mux, the classifier and the table, the wide-bus ports on the south edge
# and the mouth of each stack's channels, where the banks' control lies.
# Every input is tied low through the cluster's own tie cells, at most
# SPARE_TIE_FANOUT pins a tie, on nets named spare_NN_low_K, since a
# Verilog net may not share a cell's name. Outputs stay open. The gates and ties are
# dont_touch; the flops are not, because the tree builder stops on a
# dont_touch flop. A spare flop's clock is tied low and its reset held, so
# it is off the clock tree, out of the chains and its output is known.
# Sourced by place.tcl after repair_design; sets ::spare_cells.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set margin [expr {round($::env(SPARE_STACK_MARGIN) * $dbu)}]

# SRAM stacks: the box of each column of macros, channels included
set stacks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set found 0
  for {set i 0} {$i < [llength $stacks]} {incr i} {
    lassign [lindex $stacks $i] x_low y_low x_high y_high
    if {[$box xMin] == $x_low} {
      lset stacks $i [list $x_low [expr {min($y_low, [$box yMin])}] $x_high [expr {max($y_high, [$box yMax])}]]
      set found 1
    }
  }
  if {!$found} {
    lappend stacks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# With the SRAMs in rows, the rows, their channel and the corridors between
# the south row's SRAMs form one keep-out
set rows [expr {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) eq "rows"}]
set columns $stacks
if {$rows} {
  set stacks [list [list [tcl::mathfunc::min {*}[lmap box $columns { lindex $box 0 }]] \
    [tcl::mathfunc::min {*}[lmap box $columns { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $columns { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $columns { lindex $box 3 }]]]]
}

proc in_stack {x y} {
  foreach stack $::stacks {
    lassign $stack x_low y_low x_high y_high
    if {$x > $x_low - $::margin && $x < $x_high + $::margin && $y > $y_low - $::margin && $y < $y_high + $::margin} {
      return 1
    }
  }
  return 0
}

# Centroid of the placed cells whose names match a pattern
proc centroid {pattern} {
  set count 0
  set x_sum 0
  set y_sum 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr count
    incr x_sum $x
    incr y_sum $y
  }
  if {$count == 0} {
    error "spare cells: no cell matches $pattern"
  }
  return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

# Grid over the logic
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![in_stack $x $y]} {
      lappend points [list grid $x $y]
    }
  }
}

# Register file, read mux, classifier and table
foreach pattern $::env(SPARE_DENSE_CELLS) {
  lappend points [list dense {*}[centroid $pattern]]
}

# Wide-bus ports: one cluster over each bus, a row band above its pins
set port_y [expr {[$core yMin] + round($::env(SPARE_PORT_HEIGHT) * $dbu)}]
foreach bus $::env(SPARE_PORT_BUSES) {
  set count 0
  set x_sum 0
  foreach bterm [$block getBTerms] {
    if {![string match ${bus}* [$bterm getName]]} continue
    set box [$bterm getBBox]
    incr count
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$count == 0} {
    error "spare cells: no port matches ${bus}*"
  }
  lappend points [list port [expr {$x_sum / $count}] $port_y]
}

# Bank control: the mouth of each channel between two macros of a stack,
# on the side that faces the core's centre. With rows, the south end of
# each corridor and both ends of the channel.
set core_center [expr {([$core xMin] + [$core xMax]) / 2}]
set depth [expr {$margin + round($::env(SPARE_MOUTH_DEPTH) * $dbu)}]
if {$rows} {
  set columns [lsort -integer -index 0 $columns]
  lassign [lindex $stacks 0] x_low y_low x_high y_high
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set x [expr {([lindex $columns [expr {$i - 1}] 2] + [lindex $columns $i 0]) / 2}]
    lappend points [list bank $x [expr {$y_low - $depth}]]
  }
  set channel_y {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" && [[$inst getBBox] yMax] == $y_high} {
      set channel_y [expr {[[$inst getBBox] yMin] - round($::env(STACK_CHANNEL) * $dbu) / 2}]
      break
    }
  }
  lappend points [list bank [expr {$x_low - $depth}] $channel_y] [list bank [expr {$x_high + $depth}] $channel_y]
  set stacks_with_channels {}
} else {
  set stacks_with_channels $stacks
}
foreach stack $stacks_with_channels {
  lassign $stack x_low y_low x_high y_high
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] != $x_low} continue
    lappend edges [list [$box yMin] [$box yMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set gap_low [lindex $edges [expr {$i - 1}] 1]
    set gap_high [lindex $edges $i 0]
    if {$gap_high - $gap_low < round($::env(SPARE_CHANNEL_MIN) * $dbu)} continue
    if {$x_low > $core_center} {
      set x [expr {$x_low - $margin - round($::env(SPARE_MOUTH_DEPTH) * $dbu)}]
    } else {
      set x [expr {$x_high + $margin + round($::env(SPARE_MOUTH_DEPTH) * $dbu)}]
    }
    lappend points [list bank $x [expr {($gap_low + $gap_high) / 2}]]
  }
}

# A centroid that falls on a stack moves out to the stack's inner side, since
# no spare may sit in a channel
proc off_stack {x y depth center} {
  foreach stack $::stacks {
    lassign $stack x_low y_low x_high y_high
    if {$x > $x_low - $::margin && $x < $x_high + $::margin && $y > $y_low - $::margin && $y < $y_high + $::margin} {
      return [expr {$x_low > $center ? $x_low - $depth : $x_high + $depth}]
    }
  }
  return $x
}

# Points closer than SPARE_MIN_DISTANCE to an earlier one are dropped, the
# grid first
set kept {}
set min_distance [expr {round($::env(SPARE_MIN_DISTANCE) * $dbu)}]
foreach kind {dense port bank grid} {
  foreach point $points {
    lassign $point point_kind x y
    if {$point_kind ne $kind} continue
    set moved [off_stack $x $y $depth $core_center]
    if {$moved != $x} {
      puts [format "Spare point (%s) at %.1f %.1f um moved off a stack to x = %.1f um" $kind [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$moved / double($dbu)}]]
      set x $moved
      set point [list $point_kind $x $y]
    }
    set near 0
    foreach other $kept {
      if {abs($x - [lindex $other 1]) + abs($y - [lindex $other 2]) < $min_distance} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend kept $point
    }
  }
}

# Cluster contents: each master with its count, then the input pins to tie
set members {}
foreach {master_name count} $::env(SPARE_CLUSTER) {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members $master
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set tie_pin [$mterm getName]
  }
}

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set ::spare_cells {}
set cluster 0
foreach point [lsort -integer -index 2 [lsort -integer -index 1 $kept]] {
  lassign $point kind x y
  set prefix [format "spare_%02d" $cluster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 40 * $dbu))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2 * $row_height))}]

  # Two rows of cells, left to right
  set offset 0
  set row 0
  set pins {}
  set index 0
  foreach master $members {
    set name [format "%s_%s_%d" $prefix [regsub {^sg13g2_} [$master getName] ""] $index]
    incr index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    lappend ::spare_cells $inst
    incr offset [$master getWidth]
    if {$offset > 40 * $dbu && $row == 0} {
      set offset 0
      set row 1
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      lappend pins [$inst findITerm [$mterm getName]]
    }
  }

  # Ties, SPARE_TIE_FANOUT pins each
  set tie_index 0
  for {set first 0} {$first < [llength $pins]} {incr first $::env(SPARE_TIE_FANOUT)} {
    set tie [odb::dbInst_create $block $tie_master [format "%s_tie_%d" $prefix $tie_index]]
    $tie setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $tie setPlacementStatus PLACED
    incr offset [$tie_master getWidth]
    set net [odb::dbNet_create $block [format "%s_low_%d" $prefix $tie_index]]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
      $iterm connect $net
    }
    lappend ::spare_cells $tie
    incr tie_index
  }

  # Gates and ties dont_touch, once connected
  foreach inst [lrange $::spare_cells end-[expr {[llength $members] + $tie_index - 1}] end] {
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }

  # A free high tie for a change that needs a 1
  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_FREE_TIE)] [format "%s_free_tie" $prefix]]
  $tie setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  lappend ::spare_cells $tie

  puts [format "Spare cluster %s (%s) at %.1f %.1f um: %d cells, %d tied pins" $prefix $kind \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $members] + $tie_index + 1}] [llength $pins]]
  incr cluster
}
global_connect
puts "Spare cells: [llength $::spare_cells] in $cluster clusters"
