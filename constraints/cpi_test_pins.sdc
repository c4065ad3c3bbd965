# test pins
# The tester drives and strobes the test pins on clk_shift. Half of the 40 ns
# period is left to the chip outside the block on each side.
set shift_clock [at_mean_arrival clk_shift]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {scan_in[*] test_domain[*]}]
set_input_delay {*}$shift_clock -max 20.0 [get_ports {scan_in[*] test_domain[*]}]
set_output_delay {*}$shift_clock -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_clock -max 20.0 [get_ports {scan_out[*]}]
