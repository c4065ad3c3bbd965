# clk_shift
create_clock -name clk_shift -period 40.0 [get_ports clk_shift]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.050 [get_clocks clk_shift]

# clk_smp and clk_sys reach only their controllers' switches in shift
create_clock -name clk_smp -period 12.019 [get_ports clk_smp]
set_clock_uncertainty -setup 0.361 [get_clocks clk_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_smp]
create_clock -name clk_sys -period 15.625 [get_ports clk_sys]
set_clock_uncertainty -setup 0.469 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.050 [get_clocks clk_sys]

# shift clocks of the fast domains
# Each switch has selected clk_shift before its gate opens, so the gate output
# carries clk_shift alone. The clock is defined there to stop the functional
# clock, which the switch's AND-OR would otherwise pass to every register.
create_generated_clock -name clk_shift_smp -source [get_ports clk_shift] -master_clock clk_shift -divide_by 1 -combinational [get_pins u_smp_clock/u_gate/gate/GCLK]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift_smp]
set_clock_uncertainty -hold 0.050 [get_clocks clk_shift_smp]
# same for the clk_sys controller
create_generated_clock -name clk_shift_sys -source [get_ports clk_shift] -master_clock clk_shift -divide_by 1 -combinational [get_pins u_sys_clock/u_gate/gate/GCLK]
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift_sys]
set_clock_uncertainty -hold 0.050 [get_clocks clk_shift_sys]

# scan shift
# test clocking on, the clk_reg multiplexer selects clk_shift
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# clk_reg is not used in test and is held low
set_case_analysis 0 [get_ports clk_reg]

source constraints/cpi_common.sdc

# crossings
# clk_smp to the shift clocks: the switch handover and the gate enable
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_shift*]
# shift clocks to clk_smp: the switch handover
set_max_delay 12.019 -ignore_clock_latency -from [get_clocks clk_shift*] -to [get_clocks clk_smp]
# clk_sys to the shift clocks: the switch handover and the gate enable
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_shift*]
# shift clocks to clk_sys: the switch handover
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_shift*] -to [get_clocks clk_sys]
# the switch flops are synchronizers, so no hold check applies across them
set_false_path -hold -from [get_clocks {clk_smp clk_sys}] -to [get_clocks clk_shift*]
# same in the other direction
set_false_path -hold -from [get_clocks clk_shift*] -to [get_clocks {clk_smp clk_sys}]

# test domain select
# test_domain reaches the controllers' capture flops on the functional clocks,
# with its 20 ns clk_shift budget, so the bound adds that budget to the period.
set_max_delay 32.019 -ignore_clock_latency -from [get_ports {test_domain[*]}] -to [get_clocks clk_smp]
# same for clk_sys
set_max_delay 35.625 -ignore_clock_latency -from [get_ports {test_domain[*]}] -to [get_clocks clk_sys]

source /opt/signoff/sdc.tcl
source constraints/cpi_test_pins.sdc
source constraints/cpi_tester_ports.sdc
