# Power grid: Metal1 rails fed from TopMetal1 straps, Metal5 over the SRAMs only

source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells: rails and straps, which are the block's supply pins
set strap_spacing [expr {$::env(STRAP_PITCH) / 2.0 - $::env(STRAP_WIDTH)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
  -spacing $strap_spacing -offset $::env(STRAP_OFFSET) -extend_to_boundary
# Narrow via stacks leave Metal2 and Metal4 tracks free beside them in each
# strap's column, where full-width stacks closed the column to vertical wires
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(STRAP_VIA_COLUMNS)

# SRAMs
# Metal5 runs parallel to the rails, so it stays over the SRAMs, where it
# crosses every band of their Metal4 supply pins.
set macro_spacing [expr {$::env(MACRO_STRAP_PITCH) / 2.0 - $::env(MACRO_STRAP_WIDTH)}]
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -halo $::env(MACRO_GRID_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -spacing $macro_spacing -offset $::env(MACRO_STRAP_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
