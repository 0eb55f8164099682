# Placement: first global placement, scan stitching, timing-driven placement, repair and legalization

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set reports $::env(REPORT_DIR)

# SRAMs legal before any cell moves
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] fixed, inside the core, on grid and apart"

# Supplies connected on every cell
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Strap columns
# Each TopMetal1 strap takes a via stack down to every Metal1 rail, which
# leaves Metal2 to Metal5 few tracks in its column. Cells there are held to
# a lower density, so their pins do not crowd those gcells.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1" || [$shape getDY] < [$shape getDX]} continue
      set x_low [expr {max([$shape xMin], [$core xMin]) / double($dbu)}]
      set x_high [expr {min([$shape xMax], [$core xMax]) / double($dbu)}]
      if {$x_high <= $x_low} continue
      create_blockage -region [list $x_low [expr {[$core yMin] / double($dbu)}] $x_high [expr {[$core yMax] / double($dbu)}]] \
        -max_density $::env(STRAP_DENSITY)
    }
  }
}

# Stack corners
# Where a stack's inner edge meets the south band, the vertical corridor
# along the stack turns into the band, and the table's rows and clock leaves
# crowd one gcell edge. Cells within STACK_CORNER_SIZE um of that corner are
# held to STACK_CORNER_DENSITY percent; 0 leaves the corners alone.
if {$::env(STACK_CORNER_DENSITY) > 0} {
  set size [expr {$::env(STACK_CORNER_SIZE) * $dbu}]
  set center [expr {([$core xMin] + [$core xMax]) / 2}]
  set corners {}
  foreach inst $macros {
    set box [$inst getBBox]
    set inner [expr {[$box xMin] > $center ? [$box xMin] : [$box xMax]}]
    if {![dict exists $corners $inner] || [$box yMin] < [dict get $corners $inner]} {
      dict set corners $inner [$box yMin]
    }
  }
  dict for {inner bottom} $corners {
    set x_low [expr {$inner > $center ? $inner - $size : $inner}]
    create_blockage -region [list [expr {$x_low / double($dbu)}] [expr {($bottom - $size) / double($dbu)}] \
      [expr {($x_low + $size) / double($dbu)}] [expr {($bottom + $size) / double($dbu)}]] -max_density $::env(STACK_CORNER_DENSITY)
    puts [format "Stack corner at %.1f %.1f um held to %s%%" [expr {$inner / double($dbu)}] [expr {$bottom / double($dbu)}] $::env(STACK_CORNER_DENSITY)]
  }
}

# Region for the cells named by PLACE_REGION_CELLS, when it is set
if {[llength $::env(PLACE_REGION_CELLS)]} {
  set region [odb::dbRegion_create $block placement_region]
  foreach {x_low y_low x_high y_high} $::env(PLACE_REGION_BOXES) {
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
      [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  }
  set group [odb::dbGroup_create $region placement_group]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $::env(PLACE_REGION_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "Placement region: $members cells in [expr {[llength $::env(PLACE_REGION_BOXES)] / 4}] boxes"
}

# First placement, to order the scan chains
global_placement -density $::env(PLACE_DENSITY)
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers; inputs held by case analysis get theirs by hand
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Port nets fixed, where the revision asks for it: repair then leaves each
# port's own buffer as the only cell on the port's net. Clock ports stay
# free for the tree builder.
if {$::env(PORT_NETS_FIXED)} {
  set fixed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk reg_clk}} continue
    $net setDoNotTouch 1
    incr fixed
  }
  puts "Port nets fixed: $fixed"
}

# Wide-bus registers at their pins, held through the next placement
set port_register_cells {}
if {$::env(PORT_REGISTERS)} {
  source [file join [file dirname [info script]] port_registers.tcl]
}

# Cells held near a point
# PLACE_NEAR lists an instance pattern (matched with escapes removed) and a
# point in um for each group. The group's cells are laid out in rows of at
# most PLACE_NEAR_WIDTH um from that point and held through the next
# placement, which places their neighbours around them; detailed placement
# then legalizes them where they are.
set near_cells {}
if {[llength $::env(PLACE_NEAR)]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set limit [expr {round($::env(PLACE_NEAR_WIDTH) * $dbu)}]
  foreach {pattern x y} $::env(PLACE_NEAR) {
    set cursor 0
    set row 0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      set width [[$inst getMaster] getWidth]
      if {$cursor + $width > $limit} {
        set cursor 0
        incr row
      }
      $inst setLocation [expr {round($x * $dbu) + $cursor}] [expr {round($y * $dbu) + $row * $row_height}]
      $inst setPlacementStatus FIRM
      lappend near_cells $inst
      incr cursor $width
      incr count
    }
    puts [format "Held %d cells of %s near %.1f %.1f um in %d rows" $count $pattern $x $y [expr {$row + 1}]]
  }
}

# Timing-driven placement with the chains in place
# The routability target under 1 spreads the crowded parts of the data path
# before global routing, which is judged against derated layer capacity.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET) \
  -density $::env(PLACE_DENSITY)
foreach inst [concat $port_register_cells $near_cells] {
  $inst setPlacementStatus PLACED
}
if {$::env(SCAN_ORDER) eq "ports"} {
  repick_chain_ends $block $::env(SCAN_CHAINS_CORE)
}
estimate_parasitics -placement
repair_design

# Spare cells, where the revision has them
if {$::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] spares.tcl]
}
detailed_placement
check_placement -verbose

# Every endpoint must be constrained
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/check_setup.rpt
set findings [open $reports/check_setup.rpt]
set text [string trim [read $findings]]
close $findings

# Spare flops have their clock tied low: they are the only unclocked
# registers allowed, and only when the count says so
set spare_pattern {^\s+spare_\d+_\S+/CLK$}
set lines [split $text "\n"]
set spare_clocks [llength [lsearch -all -regexp $lines $spare_pattern]]
set lines [lsearch -all -inline -not -regexp $lines $spare_pattern]
if {$spare_clocks} {
  set lines [lsearch -all -inline -not -exact $lines "Warning: There are $spare_clocks unclocked register/latch pins."]
}
set text [string trim [join $lines "\n"]]
if {$text ne ""} {
  puts $text
  error "check_setup found unconstrained or broken timing (see $reports/check_setup.rpt)"
}

# Timing at the slow corner, hold at the fast corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/setup_summary.rpt
report_tns -max -digits 3 >> $reports/setup_summary.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format summary > $reports/setup_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack > $reports/setup_detail.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -sort_by_slack -format summary > $reports/hold_paths.rpt
report_worst_slack -min -digits 3 > $reports/hold_summary.rpt
report_tns -min -digits 3 >> $reports/hold_summary.rpt
report_design_area > $reports/area.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog [file rootname $::env(OUTPUT_DEF)].v
