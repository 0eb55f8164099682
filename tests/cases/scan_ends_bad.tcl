# A placed design whose chain 0 starts at the core's north-east corner

set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
while {$net ne "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set core [$block getCoreArea]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 250000}]
      return
    }
    set output [$inst findITerm X]
    if {$output ne "NULL"} {
      set next [$output getNet]
    }
  }
  set net $next
}
error "no first flop found on scan_in\[0\]"
