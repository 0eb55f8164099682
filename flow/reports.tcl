# Timing and area reports shared by the stages after placement

# Worst and total slack, setup and hold, at each corner, in ns
proc timing_summary {file} {
  set channel [open $file w]
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      puts $channel [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" [$scene name] [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
  close $channel
  puts [string trim [read_file $file]]
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Paths at both corners, worst first
proc path_reports {reports stem} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -sort_by_slack -format summary > $reports/${stem}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -sort_by_slack -format summary > $reports/${stem}_hold_$corner.rpt
  }
  report_checks -corner slow -path_delay max -group_path_count 5 -sort_by_slack > $reports/${stem}_setup_detail.rpt
  report_checks -corner fast -path_delay min -group_path_count 5 -sort_by_slack > $reports/${stem}_hold_detail.rpt
}

# Utilization as the floorplan counts it: cells without fill, and the SRAMs, over the core
proc utilization_report {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {fill|decap} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  set channel [open $file w]
  puts $channel [format "cells %d, cell area %.0f um2, SRAM area %.0f um2, core %.2f x %.2f um (%.0f um2)" \
    $cells $cell_area $macro_area [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
  puts $channel [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $channel
  puts [string trim [read_file $file]]
}
