# Timing of the third revision in one mode, on extracted parasitics, with the
# paths through the patch

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir setup.tcl]
source [file join $flow_dir reports.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_SPEF)

set reports $::env(REPORT_DIR)
set mode $::env(MODE)
timing_summary $reports/timing.rpt
path_reports $reports $mode
foreach corner {slow fast} {
  report_clock_skew -corner $corner -digits 3 > $reports/clock_skew_${mode}_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_$mode.rpt

# Paths through the patch's logic and into its registers, worst first
set logic [get_pins -of_objects [get_cells u_floor.*]]
set registers [get_pins -of_objects [get_cells u_reg_file.g_floor*] -filter "direction == input"]
foreach {name through} [list logic $logic registers $registers] {
  report_checks -through $through -corner slow -path_delay max -group_path_count 10 -sort_by_slack -format summary > $reports/${mode}_patch_${name}_setup.rpt
  report_checks -through $through -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format summary > $reports/${mode}_patch_${name}_hold.rpt
}
report_checks -through $logic -corner slow -path_delay max > $reports/${mode}_patch_setup_detail.rpt
report_checks -through $logic -corner fast -path_delay min > $reports/${mode}_patch_hold_detail.rpt
