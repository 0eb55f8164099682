# Power and static drop of a routed database on a simulation's activity

proc stop {message} {
  puts "POWER FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc readable {file} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  return $file
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# A limit of "none" reports the power without judging it
set power_limit_mw [setting POWER_LIMIT_MW 25.0]
if {$power_limit_mw ne "none" && ![string is double -strict $power_limit_mw]} {
  stop "POWER_LIMIT_MW is $power_limit_mw"
}
set supply_voltage [setting SUPPLY_VOLTAGE 1.2]
set drop_limit_percent [setting DROP_LIMIT_PERCENT 3.0]
set reports [setting REPORT_DIR]
set stem [setting REPORT_NAME power_drop]
file mkdir $reports
set_thread_count [setting THREADS 4]

# Libraries and the routed design
foreach lib [setting POWER_LIBS] {
  read_liberty [readable $lib]
}
set design [readable [setting POWER_DB]]
if {[file extension $design] eq ".def"} {
  foreach lef [setting POWER_LEFS] {
    read_lef [readable $lef]
  }
  read_def $design
} else {
  read_db $design
}

# Constraints, with the clock tree's latencies
read_sdc [readable [setting POWER_SDC]]
set_propagated_clock [all_clocks]

# The flow writes one SPEF, from the platform's only extraction rules, which
# name no corner. It stands in for typical parasitics here.
set spef [readable [setting POWER_SPEF]]
read_spef $spef

# Activity
set vcd [readable [setting POWER_VCD]]
set scope [setting POWER_SCOPE]
read_vcd -scope $scope $vcd

# Share of pins annotated from the dump. Pins in the ungated clock network
# take the clock's own activity, which is the same as the dump's there.
array set origins {}
set pins [get_pins -hierarchical *]
foreach pin $pins {
  incr origins([lindex [get_property $pin activity] 2])
}
set pin_count [llength $pins]
set vcd_pins [expr {[info exists origins(vcd)] ? $origins(vcd) : 0}]
set clock_pins [expr {[info exists origins(clock)] ? $origins(clock) : 0}]
if {$vcd_pins == 0} {
  stop "no pin takes its activity from $vcd under scope $scope"
}
set annotation_lines [list [format "pins %d: from the dump %d (%.2f%%), clock %d (%.2f%%)" $pin_count \
  $vcd_pins [expr {100.0 * $vcd_pins / $pin_count}] $clock_pins [expr {100.0 * $clock_pins / $pin_count}]]]
foreach origin [lsort [array names origins]] {
  if {$origin ni {vcd clock}} {
    lappend annotation_lines [format "  %s %d" $origin $origins($origin)]
  }
}
puts [join $annotation_lines \n]

# Every signal pin of every SRAM must carry the dump's activity
set srams [get_cells -quiet -hierarchical -filter "is_macro == true"]
if {![llength $srams]} {
  set srams [get_cells -quiet *u_macro]
}
if {![llength $srams]} {
  stop "no SRAM found in $design"
}
foreach sram $srams {
  set missing {}
  foreach pin [get_pins -of_objects $sram] {
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {vcd clock}} {
      lappend missing "[get_property $pin lib_pin_name] ($origin)"
    }
  }
  if {[llength $missing]} {
    stop "[get_full_name $sram] has pins without activity from the dump: [lrange $missing 0 9]"
  }
}

# Power by group and by SRAM
report_power -digits 4 > $reports/$stem.groups.rpt
report_power -digits 4 -format json > $reports/$stem.groups.json
report_power -digits 4 -format json -instances $srams > $reports/$stem.srams.json
set groups_text [read_text $reports/$stem.groups.json]

# Power of every instance, for comparison with other runs by cell and unit
set channel [open $reports/$stem.instances.tsv w]
puts $channel "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set scene [sta::cmd_scene]
array set cell_internal {}
set sram_cells [lsort -unique [lmap sram $srams {get_property $sram ref_name}]]
foreach instance [get_cells -hierarchical *] {
  set figures {}
  foreach watts [sta::instance_power $instance $scene] {
    lappend figures [format %.6e [expr {$watts * 1e3}]]
  }
  set cell [get_property $instance ref_name]
  puts $channel [join [list [string map {\\ {}} [get_full_name $instance]] $cell {*}$figures] \t]
  if {$cell ni $sram_cells} {
    set cell_internal($cell) [expr {([info exists cell_internal($cell)] ? $cell_internal($cell) : 0.0) + [lindex $figures 0]}]
  }
}
close $channel
proc group_value {text group field} {
  if {![regexp "\"$group\": \{(\[^\}\]*)\}" $text -> body] ||
      ![regexp "\"$field\": (\[-+0-9.eE\]+)" $body -> value]} {
    stop "power report has no $field power for the group $group"
  }
  return [expr {$value * 1e3}]
}
foreach {label group} {clock Clock sequential Sequential combinational Combinational srams Macro} {
  set power($label) [expr {[group_value $groups_text $group internal] + [group_value $groups_text $group switching]}]
}
set power(leakage) [group_value $groups_text Total leakage]
set total_mw [group_value $groups_text Total total]
if {$total_mw <= 0.0} {
  stop "total power is $total_mw mW"
}
set sram_text [read_text $reports/$stem.srams.json]
array set timer_sram {}
foreach {-> name internal switching leakage total} [regexp -all -inline \
  {"name": "([^"]*)",\s*"internal": ([-+0-9.eE]+),\s*"switching": ([-+0-9.eE]+),\s*"leakage": ([-+0-9.eE]+),\s*"total": ([-+0-9.eE]+)} $sram_text] {
  if {$total <= 0.0} {
    stop "SRAM $name draws no power"
  }
  set timer_sram([string map {\\ {}} $name]) $total
}
if {[array size timer_sram] != [llength $srams]} {
  stop "power report gives [array size timer_sram] of [llength $srams] SRAMs"
}

# Counted SRAM power
# The timer evaluates a clock pin's when conditions from each control pin's
# duty as if the pins were independent, but WEN and REN are both gated by
# MEN, so it under-counts the accesses. The port states counted at each
# clock edge replace that part of each SRAM's figure; the rest (the other
# pins, switching and leakage) stays the timer's.
set table [readable [setting SRAM_POWER_TABLE]]
set duty_tolerance 0.002
array set sram_pin {}
array set sram_db_name {}
foreach sram $srams {
  set sram_db_name([get_full_name $sram]) [[sta::sta_to_db_inst $sram] getName]
  foreach pin [get_pins -of_objects $sram] {
    set sram_pin([get_full_name $sram]/[get_property $pin lib_pin_name]) $pin
  }
}
array set counted_clock {}
array set duty_clock {}
set window_seconds 0.0
set channel [open $table]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    window {
      set window_seconds [lindex $fields 1]
    }
    port {
      lassign $fields -> name port counted duty_based men_duty wen_duty ren_duty
      if {![info exists timer_sram($name)]} {
        stop "$table names $name, which is no SRAM of the design"
      }
      foreach {control expected} [list MEN $men_duty WEN $wen_duty REN $ren_duty] {
        if {![info exists sram_pin($name/${port}_$control)]} {
          stop "$name has no pin ${port}_$control"
        }
        set timer_duty [lindex [get_property $sram_pin($name/${port}_$control) activity] 1]
        if {abs($timer_duty - $expected) > $duty_tolerance} {
          stop "$name/${port}_$control has duty $timer_duty in the timer but $expected in $table"
        }
      }
      set counted_clock($name) [expr {[info exists counted_clock($name)] ? $counted_clock($name) + $counted : $counted}]
      set duty_clock($name) [expr {[info exists duty_clock($name)] ? $duty_clock($name) + $duty_based : $duty_based}]
    }
    default {
      stop "unparsed line in $table: $line"
    }
  }
}
close $channel
if {$window_seconds <= 0.0} {
  stop "$table gives no window"
}

set sram_lines {}
set timer_sram_mw 0.0
set counted_sram_mw 0.0
set counted_clock_mw 0.0
set duty_clock_mw 0.0
foreach name [lsort -dictionary [array names timer_sram]] {
  if {![info exists counted_clock($name)]} {
    stop "$table has no count for $name"
  }
  set rest [expr {$timer_sram($name) - $duty_clock($name)}]
  if {$rest < -1e-7} {
    stop [format "%s: the timer's %.4f mW is below its own clock-pin part %.4f mW" $name \
      [expr {$timer_sram($name) * 1e3}] [expr {$duty_clock($name) * 1e3}]]
  }
  set counted_sram($name) [expr {$rest + $counted_clock($name)}]
  set timer_sram_mw [expr {$timer_sram_mw + $timer_sram($name) * 1e3}]
  set counted_sram_mw [expr {$counted_sram_mw + $counted_sram($name) * 1e3}]
  set counted_clock_mw [expr {$counted_clock_mw + $counted_clock($name) * 1e3}]
  set duty_clock_mw [expr {$duty_clock_mw + $duty_clock($name) * 1e3}]
  lappend sram_lines [format "  %-46s %8.3f %8.3f %8.3f %8.3f" $name [expr {$timer_sram($name) * 1e3}] \
    [expr {$duty_clock($name) * 1e3}] [expr {$counted_clock($name) * 1e3}] [expr {$counted_sram($name) * 1e3}]]
}
set timer_total_mw $total_mw
set total_mw [expr {$timer_total_mw - $duty_clock_mw + $counted_clock_mw}]
set power(srams_counted) [expr {$power(srams) - $duty_clock_mw + $counted_clock_mw}]

# Cell internal power at the check's reading
# Sign-off's timer reads a flop's clock pin higher than the kit's Liberty
# gives it (run record "Power run against sign-off's power check"). Where a
# run of the check and the own run of the same workload are named, each cell
# type's internal power is scaled by the ratio of the two runs' figures for
# that type, the SRAMs stay counted, and the limit is judged on the higher
# total.
proc internal_by_instance {file} {
  set channel [open [readable $file]]
  set header [split [gets $channel] \t]
  if {[lrange $header 0 1] ne {instance cell} || ![regexp {^internal_(m?w)$} [lindex $header 2] -> unit]} {
    stop "unparsed header in $file: $header"
  }
  set scale [expr {$unit eq "w" ? 1e3 : 1.0}]
  set table {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name cell internal
    if {![string is double -strict $internal]} {
      stop "unparsed line in $file: $line"
    }
    dict set table $name [list $cell [expr {$internal * $scale}]]
  }
  close $channel
  if {![dict size $table]} {
    stop "$file holds no instance"
  }
  return $table
}
set scale_tables [setting CELL_SCALE_TABLES none]
set scaled_lines {}
if {$scale_tables ne "none"} {
  if {[llength $scale_tables] != 2} {
    stop "CELL_SCALE_TABLES must name the check's instance table and the own run's"
  }
  lassign $scale_tables check_table own_table
  set check_figures [internal_by_instance $check_table]
  set own_figures [internal_by_instance $own_table]
  array set check_sum {}
  array set own_sum {}
  set common 0
  dict for {name entry} $own_figures {
    if {![dict exists $check_figures $name]} {
      continue
    }
    lassign $entry cell own
    lassign [dict get $check_figures $name] check_cell check
    if {$check_cell ne $cell} {
      stop "$name is $cell in $own_table but $check_cell in $check_table"
    }
    incr common
    set check_sum($cell) [expr {([info exists check_sum($cell)] ? $check_sum($cell) : 0.0) + $check}]
    set own_sum($cell) [expr {([info exists own_sum($cell)] ? $own_sum($cell) : 0.0) + $own}]
  }
  if {$common < 0.99 * [dict size $own_figures]} {
    stop "$check_table and $own_table have $common of [dict size $own_figures] instances in common"
  }
  set own_mw 0.0
  set scaled_mw 0.0
  set unscaled 0.0
  set cell_rows {}
  foreach cell [array names cell_internal] {
    if {[info exists own_sum($cell)] && $own_sum($cell) > 0.0} {
      set ratio [expr {$check_sum($cell) / $own_sum($cell)}]
    } else {
      set ratio 1.0
      set unscaled [expr {$unscaled + $cell_internal($cell)}]
    }
    set scaled [expr {$cell_internal($cell) * $ratio}]
    set own_mw [expr {$own_mw + $cell_internal($cell)}]
    set scaled_mw [expr {$scaled_mw + $scaled}]
    lappend cell_rows [list $cell $ratio $cell_internal($cell) $scaled [expr {abs($scaled - $cell_internal($cell))}]]
  }
  set scaled_total_mw [expr {$total_mw + $scaled_mw - $own_mw}]
  lappend scaled_lines "Cell internal power at the check's reading, each cell type scaled by the check's figure over the own" \
    "run's on the same workload ($check_table over $own_table, $common instances in common)" \
    [format "  %-22s %8s %10s %10s" cell ratio "own mW" "scaled mW"]
  foreach row [lrange [lsort -real -decreasing -index 4 $cell_rows] 0 7] {
    lappend scaled_lines [format "  %-22s %8.4f %10.4f %10.4f" {*}[lrange $row 0 3]]
  }
  lappend scaled_lines [format "  %-22s %8s %10.4f %10.4f" "all cells" "" $own_mw $scaled_mw] \
    [format "  cell types without a ratio, left as they are: %.4f mW" $unscaled]
}

# The grid analysis takes each SRAM's counted power in place of the timer's
foreach name [array names counted_sram] {
  set_pdnsim_inst_power -inst $sram_db_name($name) -power $counted_sram($name)
}

# Grid resistances from the technology LEF. The flow's RC settings write the
# signal wires' correlation values into the database's layers (Metal1 about
# ten times the kit's sheet resistance, the vias a tenth of theirs), and the
# grid analysis would take those.
proc lef_resistances {file} {
  set resistances {}
  set layer ""
  foreach line [split [read_text $file] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
      set layer ""
    } elseif {$layer ne "" && ![dict exists $resistances $layer] &&
              [regexp {^RESISTANCE\s+(?:RPERSQ\s+)?([-+0-9.eE]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    }
  }
  return $resistances
}
set drop_nets [expr {[setting POWER_DROP 1] ? {VDD VSS} : {}}]
set tech_lef [expr {[llength $drop_nets] ? [readable [setting POWER_TECH_LEF]] : ""}]
set block [ord::get_db_block]
set resistance_lines {}
if {[llength $drop_nets]} {
  set resistances [lef_resistances $tech_lef]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    if {![dict exists $resistances [$layer getName]]} {
      stop "$tech_lef gives no resistance for the layer [$layer getName]"
    }
    set ohms [dict get $resistances [$layer getName]]
    lappend resistance_lines [format "  %-10s %8.4f ohm, database %8.4f ohm" [$layer getName] $ohms [$layer getResistance]]
    $layer setResistance $ohms
  }
}

# Static drop
# Each rail is fed at its TopMetal1 straps on the rows where the chip's
# feeds cross them, so the straps are found in the database by net.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set feed_rows [setting FEED_ROWS {180 540 900}]
set feed_layer [setting FEED_LAYER TopMetal1]
set drop_limit_mv [expr {$supply_voltage * $drop_limit_percent * 10.0}]
set drop_lines {}
set failures {}
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
  if {$net_name ni $drop_nets} {
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no supply net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $feed_layer} {
        continue
      }
      if {[$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box getDX] / $dbu}] \
          [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  if {![llength $straps]} {
    stop "no $feed_layer strap on $net_name"
  }
  set sources $reports/$stem.$net_name.sources
  set channel [open $sources w]
  set points 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x width bottom top
    foreach y $feed_rows {
      if {$y >= $bottom && $y <= $top} {
        puts $channel [format "%.3f, %.3f, %.3f, %.4f" $x $y $width $volts]
        incr points
      }
    }
  }
  close $channel
  set voltages $reports/$stem.$net_name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages
  set worst ""
  set worst_sram 0.0
  set channel [open $voltages]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict [string trim $voltage]]} {
      continue
    }
    set drop [expr {abs($volts - $voltage) * 1e3}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    if {[string match *u_macro [lindex $fields 0]] && $drop > $worst_sram} {
      set worst_sram $drop
    }
  }
  close $channel
  if {$worst eq ""} {
    stop "no node voltage of $net_name in $voltages"
  }
  lappend drop_lines [format "  %-4s %7.3f mV (%.3f%%), fed at %d points on %d straps, worst at an SRAM pin %.3f mV" \
    $net_name $worst [expr {$worst / ($supply_voltage * 10.0)}] $points [llength $straps] $worst_sram]
  if {$worst > $drop_limit_mv} {
    lappend failures [format "%s drop %.3f mV over %.1f mV" $net_name $worst $drop_limit_mv]
  }
}

if {$power_limit_mw ne "none" && $total_mw > $power_limit_mw} {
  lappend failures [format "total %.3f mW over %.1f mW" $total_mw $power_limit_mw]
}
if {$power_limit_mw ne "none" && $scale_tables ne "none" && $scaled_total_mw > $power_limit_mw} {
  lappend failures [format "total at the check's reading %.3f mW over %.1f mW" $scaled_total_mw $power_limit_mw]
}

# Report
set lines [list "Power and static drop at the typical corner" \
  "database $design" "parasitics $spef" "activity $vcd (scope $scope)" \
  "SRAM counts $table, window [format %.3f [expr {$window_seconds * 1e6}]] us" ""]
lappend lines "Annotation" {*}$annotation_lines ""
lappend lines "Power, mW (internal and switching by group, leakage of all cells)"
foreach {label key} {clock clock sequential sequential combinational combinational \
  "SRAMs, timer" srams "SRAMs, counted" srams_counted leakage leakage} {
  lappend lines [format "  %-22s %8.3f" $label $power($key)]
}
if {$power_limit_mw eq "none"} {
  lappend lines [format "  %-22s %8.3f (not judged)" "total, SRAMs counted" $total_mw]
} else {
  lappend lines [format "  %-22s %8.3f (limit %.1f)" "total, SRAMs counted" $total_mw $power_limit_mw]
}
lappend lines [format "  %-22s %8.3f (not checked)" "total, timer alone" $timer_total_mw]
if {$scale_tables ne "none"} {
  lappend lines [format "  %-22s %8.3f (%s)" "total, check's reading" $scaled_total_mw \
    [expr {$power_limit_mw eq "none" ? "not judged" : [format "limit %.1f" $power_limit_mw]}]]
}
lappend lines ""
if {[llength $scaled_lines]} {
  lappend lines {*}$scaled_lines ""
}
lappend lines "SRAMs, mW: timer's total, its clock-pin part from duties, clock pins counted, counted total" \
  {*}$sram_lines [format "  %-46s %8.3f %8.3f %8.3f %8.3f" all $timer_sram_mw $duty_clock_mw $counted_clock_mw $counted_sram_mw] ""
if {[llength $drop_nets]} {
  lappend lines "Grid resistances from $tech_lef" {*}$resistance_lines ""
  lappend lines [format "Static drop, limit %.1f mV (%.1f%% of %.2f V), with each SRAM at its counted power" \
    $drop_limit_mv $drop_limit_percent $supply_voltage] {*}$drop_lines
  lappend lines [format "  grid power %.6e W" [expr {$total_mw * 1e-3}]] ""
} else {
  lappend lines "Static drop not analysed" ""
}
if {[llength $failures]} {
  lappend lines "POWER DROP FAIL: [join $failures {, }]"
} elseif {![llength $drop_nets] && $power_limit_mw eq "none"} {
  lappend lines "POWER DROP NOT JUDGED"
} else {
  lappend lines "POWER DROP PASS"
}
set channel [open $reports/$stem.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
