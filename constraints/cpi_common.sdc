# drivers and loads
# The timing views leave the drivers to the integrator, so their sessions
# skip the driving cells and keep the loads.
if {![info exists ::env(VIEWS)]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# The SRAM Liberty limits its address and mask pins to 0.04 ns, the end of its
# characterization table, which no cell meets. The design limit of 0.75 ns, the
# PDK's own flow setting for this library, takes its place.
set_max_transition 0.75 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% at every corner and
# so do its setup checks. Its hold checks are negative and are left as they are.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# resets
# The domain resets are asynchronous pins. Each reaches synchronizers in the
# clk_smp domain, so every one is bounded at the clk_smp period.
set_max_delay 12.019 -ignore_clock_latency -from [get_ports {rst_smp_n rst_sys_n rst_reg_n}]
# reset release is synchronized in every domain, so no hold check applies from the pins
set_false_path -hold -from [get_ports {rst_smp_n rst_sys_n rst_reg_n}]
