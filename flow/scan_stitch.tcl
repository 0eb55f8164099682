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

# The cell behind a data pin, through buffers
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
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
  return [llength $members]
}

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
