# Scan flops: every flop becomes its scan twin, enabled by scan_en

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The twin has two more pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm SCD] ne "NULL"} continue
  set twin_name [regsub {^sg13g2_d} [$master getName] sg13g2_sd]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops replaced by their scan twins"
