# clk_smp
create_clock -name clk_smp -period 12.019 [get_ports clk_smp]
set_clock_uncertainty -setup 0.361 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]

# clk_sys
create_clock -name clk_sys -period 15.625 [get_ports clk_sys]
set_clock_uncertainty -setup 0.469 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.050 [get_clocks clk_sys]

# clk_shift clocks clk_reg's domain and the shift side of the switches
create_clock -name clk_shift -period 40.0 [get_ports clk_shift]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.050 [get_clocks clk_shift]

# capture clocks of the fast domains
# The gate opens only once its switch reports the functional clock, so the gate
# output carries the functional clock alone. The clock is defined there to stop
# clk_shift, which the switch's AND-OR would otherwise pass to every register.
create_generated_clock -name clk_smp_capture -source [get_ports clk_smp] -master_clock clk_smp -divide_by 1 -combinational [get_pins u_smp_clock/u_gate/gate/GCLK]
set_clock_uncertainty -setup 0.361 [get_clocks clk_smp_capture]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp_capture]
# same for the clk_sys controller
create_generated_clock -name clk_sys_capture -source [get_ports clk_sys] -master_clock clk_sys -divide_by 1 -combinational [get_pins u_sys_clock/u_gate/gate/GCLK]
set_clock_uncertainty -setup 0.469 [get_clocks clk_sys_capture]
set_clock_uncertainty -hold 0.050 [get_clocks clk_sys_capture]

# at-speed capture
# test clocking on, the clk_reg multiplexer selects clk_shift
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# clk_reg is not used in test and is held low
set_case_analysis 0 [get_ports clk_reg]

source constraints/cpi_common.sdc

# crossings
# clk_smp to clk_sys and clk_shift: synchronizers, handshakes, the copy FIFO and the gate enables
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks clk_smp*] -to [get_clocks {clk_sys* clk_shift}]
# clk_sys and clk_shift to clk_smp: synchronizers, handshakes and the switch handover
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks {clk_sys* clk_shift}] -to [get_clocks clk_smp*]
# clk_sys to clk_shift: status, results and readback handshakes, the switch handover
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_sys*] -to [get_clocks clk_shift]
# clk_shift to clk_sys: configuration and readback handshakes, the switch handover
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_shift] -to [get_clocks clk_sys*]
# the receiving flops of every crossing are synchronizers or held data, so no hold check applies
set_false_path -hold -from [get_clocks clk_smp*] -to [get_clocks {clk_sys* clk_shift}]
# same for the crossings out of clk_sys
set_false_path -hold -from [get_clocks clk_sys*] -to [get_clocks {clk_smp* clk_shift}]
# same for the crossings out of clk_shift
set_false_path -hold -from [get_clocks clk_shift] -to [get_clocks {clk_smp* clk_sys*}]

# tester pins
# In capture the tester drives and strobes the functional and scan pins on
# clk_shift with a 20 ns budget, so each bound from or to a pin adds that budget
# to the period of the domain behind it.
set tester_inputs [get_ports {smp_valid smp_data[*] ofs_valid ofs_time[*] ofs_freq[*] tap_ready reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[*] test_domain[*]}]
set tester_outputs [get_ports {ofs_ready tap_valid tap_data[*] tap_index[*] tap_first reg_ack reg_rdata[*] scan_out[*]}]
set_max_delay 32.019 -ignore_clock_latency -from $tester_inputs -to [get_clocks clk_smp*]
# same into clk_sys
set_max_delay 35.625 -ignore_clock_latency -from $tester_inputs -to [get_clocks clk_sys*]
# same out of clk_smp
set_max_delay 32.019 -ignore_clock_latency -from [get_clocks clk_smp*] -to $tester_outputs
# same out of clk_sys
set_max_delay 35.625 -ignore_clock_latency -from [get_clocks clk_sys*] -to $tester_outputs

source /opt/signoff/sdc.tcl
source constraints/cpi_test_pins.sdc
source constraints/cpi_tester_ports.sdc
