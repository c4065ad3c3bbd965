# clk_smp
create_clock -name clk_smp -period 12.019 [get_ports clk_smp]
set_clock_uncertainty -setup 0.361 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]

# clk_sys
create_clock -name clk_sys -period 15.625 [get_ports clk_sys]
set_clock_uncertainty -setup 0.469 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.050 [get_clocks clk_sys]

# clk_reg
create_clock -name clk_reg -period 62.5 [get_ports clk_reg]
set_clock_uncertainty -setup 1.875 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.050 [get_clocks clk_reg]

# clk_shift
# The scan clock is defined in functional operation as well, because the shift
# side of each switch and the test controller are clocked by it.
create_clock -name clk_shift -period 40.0 [get_ports clk_shift]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.050 [get_clocks clk_shift]

# Each switch selects its functional clock, but clk_shift also reaches the
# gate output through the switch's AND-OR. It is stopped there, so every
# register of a fast domain is clocked by its functional clock alone.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_shift] [get_pins u_smp_clock/u_gate/gate/GCLK]
# same for the clk_sys controller
set_sense -type clock -stop_propagation -clocks [get_clocks clk_shift] [get_pins u_sys_clock/u_gate/gate/GCLK]

# functional operation
# test clocking is off, so each controller passes its functional clock
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that its repair also fixes hold on the
# shift paths, which it would not see otherwise.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # sign-off holds scan_en low, so every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/cpi_common.sdc

# crossings
# clk_smp to the other clocks: synchronizers, toggle handshakes, the copy FIFO and the switch handover
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks {clk_sys clk_reg clk_shift}]
# the other clocks to clk_smp: synchronizers, toggle handshakes and the switch handover
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks {clk_sys clk_reg clk_shift}] -to [get_clocks clk_smp]
# clk_sys to clk_reg and clk_shift: status, results and readback handshakes
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks {clk_reg clk_shift}]
# clk_reg and clk_shift to clk_sys: configuration and readback handshakes, the switch handover
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks {clk_reg clk_shift}] -to [get_clocks clk_sys]
# the receiving flops of every crossing are synchronizers or held data, so no hold check applies
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_sys clk_reg clk_shift}]
# same for the crossings out of clk_sys
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks {clk_smp clk_reg clk_shift}]
# same for the crossings out of clk_reg
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks {clk_smp clk_sys clk_shift}]
# same for the crossings out of clk_shift
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks {clk_smp clk_sys clk_reg}]

# scan pins
# The chains start and end in every domain, and in functional operation the
# scan pins and test_domain carry nothing. The bound adds the pins' 20 ns budget on clk_shift
# to the clk_smp period, so the path inside the block is held to that period.
set_max_delay 32.019 -ignore_clock_latency -from [get_ports {scan_in[*] test_domain[*]}]
# same for the chain outputs
set_max_delay 32.019 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no hold check applies to scan pins that carry nothing
set_false_path -hold -from [get_ports {scan_in[*] test_domain[*]}]
# same for the chain outputs
set_false_path -hold -to [get_ports {scan_out[*]}]

# budgets count from the mean clock arrival at the registers, except where the pin is the reference
source /opt/signoff/sdc.tcl

# sample bus, timed at the pins
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay -clock clk_smp -min 1.0 $sample_inputs
set_input_delay -clock clk_smp -max 5.4 $sample_inputs

# offset input and tap output
set system_clock [at_mean_arrival clk_sys]
set system_inputs [get_ports {ofs_valid ofs_time[*] ofs_freq[*] tap_ready}]
set system_outputs [get_ports {ofs_ready tap_valid tap_data[*] tap_index[*] tap_first}]
set_input_delay {*}$system_clock -min 0.0 $system_inputs
set_input_delay {*}$system_clock -max 7.8 $system_inputs
set_output_delay {*}$system_clock -min 0.0 $system_outputs
set_output_delay {*}$system_clock -max 6.2 $system_outputs

# register port
set register_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_input_delay {*}$register_clock -max 31.25 $register_inputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
set_output_delay {*}$register_clock -max 31.25 $register_outputs

source constraints/cpi_test_pins.sdc
