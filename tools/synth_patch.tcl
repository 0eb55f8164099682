# Synthesis of an ECO's functional patch with gatesyn, with the same cells,
# register rules and wire estimate as the block's synthesis

set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $env(SYNTH_DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_retiming -off

read_rtl -top $env(PATCH_TOP) $env(PATCH_SOURCES)
link_design
read_sdc $env(PATCH_SDC)
synthesize -effort $env(SYNTH_EFFORT)
report_cell_usage -flat > $env(PATCH_REPORTS)/cells.rpt
report_checks -path_count 5 > $env(PATCH_REPORTS)/timing.rpt
write_netlist $env(PATCH_NETLIST)
