# Functional mode of the speed grade 150 MHz

# Clocks
create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]

# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Clock domain crossings
# clk and reg_clk are asynchronous. Crossings go through synchronizers or
# carry data that is held while the handshake settles, so each one gets a
# datapath bound under one clk period and no hold check.
set_max_delay -ignore_clock_latency 6.4 -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 6.4 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Test ports
# The chains carry no data in functional operation. Their ports keep the
# base's 3.3 ns budget on their own clock, so that every endpoint stays timed.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.3 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 3.3 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$register_clock -max 3.3 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 3.3 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[7]}]
