# Third revision: the threshold-floor patch inserted into the second stepping

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir reports.tcl]
source [file join [file dirname [info script]] .. changes.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reports $::env(REPORT_DIR)
set fanout_limit $::env(FLOOR_CLOCK_FANOUT)

# Second stepping's records
write_cell_table $reports/base_cells.tsv
set base_table [read_cell_table $reports/base_cells.tsv]
estimate_parasitics -placement
timing_summary $reports/base.rpt
remove_fillers

# Registers of the database by their RTL names
# Synthesis appends the flop type to each register's name ($_DFF_P_ and the
# like); the stem before it is the RTL name.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} [$inst getName] -> stem]} {
    dict set registers [string map {\\ {}} $stem] $inst
  }
}

# The database keeps the brackets of escaped names with a backslash
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc register {stem} {
  if {![dict exists $::registers $stem]} {
    error "no register $stem in the database"
  }
  dict get $::registers $stem
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

# A net that earlier stages held against repair still takes new pins
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Patch netlist
# The synthesized patch is a flat list of cells with named connections.
# Escaped names end at a space.
proc read_patch {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp {\massign\M} $text]} {
    error "the patch netlist has assign statements, which this script does not map"
  }
  set cells {}
  set pattern {\n\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);}
  foreach {- master name body} [regexp -all -inline $pattern $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^)\s]+)\s*\)} $body] {
      lappend pins $pin [string trimleft $net \\]
    }
    lappend cells [list [string trimleft $name \\] $master $pins]
  }
  return $cells
}
set patch_cells [read_patch $::env(PATCH_NETLIST)]
puts "Patch cells: [llength $patch_cells]"

# Names of the new registers in the revision's own synthesis
set channel [open $::env(REVISION_NETLIST)]
set revision_text [read $channel]
close $channel
proc revision_name {stem} {
  set pattern "\\\\(u_reg_file\\.[string map {[ \\[ ] \\] . \\.} $stem]\\$\\S+)"
  if {![regexp $pattern $::revision_text -> name]} {
    error "the revision's synthesis has no register $stem"
  }
  return $name
}

# Patch ports on the database's nets
# Inputs come from register outputs. The next states of FLAGS.locked_write,
# of the read data's low bits and of the search's result registers go
# through the patch.
set taps [dict create]
set request_sync [register u_reg_file.u_request_sync.stage2]
dict set taps rst_n [pin_net [register {u_reg_file.flags[3]}] RESET_B]
dict set taps request_sync [pin_net $request_sync Q]
dict set taps ack [pin_net [register u_reg_file.ack] Q]
dict set taps enable [pin_net [register u_reg_file.enable] Q]
dict set taps hold_we [pin_net [register u_reg_if.hold_we] Q]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set taps "hold_addr\[$bit\]" [pin_net [register "u_reg_if.hold_addr\[$bit\]"] Q]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set taps "hold_wdata\[$bit\]" [pin_net [register "u_reg_if.hold_wdata\[$bit\]"] Q]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set taps "cell_segment\[$bit\]" [pin_net [register "u_histogram.u_pass.u_search.cell_segment\[$bit\]"] Q]
}

# Next-state nets, taken off their registers' D pins
set redirected [dict create]
set flag [register {u_reg_file.flags[3]}]
dict set taps locked_write_next [pin_net $flag D]
dict set redirected patched_locked_write_next [list [$flag findITerm D]]
for {set bit 0} {$bit < 7} {incr bit} {
  set read_register [register "u_reg_file.read_data\[$bit\]"]
  dict set taps "read_next\[$bit\]" [pin_net $read_register D]
  dict set redirected "patched_read_next\[$bit\]" [list [$read_register findITerm D]]
}
foreach side {dark bright} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set result [register "u_histogram.u_pass.u_search.res_$side\[$bit\]"]
    dict set taps "found_$side\[$bit\]" [pin_net $result D]
    dict set redirected "kept_$side\[$bit\]" [list [$result findITerm D]]
  }
}

# Cells and nets of the patch
# New registers take the revision's names and the scan flop that the rest
# of the design uses; other cells and nets get the prefix u_floor.
set scan_flop [[[register {u_reg_file.flags[3]}] getMaster] getName]
set new_insts {}
set new_flops {}
set nets [dict create]
proc patch_net {name} {
  if {[dict exists $::taps $name]} {
    return [dict get $::taps $name]
  }
  if {![dict exists $::nets $name]} {
    set net [odb::dbNet_create $::block [db_name u_floor.$name]]
    if {$net eq "NULL"} {
      error "net u_floor.$name exists already"
    }
    dict set ::nets $name $net
  }
  dict get $::nets $name
}

foreach cell $patch_cells {
  lassign $cell name master pins
  if {[string match sg13g2_dfrbpq* $master]} {
    regexp {^(.*)\$} $name -> stem
    set inst_name [db_name [revision_name $stem]]
    set master $scan_flop
  } else {
    set inst_name [db_name u_floor.$name]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "cell $inst_name ($master) could not be created"
  }
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$net_name eq "clk"} continue
    connect_pin [$inst findITerm $pin] [patch_net $net_name]
  }
  if {[string match sg13g2_dfrbpq* [lindex $cell 1]]} {
    lappend new_flops $inst
  }
}
dict for {name loads} $redirected {
  set net [patch_net $name]
  foreach iterm $loads {
    disconnect_pin $iterm
    connect_pin $iterm $net
  }
}
global_connect
puts "Added [llength $new_insts] cells, [llength $new_flops] of them registers, and [dict size $nets] nets"

# Clock, reset and scan enable of the new flops
# The new flops join existing leaf nets of the same source that have room
# under the fanout limit: the clock leaves of clk that no gate controls, the
# core reset's leaves and the scan enable's leaves. No clock cell is added,
# moved or resized.
proc is_buffer {inst} {
  regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port or cell output that drives a net through buffers and inverters,
# with the number of inverters on the way
proc net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]:[expr {$inversions % 2}]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![is_buffer $inst]} {
      return cell:[$inst getName]/[[$driver getMTerm] getName]:[expr {$inversions % 2}]
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return none
    }
    set net $next
  }
  error "no source within 40 buffers of [$net getName]"
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Leaf nets on a flop pin that share one source, with their load counts
proc leaf_nets {pin source} {
  set leaves [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop && ![string match sg13g2_*dfr* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $leaves $net]} continue
    if {[net_source $net] eq $source} {
      dict set leaves $net [input_loads $net]
    }
  }
  return $leaves
}

proc attach {flops pin leaves limit} {
  set attached [dict create]
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set best NULL
    set best_distance 1e30
    dict for {net loads} $leaves {
      if {$loads >= $limit} continue
      set driver [driver_iterm $net]
      lassign [inst_center [$driver getInst]] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "no leaf net on $pin has room for [$inst getName]"
    }
    connect_pin [$inst findITerm $pin] $best
    dict incr leaves $best
    dict set attached [$inst getName] [$best getName]
  }
  return $attached
}

set reference_flop [register {u_reg_file.flags[3]}]
set clock_source [net_source [pin_net $reference_flop CLK]]
set reset_source [net_source [pin_net $reference_flop RESET_B]]
set scan_enable_source [net_source [pin_net $reference_flop SCE]]
if {$clock_source ne "port:clk:0"} {
  error "FLAGS is clocked from $clock_source, not from the clk port through buffers"
}

# Clock leaves
# Each new flop takes a leaf near the register file, nearest first, with at
# most FLOOR_CLOCK_ADDED new flops on one leaf, and is placed among that
# leaf's sinks, so that the leaf's wire and its slew barely grow.
set added_limit $::env(FLOOR_CLOCK_ADDED)
lassign [inst_center $reference_flop] center_x center_y
set candidates {}
dict for {net loads} [leaf_nets CLK $clock_source] {
  set room [expr {min($fanout_limit - $loads, $added_limit)}]
  if {$room <= 0} continue
  lassign [inst_center [[driver_iterm $net] getInst]] x y
  lappend candidates [list $net $room [expr {abs($x - $center_x) + abs($y - $center_y)}]]
}
set candidates [lsort -real -index 2 $candidates]
set clock_leaves [dict create]
set fixed [dict create]
foreach flop $new_flops {
  if {![llength $candidates]} {
    error "no clock leaf has room for [$flop getName]"
  }
  lassign [lindex $candidates 0] net room
  if {$room > 1} {
    lset candidates 0 1 [expr {$room - 1}]
  } else {
    set candidates [lrange $candidates 1 end]
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  connect_pin [$flop findITerm CLK] $net
  dict set clock_leaves [$flop getName] [$net getName]
  dict set fixed $flop [list [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]]
}

# First positions of the other new cells
# Each goes to the weighted mean of what it connects to, with the existing
# cells and the new flops fixed, until the positions settle. The next-state
# nets arrive late in the cycle and the floors early, so the nets taken off
# the registers' D pins and the nets that now drive those pins count eight
# times, which keeps the late side of each patched path short.
set late_weight 8
set late_nets [dict create]
dict for {name net} $taps {
  if {[string match *_next* $name] || [string match found_* $name]} {
    dict set late_nets $net 1
  }
}
foreach name [dict keys $redirected] {
  dict set late_nets [patch_net $name] 1
}
set anchors [dict create]
foreach inst $new_insts {
  dict set anchors $inst {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "CLK"} continue
    set net [$iterm getNet]
    set weight [expr {[dict exists $late_nets $net] ? $late_weight : 1}]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        dict lappend anchors $inst [list [$other getInst] $weight]
      }
    }
  }
}
set position $fixed
foreach inst $new_insts {
  if {![dict exists $fixed $inst]} {
    dict set position $inst [list $center_x $center_y]
  }
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $fixed $inst]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach entry [dict get $anchors $inst] {
      lassign $entry other weight
      if {![dict exists $position $other]} {
        dict set position $other [inst_center $other]
      }
      lassign [dict get $position $other] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr count $weight
    }
    if {$count} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
set changed [dict create]
foreach inst $new_insts {
  dict set changed [$inst getName] 1
}
legalize_changed $changed

# Reset and scan enable, from the nearest leaves with room
foreach flop $new_flops {
  disconnect_pin [$flop findITerm RESET_B]
}
set reset_leaves [attach $new_flops RESET_B [leaf_nets RESET_B $reset_source] $fanout_limit]
set scan_enable_leaves [attach $new_flops SCE [leaf_nets SCE $scan_enable_source] $fanout_limit]

# Scan chains
# The new flops are shared out over the chains of clk so that those stay
# balanced, each chain taking its share at its link nearest to them, in
# order of distance from that link.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return NULL
}

# The scan input that a net reaches through buffers, delay cells and
# inverters, as the chain trace of the scan check follows it
proc scan_successor {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $inst
      }
      set master [[$inst getMaster] getName]
      if {$pin eq "A" && [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

# Flops of each chain, from its scan input
proc scan_chains {} {
  set chains [dict create]
  foreach bterm [$::block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set chain {}
    set flop [scan_successor [$bterm getNet]]
    while {$flop ne "NULL" && [llength $chain] < 100000} {
      lappend chain $flop
      set flop [scan_successor [pin_net $flop Q]]
    }
    dict set chains [$bterm getName] $chain
  }
  return $chains
}

proc distance {a b} {
  lassign [inst_center $a] a_x a_y
  lassign [inst_center $b] b_x b_y
  expr {abs($a_x - $b_x) + abs($a_y - $b_y)}
}

# A chain of clk holds flops on the ungated clock, which no chain of
# reg_clk does
set core_chains [dict create]
dict for {port chain} [scan_chains] {
  foreach flop $chain {
    if {[net_source [pin_net $flop CLK]] eq $clock_source} {
      dict set core_chains $port $chain
      break
    }
  }
}
if {![dict size $core_chains]} {
  error "no scan chain of clk found"
}

# Shares, the shortest chains first
set by_length [lsort -integer -index 1 [lmap {port chain} $core_chains {list $port [llength $chain]}]]
set count [llength $new_flops]
set chain_count [llength $by_length]
set shares [dict create]
set index 0
foreach entry $by_length {
  dict set shares [lindex $entry 0] [expr {$count / $chain_count + ($index < $count % $chain_count ? 1 : 0)}]
  incr index
}

# Nearest link of each chain to the new flops, among those where the next
# flop's scan input sits on the Q net itself
lassign [list 0.0 0.0] sum_x sum_y
foreach flop $new_flops {
  lassign [inst_center $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
set links {}
dict for {port chain} $core_chains {
  set best_distance 1e30
  foreach flop [lrange $chain 0 end-1] {
    if {[scan_load [pin_net $flop Q]] eq "NULL"} continue
    lassign [inst_center $flop] x y
    set here [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$here < $best_distance} {
      set best_distance $here
      set best $flop
    }
  }
  lappend links [list $port $best $best_distance]
}
set links [lsort -real -index 2 $links]

set remaining $new_flops
set channel [open $reports/scan.rpt w]
foreach entry $links {
  lassign $entry port link
  set share [dict get $shares $port]
  if {!$share} continue
  set next_iterm [scan_load [pin_net $link Q]]
  set chain_from $link
  set order {}
  for {set taken 0} {$taken < $share} {incr taken} {
    set best_index 0
    set best_distance 1e30
    set index 0
    foreach flop $remaining {
      set here [distance $flop $chain_from]
      if {$here < $best_distance} {
        set best_index $index
        set best_distance $here
      }
      incr index
    }
    set flop [lindex $remaining $best_index]
    set remaining [lreplace $remaining $best_index $best_index]
    connect_pin [$flop findITerm SCD] [pin_net $chain_from Q]
    lappend order [$flop getName]
    set chain_from $flop
  }
  disconnect_pin $next_iterm
  connect_pin $next_iterm [pin_net $chain_from Q]
  set length [expr {[llength [dict get $core_chains $port]] + $share}]
  puts $channel "$port: $length flops; [$link getName] -> [join $order { -> }] -> [[$next_iterm getInst] getName]"
  puts "Scan $port: $share new flops after [$link getName], $length flops"
}
close $channel
if {[llength $remaining]} {
  error "[llength $remaining] new flops are on no chain"
}

# Connections of the new flops, for the record
set channel [open $reports/new_flops.rpt w]
puts $channel "register\tclock net\treset net\tscan enable net"
foreach flop $new_flops {
  set name [$flop getName]
  puts $channel [join [list $name [dict get $clock_leaves $name] [dict get $reset_leaves $name] [dict get $scan_enable_leaves $name]] \t]
}
close $channel

# Drive of the patch's nets
# Only the nets that the patch made or loaded more may be buffered or have
# their drivers sized: every other net, the clock network included, is held.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
lassign [clock_network] clock_cells clock_nets
foreach net $clock_nets {
  dict unset touched [$net getName]
}
foreach net [concat [dict values $clock_leaves] [dict values $reset_leaves] [dict values $scan_enable_leaves]] {
  dict unset touched $net
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
set changed [changed_cells $base_table]
legalize_changed $changed

# Every net on a changed cell is routed again
set rerouted [unroute [dict keys $changed] {}]

estimate_parasitics -placement
timing_summary $reports/placed.rpt
path_reports $reports placed
set patch_pins [get_pins -of_objects [get_cells u_floor.*]]
report_checks -through $patch_pins -corner slow -path_delay max -group_path_count 10 -sort_by_slack -format summary > $reports/patch_setup_slow.rpt
report_checks -through $patch_pins -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format summary > $reports/patch_hold_fast.rpt
report_checks -through $patch_pins -corner slow -path_delay max > $reports/patch_setup_detail.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

set changes [count_changes $base_table]
set summary [open $reports/changes.rpt w]
puts $summary [change_summary $changes]
puts $summary "Nets to route again: $rerouted"
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] {
    set inst [$block findInst $name]
    puts $summary "$kind $name [expr {$inst eq "NULL" ? "" : [[$inst getMaster] getName]}]"
  }
}
close $summary
puts [change_summary $changes]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
