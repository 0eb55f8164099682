# Clock trees: registers from the clk pin, an early branch for the SRAMs, reg_clk, then repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)

# Mean clock arrival at a set of pins: the midpoint of early and late, rising edge
proc mean_pin_arrival {pins corner} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "no clock arrival at [llength $pins] pins"
  }
  expr {$total / $count}
}

proc arrival_summary {} {
  set lines {}
  foreach corner {slow fast} {
    set registers [mean_clock_arrival clk $corner]
    set srams [mean_pin_arrival $::sram_pin_names $corner]
    lappend lines [format "%s: registers %.3f ns, SRAMs %.3f ns, advance %.3f ns" $corner $registers $srams [expr {$registers - $srams}]]
  }
  join $lines \n
}

# Cells added since a snapshot of instance names
proc new_cells {before} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc snapshot {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Those of the given cells that drive an SRAM pin, directly or through others of them
proc cells_into_srams {cells} {
  set marked [dict create]
  set growing 1
  while {$growing} {
    set growing 0
    foreach inst $cells {
      if {[dict exists $marked [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set target [$load getInst]
          if {[[$target getMaster] getName] eq $::env(SRAM_NAME) || [dict exists $marked [$target getName]]} {
            dict set marked [$inst getName] 1
            set growing 1
          }
        }
      }
    }
  }
  dict size $marked
}

proc count_masters {cells} {
  set counts [dict create]
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own and
# balance it against the registers. They are taken off clk here and get an
# early branch once the register tree stands.
set sram_iterms {}
set sram_pin_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    lappend sram_iterms $iterm
    lappend sram_pin_names "[$inst getName]/$pin"
    $iterm disconnect
  }
}
puts "SRAM clock pins off the tree: [llength $sram_iterms]"

# Register trees
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so each
# leaf drives 8 clock pins at most. The skew bound keeps the port registers
# within sign-off's port skew. Without CTS_MAX_SLEW the leaves aim at the
# libraries' own slew, about 0.09 ns.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_aim {}
if {$::env(CTS_MAX_SLEW) ne ""} {
  set slew_aim [list -max_slew $::env(CTS_MAX_SLEW)]
}
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW) {*}$slew_aim

# A clock of ten registers or fewer can be left without a tree
foreach clock_port {clk reg_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "Clock $clock_port had no tree; a root buffer now drives its pins"
  }
}

# The register tree's root buffer and the net that it drives
set clock_net [[$block findBTerm clk] getNet]
set register_root [[lindex [$clock_net getITerms] 0] getInst]
set register_trunk [[$register_root findITerm X] getNet]

# SRAM branch
# It starts at the clk pin beside the register tree's root and gets a
# balanced tree of its own, with one leaf for the four clock pins of each
# channel.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] sram_clock_root]
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_net
[$sram_root findITerm X] connect $sram_net
$sram_root setLocation [$clock_pin xMin] [expr {[$clock_pin yMax] + 10 * $dbu}]
$sram_root setPlacementStatus PLACED
foreach iterm $sram_iterms {
  $iterm connect $sram_net
}
clock_tree_synthesis -clk_nets sram_clock -root_buf sg13g2_buf_16 -buf_list $clock_buffers -sink_clustering_size 4
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
puts "SRAM branch as built\n[arrival_summary]"

# Advance of the SRAM branch
# The far channels lie over 2 mm of wire from the clk pin, so the branch
# alone leads the registers by too little. The register tree gets buffers
# at its root until the SRAMs lead the registers' mean arrival by
# SRAM_CLOCK_ADVANCE at the slow corner.
set advance [expr {[mean_clock_arrival clk slow] - [mean_pin_arrival $sram_pin_names slow]}]
set delay_buffers 0
while {$advance < $::env(SRAM_CLOCK_ADVANCE) - 0.05 && $delay_buffers < 12} {
  incr delay_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$register_trunk getName] \
    -buffer_name clock_delay_$delay_buffers -net_name clock_delay_$delay_buffers
  detailed_placement
  estimate_parasitics -placement
  set advance [expr {[mean_clock_arrival clk slow] - [mean_pin_arrival $sram_pin_names slow]}]
}
set sram_report [open $reports/sram_clock.rpt w]
puts $sram_report "Buffers at the register tree's root: $delay_buffers"
puts $sram_report "After the tree\n[arrival_summary]"
close $sram_report

# Scan enable tree
# It was buffered at placement and must keep the fanout limit to every flop
set scan_nets 0
set scan_cells 0
set scan_fanout 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  incr scan_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr scan_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set scan_fanout [expr {max($scan_fanout, $loads)}]
}
set scan_report [open $reports/scan_enable.rpt w]
puts $scan_report "scan_en tree: $scan_cells buffers and inverters on $scan_nets nets, largest fanout $scan_fanout"
close $scan_report
if {$scan_fanout > $::env(CTS_CLUSTER_SIZE)} {
  error "scan_en drives $scan_fanout pins from one net"
}

# Port budgets follow the tree
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt
report_clock_latency -digits 3 > $reports/clock_latency.rpt
timing_summary $reports/before_repair.rpt

# Repair at both corners
# Hold into IHP's SRAMs needs margin; the cells go beside the drivers in
# the channels.
repair_design
set before [snapshot]
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
set setup_cells [new_cells $before]
set before [snapshot]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_cells [new_cells $before]
detailed_placement
check_placement -verbose

set repair_report [open $reports/repair.rpt w]
puts $repair_report "Setup repair added [llength $setup_cells] cells: [count_masters $setup_cells]"
puts $repair_report "Hold repair added [llength $hold_cells] cells: [count_masters $hold_cells]"
puts $repair_report "Hold cells on paths into the SRAMs: [cells_into_srams $hold_cells]"
close $repair_report
puts [string trim [read_file $reports/repair.rpt]]

# Reports
estimate_parasitics -placement
set sram_report [open $reports/sram_clock.rpt a]
puts $sram_report "After repair\n[arrival_summary]"
close $sram_report
puts [string trim [read_file $reports/sram_clock.rpt]]
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3 > $reports/clock_skew_$corner.rpt
  report_clock_latency -corner $corner -digits 3 >> $reports/clock_latency.rpt
}
timing_summary $reports/timing.rpt
path_reports $reports cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
utilization_report $reports/utilization.rpt

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
