# Margins and port budgets shared by both modes, with the second stepping's
# 4.2 ns budgets on the wide buses

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Wide buses
set bus_inputs [get_ports {pix_valid pix_data[*] dfo_ready dfr_valid dfr_data[*] def_ready}]
set bus_outputs [get_ports {pix_ready dfo_valid dfo_data[*] dfr_ready def_valid def_data[*]}]
set_input_delay {*}$core_clock -max 4.2 $bus_inputs
set_input_delay {*}$core_clock -min 0.0 $bus_inputs
set_output_delay {*}$core_clock -max 4.2 $bus_outputs
set_output_delay {*}$core_clock -min 0.0 $bus_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set_input_delay {*}$register_clock -max 11.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 11.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Resets
# Both resets are asserted asynchronously: bound the path from the pin and
# drop its hold check, as for any asynchronous input. Release is timed
# behind the synchronizers.
set_max_delay -ignore_clock_latency 6.4 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
