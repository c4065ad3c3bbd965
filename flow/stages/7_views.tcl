set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
set view $::env(VIEW)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# abstract
if {$view eq "lef"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/cpi.lef
  exit
}

# timing model
# One corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output and hides hold misses.
array set library {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
if {![info exists library($view)]} {
  utl::error FLW 701 "VIEW is $view, not lef, slow, typical or fast"
}
define_corners $view
read_liberty -corner $view $liberty_dir/$library($view).lib
read_liberty -corner $view $::env(SRAM_LIB)
read_db $build_dir/6_final.odb

# The integrator drives the pins, so the constraints are read without the
# block's own driving cells.
set ::env(VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final_$view.spef
write_timing_model -library_name cpi_$view -cell_name cpi $view_dir/cpi_$view.lib
