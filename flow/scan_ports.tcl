# Routed length of each scan port's net, and of the whole path from the pin
# to the chain's first or last flop through the port buffer and any repair
# buffers

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routed wire"
  }
  expr {[$wire getLength] / $::dbu}
}

proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
  }
  return NULL
}

# From a scan input through buffers to the first SCD
proc input_path {net} {
  set length 0.0
  while {1} {
    set length [expr {$length + [wire_length $net]}]
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $length [[$iterm getInst] getName]]
      }
      set output [buffer_output [$iterm getInst]]
      if {$output ne "NULL"} {
        set next [$output getNet]
      }
    }
    if {$next eq "NULL"} {
      error "scan input net [$net getName] reaches no flop"
    }
    set net $next
  }
}

# From a scan output back through buffers to the flop that drives it
proc output_path {net} {
  set length 0.0
  while {1} {
    set length [expr {$length + [wire_length $net]}]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan output net [$net getName] has no driver"
    }
    if {[[$driver getMaster] findMTerm SCD] ne "NULL"} {
      return [list $length [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set report [open $::env(OUTPUT_REPORT) w]
puts $report [format "%-12s %10s %10s  %s" port "net (um)" "path (um)" "flop"]
set longest 0.0
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if {![regexp {^scan_(in|out)\[} $bterm]} continue
  set net [[$block findBTerm $bterm] getNet]
  if {[string match scan_in* $bterm]} {
    lassign [input_path $net] path flop
  } else {
    lassign [output_path $net] path flop
  }
  set own [wire_length $net]
  set longest [expr {max($longest, $path)}]
  puts $report [format "%-12s %10.1f %10.1f  %s" $bterm $own $path $flop]
}
puts $report [format "longest path %.1f um" $longest]
close $report
