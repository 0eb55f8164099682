# Holds a placed seamark_dhc and the flow's settings to the floorplan and scan targets

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(INPUT_DEF)
if {[info exists ::env(PERTURB)]} {
  source $::env(PERTURB)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Open items: rows "floorplan.ITEM reason" of signoff/pending, with spaces
# in ITEM written as underscores. A listed miss is reported but does not
# fail, and a listed item that passes fails, so that stale rows go.
set pending [dict create]
if {[file exists signoff/pending]} {
  set rows [open signoff/pending]
  foreach line [split [read $rows] \n] {
    if {[regexp {^floorplan\.(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $rows
}

proc report {ok item text} {
  set key [string map {" " _} $item]
  set listed [dict exists $::pending $key]
  if {$ok && !$listed} {
    puts "PASS $item: $text"
  } elseif {$ok} {
    puts "FAIL $item: $text; it passes, so its pending row must go"
    incr ::failures
  } elseif {$listed} {
    puts "OPEN $item: $text; pending: [dict get $::pending $key]"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}
proc um {value} {
  expr {$value / $::dbu}
}
proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Cells and SRAMs
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] eq $::env(SRAM_NAME)} {
      lappend macros $inst
    }
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {fill|decap} [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}

# Outline and utilization
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
report [expr {abs($aspect - 1.8) <= 0.1}] outline [format "core %.2f x %.2f um, %.2f:1" $core_width $core_height $aspect]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$spare_count} {
  puts [format "REPORT spares: %d cells, %.0f um2; utilization without them %.2f%%" $spare_count $spare_area \
    [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($core_width * $core_height)}]]
}
# With UTILIZATION_HELD = 0 (a new layout in a die that the chip fixes) the
# figure is reported and not held to the target
if {[info exists ::env(UTILIZATION_HELD)] && !$::env(UTILIZATION_HELD)} {
  puts [format "REPORT utilization: %.2f%% (cells %.0f um2, SRAMs %.0f um2), not held to a target" \
    $utilization $cell_area $macro_area]
} else {
  report [expr {abs($utilization - $::env(TARGET_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)}] utilization \
    [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2), target %s%% within %s" $utilization $cell_area $macro_area \
       $::env(TARGET_UTILIZATION) $::env(UTILIZATION_TOLERANCE)]
}

# SRAM stacks
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set west {}
set east {}
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {$x0 - [$core xMin] <= $halo} {
    lappend west [list $y1 $inst]
  } elseif {[$core xMax] - $x1 <= $halo} {
    lappend east [list $y1 $inst]
  }
}
report [expr {[llength $macros] == 8 && [llength $west] == 4 && [llength $east] == 4}] stacks \
  "[llength $macros] SRAMs, [llength $west] at the west edge and [llength $east] at the east edge"

# A revision laid out anew in another's die keeps that layout's SRAM
# places, read from its DEF
if {[info exists ::env(SRAM_REFERENCE_DEF)] && $::env(SRAM_REFERENCE_DEF) ne ""} {
  set reference [dict create]
  set stream [open $::env(SRAM_REFERENCE_DEF)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      if {$master eq $::env(SRAM_NAME)} {
        dict set reference [string map {\\ {}} $name] [list $x $y $orient]
      }
    }
  }
  close $stream
  set moved {}
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    set orient [string map {R0 N MX FS R180 S MY FN} [$inst getOrient]]
    if {![dict exists $reference $name] || [dict get $reference $name] ne [list $x $y $orient]} {
      lappend moved $name
    }
  }
  report [expr {[dict size $reference] == 8 && [llength $macros] == 8 && [llength $moved] == 0}] "SRAM places" \
    "[dict size $reference] SRAMs in [file tail $::env(SRAM_REFERENCE_DEF)], [llength $moved] not in their place there[expr {[llength $moved] ? ": [join $moved {, }]" : ""}]"
}

set gaps {}
set channels {}
foreach side {west east} {
  set stack [lmap entry [lsort -integer -decreasing -index 0 [set $side]] { lindex $entry 1 }]
  if {[llength $stack] != 4} continue
  set orients [lmap inst $stack { $inst getOrient }]
  report [expr {$orients eq {R0 MX R0 MX}}] "$side stack orientation" "from the north: $orients"
  set top [lindex $stack 0]
  report [expr {[$core yMax] - [[$top getBBox] yMax] <= $halo}] "$side stack at the north edge" \
    [format "%.2f um below the core's top" [um [expr {[$core yMax] - [[$top getBBox] yMax]}]]]
  foreach {upper lower kind} [list 0 1 channel 1 2 gap 2 3 channel] {
    set high [[lindex $stack $upper] getBBox]
    set low [[lindex $stack $lower] getBBox]
    set space [um [expr {[$high yMin] - [$low yMax]}]]
    set region [list [$high xMin] [$low yMax] [$high xMax] [$high yMin]]
    if {$kind eq "channel"} {
      report [expr {abs($space - $::env(STACK_CHANNEL)) <= 10}] "$side channel" [format "%.2f um" $space]
      lappend channels $region
    } else {
      report [expr {$space > 0 && $space <= 2 * $::env(STACK_GAP)}] "$side back-to-back gap" [format "%.2f um" $space]
      lappend gaps $region
    }
  }
}

# Keep-outs: no cell in a halo or a gap; bank logic in every channel
set intruders {}
set channel_cells [lrepeat [llength $channels] 0]
foreach inst $cells {
  set cell_box [box [$inst getBBox]]
  foreach macro $macros {
    lassign [box [$macro getBBox]] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    if {[overlaps $cell_box $keep_out]} {
      lappend intruders [$inst getName]
    }
  }
  foreach gap $gaps {
    if {[overlaps $cell_box $gap]} {
      lappend intruders [$inst getName]
    }
  }
  set index 0
  foreach channel $channels {
    if {[overlaps $cell_box $channel]} {
      lset channel_cells $index [expr {[lindex $channel_cells $index] + 1}]
    }
    incr index
  }
}
report [expr {![llength $intruders]}] keep-outs "[llength $intruders] cells in SRAM halos or gaps [lrange $intruders 0 4]"
report [expr {[llength $channels] && 0 ni $channel_cells}] "channel logic" "cells in each channel: $channel_cells"

# Pins
set die_width [$die dx]
set free_from [expr {[$die xMin] + $die_width * (1.0 - $::env(SOUTH_FREE_SHARE))}]
set west_bottom 0
if {[llength $west]} {
  set west_bottom [tcl::mathfunc::min {*}[lmap entry $west { [[lindex $entry 1] getBBox] yMin }]]
}
# The second stepping's plan moves the returning bus to the east quarter,
# mirrored, behind the defect bus
set pin_plan [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : "base"}]
if {$pin_plan eq "eco"} {
  set south_groups {{pix_valid pix_ready pix_data*} {dfo_valid dfo_ready dfo_data*} {clk rst_n}
    {def_valid def_ready def_data*} {dfr_valid dfr_ready dfr_data*}}
  set east_group {dfr_valid dfr_ready dfr_data*}
  set south_order "pix, dfo, clk and rst_n, def, then dfr mirrored in the east quarter"
} else {
  set south_groups {{pix_valid pix_ready pix_data*} {dfo_valid dfo_ready dfo_data*} {clk rst_n}
    {dfr_valid dfr_ready dfr_data*} {def_valid def_ready def_data*}}
  set east_group {}
  set south_order "pix, dfo, clk and rst_n, dfr, def"
}
set west_groups {{reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack}
  {scan_en test_mode scan_in* scan_out*}}

proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
    }
  }
  return {}
}
proc group_members {block patterns} {
  set members {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set bit 0
        regexp {\[(\d+)\]$} [$bterm getName] -> bit
        lappend matched [list $bit $bterm]
      }
    }
    lappend members {*}[lmap item [lsort -integer -index 0 $matched] { lindex $item 1 }]
  }
  return $members
}

set grouped {}
set previous_end ""
set south_problems {}
foreach group $south_groups {
  set previous ""
  set members [group_members $block $group]
  if {$group eq $east_group} {
    set members [lreverse $members]
  }
  foreach bterm $members {
    lappend grouped [$bterm getName]
    lassign [pin_place $bterm] x0 y0 x1 y1
    if {$y0 != [$die yMin]} {
      lappend south_problems "[$bterm getName] off the south edge"
    }
    if {$group ne $east_group && $x1 > $free_from} {
      lappend south_problems "[$bterm getName] in the east quarter"
    }
    if {$group eq $east_group && $x0 < $free_from} {
      lappend south_problems "[$bterm getName] not in the east quarter"
    }
    if {$previous ne "" && $x0 <= $previous} {
      lappend south_problems "[$bterm getName] out of order"
    }
    if {$previous eq "" && $previous_end ne "" && $x0 <= $previous_end} {
      lappend south_problems "group of [$bterm getName] not east of the group before"
    }
    set previous $x0
  }
  set previous_end $previous
}
report [expr {![llength $south_problems]}] "south pins" \
  "[llength $grouped] pins in the order $south_order [lrange $south_problems 0 4]"

set west_problems {}
set west_count 0
foreach group $west_groups {
  foreach bterm [group_members $block $group] {
    lappend grouped [$bterm getName]
    incr west_count
    lassign [pin_place $bterm] x0 y0 x1 y1
    if {$x0 != [$die xMin] || $y1 >= $west_bottom} {
      lappend west_problems [$bterm getName]
    }
  }
}
report [expr {![llength $west_problems]}] "west pins" \
  "$west_count register and test pins below the west stack; misplaced: [lrange $west_problems 0 4]"
set loose {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [lsort -unique [lmap pin [$bterm getBPins] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
  } elseif {[$bterm getName] ni $grouped} {
    lappend loose [$bterm getName]
  }
}
report [expr {![llength $loose]}] "pin groups" "ports outside the pin plan: $loose"
report [expr {[lsort -unique $supply_pins] eq "TopMetal1"}] "supply pins" "on [lsort -unique $supply_pins]"

# Routing layers
set allowed {}
set routing [regexp -inline -all {\d+} $::env(SIGNAL_LAYERS)]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[regexp {^Metal(\d)$} [$layer getName] -> number] && $number >= [lindex $routing 0] && $number <= [lindex $routing 1]} {
    lappend allowed [$layer getName]
  }
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lindex [pin_place $bterm] 4] ni $allowed} {
    lappend high_pins [$bterm getName]
  }
}
report [expr {$::env(SIGNAL_LAYERS) eq "Metal1-Metal5" && ![llength $high_pins]}] "signal layers" \
  "flow setting $::env(SIGNAL_LAYERS); pins above it: [lrange $high_pins 0 4]"

set stray {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        lappend stray "[$net getName] on TopMetal2"
      } elseif {$layer eq "Metal5" && max([$shape getDX], [$shape getDY]) > 10 * $dbu} {
        set inside 0
        foreach macro $macros {
          lassign [box [$macro getBBox]] x0 y0 x1 y1
          if {[$shape xMin] >= $x0 - $halo && [$shape xMax] <= $x1 + $halo &&
              [$shape yMin] >= $y0 - $halo && [$shape yMax] <= $y1 + $halo} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend stray "[$net getName] Metal5 at [um [$shape xMin]] [um [$shape yMin]]"
        }
      }
    }
  }
}
report [expr {![llength $stray]}] "supply layers" "Metal5 over the SRAMs only, no TopMetal2: [lrange $stray 0 3]"

# Scan chains
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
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
# A chain end's data input is traced back through buffers, and where the
# chains are ordered by their pins through inverters and delay cells too, as
# the stitching does
set stage_trace [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "ports" ? {^sg13g2_(buf|inv|dlygate)} : {^sg13g2_buf_}}]
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set source [net_driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    if {![regexp $::stage_trace [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return 0
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  set source_clock [$source findITerm CLK]
  expr {$source_clock ne "NULL" && [clock_root $source_clock] ne [clock_root [$inst findITerm CLK]]}
}
# The scan pins or ports that a net reaches, through buffers and inverters;
# a link behind an odd number of inverters is marked inverted
proc next_link {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current inverted]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
        lappend pending [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Spare flops stay off the chains, as the spare check holds them
set scan_flops {}
set spare_flops 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
      incr spare_flops
      continue
    }
    dict set scan_flops [$inst getName] 0
  }
}
set chain_count [expr {$::env(SCAN_CHAINS_CORE) + 1}]
set lengths {}
set chain_problems {}
set chain_ends {}
# Distance from a pin to a flop; a flop inside a stack's box (a channel) is
# reached through the channel's mouth on the stack's inner edge
set stack_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set key [$box xMin]
  if {[dict exists $stack_boxes $key]} {
    lassign [dict get $stack_boxes $key] x0 y0 x1 y1
    dict set stack_boxes $key [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
  } else {
    dict set stack_boxes $key [box $box]
  }
}
proc pin_distance {block port inst} {
  set box [[$block findBTerm $port] getBBox]
  set cell [$inst getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  set core [$block getCoreArea]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach stack [dict values $::stack_boxes] {
    lassign $stack x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set mouth [expr {$x0 > $center ? $x0 : $x1}]
      return [um [expr {abs($pin_x - $mouth) + abs($pin_y - $y) + abs($mouth - $x)}]]
    }
  }
  um [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected_clock [expr {$chain < $::env(SCAN_CHAINS_CORE) ? "clk" : "reg_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set first NULL
  set last NULL
  while {$net ne "NULL"} {
    set links [next_link $net]
    if {[llength $links] != 1} {
      lappend chain_problems "chain $chain breaks after $length flops ([llength $links] links)"
      break
    }
    lassign [lindex $links 0] link inverted
    if {$inverted} {
      lappend chain_problems "chain $chain inverts ahead of $link"
    }
    if {$link eq "scan_out\[$chain\]"} break
    if {[string match scan_out* $link]} {
      lappend chain_problems "chain $chain ends on $link"
      break
    }
    if {![dict exists $scan_flops [$link getName]] || [dict get $scan_flops [$link getName]]} {
      lappend chain_problems "chain $chain meets [$link getName] twice or off the scan set"
      break
    }
    dict set scan_flops [$link getName] 1
    if {[clock_root [$link findITerm CLK]] ne $expected_clock} {
      lappend chain_problems "chain $chain holds [$link getName] of another clock"
    }
    incr length
    if {$first eq "NULL"} {
      set first $link
    }
    set last $link
    set net [[$link findITerm Q] getNet]
  }
  if {$last ne "NULL" && [first_stage $last]} {
    lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  if {$first ne "NULL"} {
    lappend chain_ends [list $chain [pin_distance $block "scan_in\[$chain\]" $first] \
      [pin_distance $block "scan_out\[$chain\]" $last]]
  }
  lappend lengths $length
}
set unchained [llength [lmap {name used} $scan_flops { expr {$used ? [continue] : $name} }]]
set core_lengths [lrange $lengths 0 end-1]
set balanced [expr {[llength $core_lengths] > 0 &&
  [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}]
report [expr {![llength $chain_problems] && !$unchained && $balanced}] "scan chains" \
  "lengths $lengths, [dict size $scan_flops] scan flops, $unchained on no chain, $spare_flops spare flops left off [lrange $chain_problems 0 3]"

# Buffers and inverters that carry a constant from a tie outside the spare
# clusters, and the pins they reach
set tree_cells 0
set tree_pins 0
foreach inst $cells {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] || [regexp {^spare_\d+_} [$inst getName]]} continue
  set nets [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        incr tree_cells
        set output [[$load getInst] findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        incr tree_pins
      }
    }
  }
}
puts "REPORT constant nets: $tree_cells buffers and inverters between the ties and their loads; $tree_pins input pins tied"

# Constant inputs each on a tie cell of their own, where the revision splits
# the ties: no buffer or inverter carries a constant, spare clusters' own
# ties aside
if {[info exists ::env(TIE_SEPARATION)] && $::env(TIE_SEPARATION) > 0} {
  set ties 0
  set shared {}
  set buffered {}
  foreach inst $cells {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] || [regexp {^spare_\d+_} [$inst getName]]} continue
    incr ties
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
      if {[llength $loads] > 1} {
        lappend shared [$inst getName]
      }
      foreach load $loads {
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$load getInst] getMaster] getName]]} {
          lappend buffered [[$load getInst] getName]
        }
      }
    }
  }
  report [expr {$ties > 0 && ![llength $shared] && ![llength $buffered]}] "constant inputs" \
    "$ties ties outside the spare clusters; shared by more than one input: [llength $shared] [lrange $shared 0 2]; buffers on tie nets: [llength $buffered] [lrange $buffered 0 2]"
}

# Chain ends beside their own pins, where the revision orders chains by them
if {[info exists ::env(SCAN_END_REACH)] && $::env(SCAN_END_REACH) ne ""} {
  set far {}
  set longest 0.0
  foreach entry $chain_ends {
    lassign $entry chain in_distance out_distance
    set longest [expr {max($longest, $in_distance, $out_distance)}]
    if {max($in_distance, $out_distance) > $::env(SCAN_END_REACH)} {
      lappend far [format "chain %d %.0f/%.0f um" $chain $in_distance $out_distance]
    }
  }
  report [expr {[llength $chain_ends] == $chain_count && ![llength $far]}] "scan chain ends" \
    [format "first and last flops within %.1f um of their scan_in and scan_out pins, around the stacks (limit %s um), %d chains; over: %s" \
      $longest $::env(SCAN_END_REACH) [llength $chain_ends] $far]
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
