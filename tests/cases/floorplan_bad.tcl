# A placed design with three planted faults for check_floorplan

set block [ord::get_db_block]

# One SRAM turned pins down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

proc move_pin {block name x} {
  set bterm [$block findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set bottom [$box yMin]
  set top [$box yMax]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x $bottom [expr {$x + $width}] $top
  $pin setPlacementStatus PLACED
}

# Two defect bits swapped, and the last one moved into the free east quarter
set first [[lindex [[$block findBTerm {def_data[0]}] getBPins] 0] getBBox]
set second [[lindex [[$block findBTerm {def_data[1]}] getBPins] 0] getBBox]
set first_x [$first xMin]
move_pin $block {def_data[0]} [$second xMin]
move_pin $block {def_data[1]} $first_x
move_pin $block {def_data[31]} [expr {[[$block getDieArea] xMax] - 20000}]
