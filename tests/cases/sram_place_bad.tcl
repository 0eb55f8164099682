# A placed design with one SRAM moved 10 um east of its place

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
    puts "sram_place_bad: moved [$inst getName]"
    break
  }
}
