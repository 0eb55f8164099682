# Timing of the finished ECO in one mode, on its extracted parasitics

set ::clock_tree_built 1
set flow_dir [file join [file dirname [info script]] .. flow]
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

# Paths through the moved bus, worst first
report_checks -through [get_ports dfr_*] -corner slow -path_delay max -group_path_count 10 -format summary > $reports/${mode}_bus_setup.rpt
report_checks -through [get_ports dfr_*] -corner fast -path_delay min -group_path_count 10 -format summary > $reports/${mode}_bus_hold.rpt
