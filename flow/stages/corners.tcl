set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

define_corners slow fast
read_liberty -corner slow $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $liberty_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

# the sram has a typical view only, so both corners read it
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
