# Scan shift mode of the speed grade 150 MHz, both clocks from the tester

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Test mode takes the raw reset pins; the scan enable is timed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Clock domain crossings
# In shift mode the tester drives both clocks with the same period and
# edges, so paths between them are timed as one clock for setup. The tester
# does not align the two pins to a fraction of a nanosecond, so hold is not
# checked between them; no chain crosses the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Test ports
# Chains 0 to 6 run on clk and chain 7 on reg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]

# The scan enable reaches the flops of both clocks and has a budget on each
set_input_delay {*}$core_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$register_clock -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$register_clock -min 0.0 -add_delay [get_ports scan_en]
