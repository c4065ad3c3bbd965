# functional ports under test
# In shift and capture the tester also drives and strobes the functional pins
# on clk_shift, with the same budget as the test pins.
set tester_inputs [get_ports {smp_valid smp_data[*] ofs_valid ofs_time[*] ofs_freq[*] tap_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set tester_outputs [get_ports {ofs_ready tap_valid tap_data[*] tap_index[*] tap_first reg_ack reg_rdata[*]}]
set_input_delay {*}$shift_clock -min 0.0 $tester_inputs
set_input_delay {*}$shift_clock -max 20.0 $tester_inputs
set_output_delay {*}$shift_clock -min 0.0 $tester_outputs
set_output_delay {*}$shift_clock -max 20.0 $tester_outputs
