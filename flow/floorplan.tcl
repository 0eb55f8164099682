# Floorplan of seamark_dhc: core, SRAM stacks, keep-outs, tracks and pins

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

# Core and die
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Synthesis buffers go; repair buffers again once cells have places
remove_buffers

# With TIE_SEPARATION above 0 every constant input gets a tie cell of its
# own, so that no buffer tree carries a constant (the flops without a reset
# hold their reset pins high)
if {$::env(TIE_SEPARATION) > 0} {
  repair_tie_fanout -separation $::env(TIE_SEPARATION)
}

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# SRAMs
# Banks are found by master and taken in name order.
set sram_list {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend sram_list [list [$inst getName] $inst]
  }
}
set sram_list [lsort -dictionary -index 0 $sram_list]
if {[llength $sram_list] != 8} {
  error "expected 8 SRAMs of $::env(SRAM_NAME), found [llength $sram_list]"
}
set master [[lindex $sram_list 0 1] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set channel $::env(STACK_CHANNEL)
set gap $::env(STACK_GAP)
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set halo $::env(MACRO_HALO)
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "stacks"}]

if {$arrangement eq "stacks"} {
  # Two stacks of four, four to a stack. From the north each stack holds R0
  # (pins down), a channel, MX (pins up), a back-to-back gap, R0, a second
  # channel and MX.
  set stack_top [snap [expr {$core_top - $sram_height}] $grid]
  set levels [list \
    [list $stack_top R0] \
    [list [expr {$stack_top - $channel - $sram_height}] MX] \
    [list [expr {$stack_top - $channel - $gap - 2 * $sram_height}] R0] \
    [list [expr {$stack_top - 2 * $channel - $gap - 3 * $sram_height}] MX]]
  set west_x $core_left
  set east_x [snap [expr {$core_right - $sram_width}] $site_width]
  set index 0
  foreach entry $sram_list {
    set inst [lindex $entry 1]
    set x [expr {$index < 4 ? $west_x : $east_x}]
    lassign [lindex $levels [expr {$index % 4}]] y orient
    place_macro -macro_name [$inst getName] -location [list $x [snap $y $grid]] -orientation $orient
    $inst setPlacementStatus FIRM
    incr index
  }
  set stack_bottom [snap [lindex $levels 3 0] $grid]

  # Keep-outs
  # Rows stop a halo short of every SRAM. The back-to-back gaps and the strip
  # over each stack take no cells; the channels stay open for the bank logic.
  cut_rows -halo_width_x $halo -halo_width_y $halo
  set gap_top [expr {[lindex $levels 1 0]}]
  set gap_bottom [expr {[lindex $levels 2 0] + $sram_height}]
  foreach x [list $west_x $east_x] {
    set x_high [expr {$x + $sram_width + $halo}]
    create_blockage -region [list [expr {$x - $halo}] $gap_bottom $x_high $gap_top]
    if {$core_top - $stack_top - $sram_height > $grid} {
      create_blockage -region [list [expr {$x - $halo}] [expr {$stack_top + $sram_height}] $x_high $core_top]
    }
  }
  set south_low [expr {$west_x + $sram_width + $halo}]
  set south_high_limit [expr {$east_x - $halo}]
} elseif {$arrangement eq "rows"} {
  # Two rows of four along the north edge, centred, in columns ROW_GAP um
  # apart. The north row is R0 (pins down) at the core's top; the south row
  # is MX (pins up, one channel shared with the north row) or, with
  # LOWER_ROW_ORIENT = R0, pins down to the logic below it, with a channel
  # of its own under the north row.
  set row_gap $::env(ROW_GAP)
  set row_width [expr {4 * $sram_width + 3 * $row_gap}]
  set row_left [snap [expr {($core_left + $core_right - $row_width) / 2}] $site_width]
  set north_y [snap [expr {$core_top - $sram_height}] $grid]
  set south_y [snap [expr {$north_y - $channel - $sram_height}] $grid]
  set lower_orient $::env(LOWER_ROW_ORIENT)
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    lappend columns [snap [expr {$row_left + $column * ($sram_width + $row_gap)}] $site_width]
  }
  set index 0
  foreach entry $sram_list {
    set inst [lindex $entry 1]
    set x [lindex $columns [expr {$index % 4}]]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $lower_orient
    }
    $inst setPlacementStatus FIRM
    incr index
  }
  set stack_bottom $south_y

  # Keep-outs
  # Rows stop a halo short of every SRAM. The gaps between the north row's
  # SRAMs end at the core's top and take no cells; the south row's gaps are
  # the corridors from the channel to the logic.
  cut_rows -halo_width_x $halo -halo_width_y $halo
  foreach x [lrange $columns 0 2] {
    create_blockage -region [list [expr {$x + $sram_width + $halo}] [expr {$north_y - $halo}] \
      [expr {$x + $sram_width + $row_gap - $halo}] $core_top]
  }
  set south_low [expr {$core_left + $::env(SOUTH_PIN_MARGIN)}]
  set south_high_limit [expr {$core_right - $::env(SOUTH_PIN_MARGIN)}]
} else {
  error "unknown MACRO_ARRANGEMENT $arrangement"
}

# Pins
# The wide buses sit under the center column in flow order, each group in bit
# order from west to east; the east quarter of the south edge stays free for
# the returning bus of the second stepping.
proc group_ports {block patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    foreach item [lsort -integer -index 0 $matched] {
      lappend found [lindex $item 1]
    }
  }
  return $found
}

set south_groups [list \
  [group_ports $block {pix_valid pix_ready pix_data*}] \
  [group_ports $block {dfo_valid dfo_ready dfo_data*}] \
  [group_ports $block {clk rst_n}] \
  [group_ports $block {dfr_valid dfr_ready dfr_data*}] \
  [group_ports $block {def_valid def_ready def_data*}]]
set west_groups [list \
  [group_ports $block {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack}] \
  [group_ports $block {scan_en test_mode scan_in* scan_out*}]]

set slots [expr {[llength [concat {*}$south_groups]] + [llength $south_groups] - 1}]
set south_high [expr {min($south_high_limit, $die_width * (1.0 - $::env(SOUTH_FREE_SHARE)))}]
set pitch [snap [expr {($south_high - $south_low) / $slots}] $::env(TRACK_PITCH_X)]
set x [snap [expr {($south_low + $south_high - ($slots - 1) * $pitch) / 2}] $::env(TRACK_PITCH_X)]
set pin_size [list $::env(PIN_WIDTH) $::env(PIN_DEPTH)]
# With RETURN_BUS_EAST = 1 (the second stepping's pin plan) the returning
# bus leaves its slots empty and goes to the east end of the south edge:
# ending one pitch inside the core's east edge, at the same pitch, in the
# base's order reversed (dfr_data[55] in the west, dfr_valid in the east)
set return_east [expr {[info exists ::env(RETURN_BUS_EAST)] && $::env(RETURN_BUS_EAST)}]
set return_bus {}
foreach group $south_groups {
  foreach name $group {
    if {$return_east && [string match dfr_* $name]} {
      lappend return_bus $name
    } else {
      place_pin -pin_name $name -layer $::env(PIN_LAYER_SOUTH) -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    }
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + $pitch}]
}
if {$return_east} {
  set east [snap [expr {$core_right - $pitch}] $::env(TRACK_PITCH_X)]
  set x [expr {$east - ([llength $return_bus] - 1) * $pitch}]
  if {$x - $pitch < $south_high} {
    error [format "the returning bus at %.2f um would meet the south pins that end at %.2f um" $x $south_high]
  }
  foreach name [lreverse $return_bus] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_SOUTH) -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Register port and test pins run down the west edge below the west stack
set slots [expr {[llength [concat {*}$west_groups]] + [llength $west_groups] - 1}]
set west_high [expr {$stack_bottom - $halo - $row_height}]
set west_low [expr {$margin_y + $row_height}]
set pitch [snap [expr {($west_high - $west_low) / $slots}] $::env(TRACK_PITCH_Y)]
set y [snap $west_high $::env(TRACK_PITCH_Y)]
set pin_size [list $::env(PIN_DEPTH) $::env(PIN_WIDTH)]
foreach group $west_groups {
  foreach name $group {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_WEST) -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y - $pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# Scan flops before the grid
source [file join [file dirname [info script]] scan_replace.tcl]

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
