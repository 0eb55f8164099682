# Worst path of each path class: setup at the slow corner, hold at the fast
# corner and at the slow one. Reads INPUT_DB with SDC, and INPUT_SPEF when it is given (else the
# placement's estimate). With CLOCK_TREE_BUILT = 0 the clocks stay ideal.
# Writes REPORT_DIR/path_classes.rpt (one row a class) and the worst path of
# each class in full to REPORT_DIR/path_classes_detail.rpt.

set built [expr {![info exists ::env(CLOCK_TREE_BUILT)] || $::env(CLOCK_TREE_BUILT)}]
if {$built} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reports.tcl]
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(INPUT_SPEF)] && $::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
} else {
  estimate_parasitics -placement
}

set reports $::env(REPORT_DIR)
set srams [get_cells u_histogram.g_bank*.u_bank.u_sram.u_macro]
if {[llength $srams] != 8} {
  error "expected 8 SRAMs, found [llength $srams]"
}
proc flop_pins {pattern pin} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "lib_pin_name == $pin"
}
set bank_clocks [flop_pins u_histogram.g_bank*.u_bank.* CLK]
set bank_data [flop_pins u_histogram.g_bank*.u_bank.* D]
set table_clocks [flop_pins u_table.* CLK]
set classifier_data [flop_pins u_classifier.* D]
set read_data [flop_pins u_reg_file.read_data* D]
set reset_flops [get_cells {u_core_reset.* u_reg_reset.*}]
set bus_inputs [get_ports {pix_valid pix_data[*] dfo_ready def_ready}]
set bus_outputs [get_ports {dfo_valid dfo_data[*] def_valid def_data[*]}]
set return_inputs [get_ports {dfr_valid dfr_data[*]}]
set return_outputs [get_ports {dfr_ready}]

# Class name, then the arguments that select its paths
set classes [list \
  sram_read [list -from $srams] \
  sram_inputs [list -to $srams] \
  bank_loop [list -from $bank_clocks -to $bank_data] \
  pix_ready [list -to [get_ports pix_ready]] \
  table_lookup [list -from $table_clocks -to $classifier_data] \
  register_read [list -to $read_data] \
  reset_release [list -from $reset_flops] \
  crossing_to_clk [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
  crossing_to_reg_clk [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  bus_inputs [list -from $bus_inputs] \
  bus_outputs [list -to $bus_outputs] \
  return_inputs [list -from $return_inputs] \
  return_outputs [list -to $return_outputs]]

# The memory test's own paths, where the revision has the test: control to
# the channel units, channel units through the multiplexers into the SRAMs,
# the banks' captured read data into the channel units' compare, and results
# back
set test_control [get_cells -quiet u_mbist_control.*]
if {[llength $test_control]} {
  set channel_clocks [flop_pins g_test_channel*.u_mbist.* CLK]
  set channel_data [flop_pins g_test_channel*.u_mbist.* D]
  lappend classes \
    test_operation [list -from [flop_pins u_mbist_control.* CLK] -to $channel_data] \
    test_sram_inputs [list -from $channel_clocks -to $srams] \
    test_read_compare [list -from [flop_pins {u_histogram.g_bank*.u_bank.read_data* u_histogram.g_bank*.u_bank.read_high*} CLK] -to $channel_data] \
    test_results [list -from $channel_clocks -to [flop_pins u_mbist_control.* D]]
}
lappend classes all {}

proc worst {selection corner delay} {
  set ends [find_timing_paths {*}$selection -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return [list "" "" ""]
  }
  set end [lindex $ends 0]
  list [format "%.3f" [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set table [open $reports/path_classes.rpt w]
set detail [open $reports/path_classes_detail.rpt w]
puts $table [format "%-20s %9s %9s %9s  %s" class setup_ns hold_ns hold_slow "worst setup path (slow); worst hold path (fast)"]
foreach {name selection} $classes {
  lassign [worst $selection slow max] setup setup_from setup_to
  lassign [worst $selection fast min] hold hold_from hold_to
  lassign [worst $selection slow min] hold_slow
  if {$setup eq "" && $hold eq ""} {
    error "path class $name selects no path"
  }
  puts $table [format "%-20s %9s %9s %9s  %s -> %s; %s -> %s" $name $setup $hold $hold_slow $setup_from $setup_to $hold_from $hold_to]
  puts $detail "==== $name: setup at the slow corner"
  with_output_to_variable text {report_checks {*}$selection -corner slow -path_delay max -digits 3 -fields {fanout cap slew}}
  puts $detail $text
  puts $detail "==== $name: hold at the fast corner"
  with_output_to_variable text {report_checks {*}$selection -corner fast -path_delay min -digits 3 -fields {fanout cap slew}}
  puts $detail $text
}
close $table
close $detail
puts [string trim [read_file $reports/path_classes.rpt]]
