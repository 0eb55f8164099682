# A placed design with a buffer between one tie cell and its load

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi" || [string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set buffer [odb::dbInst_create $block $master tie_tree_bad_buffer]
      set buffered [odb::dbNet_create $block tie_tree_bad_net]
      $load disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      $load connect $buffered
      lassign [[$load getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      return
    }
  }
}
error "no tie cell with a load found"
