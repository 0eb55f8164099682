# Clock of the patch alone; its ports are nets of the block
create_clock -name clk -period 8.333 [get_ports clk]

# Register outputs arrive early, the old next states late in the cycle, as
# the routed second stepping times them
set_input_delay 1.5 -clock clk [get_ports {request_sync ack hold_we hold_addr[*] hold_wdata[*] enable cell_segment[*]}]
set_input_delay 5.0 -clock clk [get_ports {locked_write_next read_next[*]}]
set_input_delay 6.0 -clock clk [get_ports {found_dark[*] found_bright[*]}]
set_output_delay 1.0 -clock clk [all_outputs]
