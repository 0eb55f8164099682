# Wide-bus port buffers and their registers at the pins
#
# Each wide-bus port's buffer goes into the first row over its pin, and the
# flops that it connects to directly go into the rows above, as near to the
# pin's x as a free stretch of row allows. They stay LOCKED through the
# timing-driven placement, so the long wire of a bus lies behind a register
# inside the block, where a whole cycle is left, and not on the port path,
# which has 2.2 ns. Sourced by place.tcl after buffer_ports; sets
# ::port_register_cells to the cells that it fixed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc is_flop {inst} {
  regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]
}

# Rows over the south edge, lowest first, with their free stretches
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] - [$core yMin] > $::env(PORT_REGISTER_BAND) * $dbu} continue
  lappend south_rows [list [$box yMin] $row]
}
set south_rows [lmap entry [lsort -integer -index 0 $south_rows] { lindex $entry 1 }]
set free [dict create]
foreach row $south_rows {
  set box [$row getBBox]
  dict set free [$row getName] [list [list [$box xMin] [$box xMax]]]
}

# Nearest free stretch of width dx to x in a row: its left edge and the
# free gap that holds it, or an empty list
proc find_stretch {row x dx} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set best {}
  foreach gap [dict get $::free [$row getName]] {
    lassign $gap low high
    set left [expr {min(max($x - $dx / 2, $low), $high - $dx)}]
    set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
    if {$left < $low || $left + $dx > $high} continue
    if {![llength $best] || abs($left - $x) < abs([lindex $best 0] - $x)} {
      set best [list $left $gap]
    }
  }
  return $best
}

proc take_stretch {row left dx gap} {
  lassign $gap low high
  set gaps [lsearch -all -inline -not -exact [dict get $::free [$row getName]] $gap]
  if {$left > $low} { lappend gaps [list $low $left] }
  if {$left + $dx < $high} { lappend gaps [list [expr {$left + $dx}] $high] }
  dict set ::free [$row getName] $gaps
}

# The cell goes where its distance to the pin, across and up, is least
proc place_near {inst x first_row} {
  set width [[$inst getMaster] getWidth]
  set chosen {}
  foreach row [lrange $::south_rows $first_row end] {
    set found [find_stretch $row $x $width]
    if {![llength $found]} continue
    set distance [expr {abs([lindex $found 0] - $x) + [lindex [$row getOrigin] 1]}]
    if {![llength $chosen] || $distance < [lindex $chosen 0]} {
      set chosen [list $distance $row {*}$found]
    }
  }
  if {![llength $chosen]} {
    error "no room over the south edge for [$inst getName]"
  }
  lassign $chosen distance row left gap
  take_stretch $row $left $width $gap
  $inst setOrient [$row getOrient]
  $inst setLocation $left [lindex [$row getOrigin] 1]
  $inst setPlacementStatus LOCKED
}

# Buffers first, in the lowest row, then the registers above, pin by pin
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp $::env(PORT_REGISTER_PORTS) [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}
set ports [lsort -integer -index 0 $ports]
set buffers {}
foreach entry $ports {
  lassign $entry x bterm
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::env(PORT_BUFFER)]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "port [$bterm getName] has no port buffer"
  }
  place_near $buffer $x 0
  lappend buffers [list $x $bterm $buffer]
}
set registers 0
set ::port_register_cells [lmap entry $buffers { lindex $entry 2 }]
foreach entry $buffers {
  lassign $entry x bterm buffer
  set inside ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne [$bterm getNet] && [$iterm getSigType] eq "SIGNAL"} {
      set inside [$iterm getNet]
    }
  }
  # An input's flops take it on D and an output's flop drives it from Q;
  # the scan chain's next flop on SCD stays where the placer puts it
  foreach iterm [$inside getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer || ![is_flop $inst] || [$inst getPlacementStatus] eq "LOCKED"} continue
    if {[[$iterm getMTerm] getName] ni {D Q}} continue
    place_near $inst $x 1
    lappend ::port_register_cells $inst
    incr registers
  }
}
puts "Port registers: [llength $buffers] port buffers and $registers flops fixed at their pins"
