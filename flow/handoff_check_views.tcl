# Read-back of a revision's LEF abstract and Liberty models against its DEF,
# and a top-level netlist with one instance of the block for the timer

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Outline and pins as the DEF gives them: direction, and for a pin of one
# shape in the north orientation, its layer and box in um
set channel [open $::env(INPUT_DEF)]
set def_pins {}
set def_shapes {}
set in_pins 0
while {[gets $channel line] >= 0} {
  if {[regexp {^DESIGN\s+(\S+)} $line -> design]} continue
  if {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die_size [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
  } elseif {[regexp {^PINS\s} $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*-\s+(\S+)\s.*\+\s*DIRECTION\s+(\w+)} $line -> name direction]} {
    dict set def_pins $name [string tolower $direction]
    set shapes {}
  } elseif {$in_pins && [regexp {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {$in_pins && [regexp {\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s} $line -> x y] && [llength $shapes] == 1} {
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    dict set def_shapes $name [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] {
      expr {$value / double($def_units)}
    }]]
  }
}
close $channel
puts "DEF: $design, [dict size $def_pins] pins, outline [join $die_size { x }] um"

# LEF abstract
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "the LEF has no macro $design"
  exit 1
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set lef_size [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
puts "LEF: macro $design, class [$master getType], size [join $lef_size { x }] um"
foreach lef_side $lef_size def_side $die_size {
  if {abs($lef_side - $def_side) > 0.001} {
    fail "LEF size [join $lef_size { x }] differs from the DEF outline [join $die_size { x }]"
  }
}

set width [$master getWidth]
set height [$master getHeight]
set lef_pins {}
set layer_counts {}
set matched 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  set type [$mterm getSigType]
  dict set lef_pins $name $direction
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {$type eq "POWER" || $type eq "GROUND"} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    puts "LEF: supply pin $name ($type), [llength $boxes] shapes on $layers"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  dict incr layer_counts $layer
  if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
    fail "pin $name does not reach the outline"
  }
  if {[dict exists $def_shapes $name]} {
    set lef_shape [list $layer {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]]
    set def_shape [dict get $def_shapes $name]
    if {[lindex $lef_shape 0] ne [lindex $def_shape 0]
        || [tcl::mathfunc::max {*}[lmap a [lrange $lef_shape 1 end] b [lrange $def_shape 1 end] {expr {abs($a - $b)}}]] > 0.001} {
      fail "pin $name is $lef_shape in the LEF, $def_shape in the DEF"
    }
    incr matched
  }
}
puts "LEF: $matched signal pins on the DEF's layer and box"
puts "LEF: signal pins by layer: $layer_counts"
set obstructions [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts "LEF: obstructions on $obstructions"

foreach name [dict keys $def_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "DEF pin $name is missing from the LEF"
  } elseif {[dict get $lef_pins $name] ne [dict get $def_pins $name]} {
    fail "pin $name is [dict get $lef_pins $name] in the LEF, [dict get $def_pins $name] in the DEF"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $def_pins $name]} {
    fail "LEF pin $name is not in the DEF"
  }
}

# Liberty models: the same signal pins, and arcs for the ports. Clocks,
# asynchronous resets and test controls have no input budget.
set unbudgeted {clk reg_clk rst_n reg_rst_n scan_en test_mode}
foreach lib_file $::env(VIEW_LIBS) {
  read_liberty $lib_file
  set channel [open $lib_file]
  regexp -line {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} [read $channel 4000] -> library
  close $channel
  set cell [get_lib_cells -quiet $library/$design]
  if {![llength $cell]} {
    fail "[file tail $lib_file] has no cell $design"
    continue
  }
  set lib_pins {}
  foreach port [get_lib_pins $library/$design/*] {
    if {![$port is_bus]} {
      dict set lib_pins [get_name $port] [get_property $port direction]
    }
  }
  set missing 0
  dict for {name direction} $lef_pins {
    if {$name in {VDD VSS}} continue
    if {![dict exists $lib_pins $name] || [dict get $lib_pins $name] ne $direction} {
      incr missing
    }
  }
  if {$missing || [dict size $lib_pins] != [dict size $lef_pins] - 2} {
    fail "[file tail $lib_file]: [dict size $lib_pins] pins, $missing of the LEF's signal pins missing or of another direction"
  }
  set roles {}
  set checked {}
  set driven {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    set to [get_name [$arc_set to]]
    if {$role in {setup hold}} {
      dict lappend checked $to $role
    } elseif {$role eq "Reg Clk to Q"} {
      dict set driven $to 1
    }
  }
  set inputs_without [lmap {name direction} $lef_pins {
    expr {$direction eq "input" && $name ni $unbudgeted && ![dict exists $checked $name] ? $name : [continue]}
  }]
  set outputs_without [lmap {name direction} $lef_pins {
    expr {$direction eq "output" && ![dict exists $driven $name] ? $name : [continue]}
  }]
  puts "Liberty $library: [dict size $lib_pins] pins; arc sets by role: $roles"
  if {[llength $inputs_without] || [llength $outputs_without]} {
    fail "[file tail $lib_file]: no setup or hold arc on [llength $inputs_without] data inputs ([lrange $inputs_without 0 3]), no clock-to-output arc on [llength $outputs_without] outputs ([lrange $outputs_without 0 3])"
  }
}

# A top level with one instance of the block, every pin on a port of its own
set buses {}
set bits {}
dict for {name direction} $lef_pins {
  if {$name in {VDD VSS}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict set buses $base $direction
    dict lappend bits $base $index
  } else {
    dict set buses $name $direction
  }
}
set channel [open $::env(OUTPUT_TOP) w]
puts $channel "// Top level for the read-back of the $design views, written by flow/handoff_check_views.tcl"
puts $channel "module ${design}_top ([join [dict keys $buses] {, }]);"
dict for {base direction} $buses {
  set range ""
  if {[dict exists $bits $base]} {
    set indices [lsort -integer [dict get $bits $base]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  puts $channel "  $direction $range$base;"
}
puts $channel "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $channel "endmodule"
close $channel

if {[llength $failures]} {
  puts "Views of $design: [llength $failures] failures"
  exit 1
}
puts "Views of $design: LEF and Liberty agree with the DEF"
