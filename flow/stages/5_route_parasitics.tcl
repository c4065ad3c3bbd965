set build_dir $::env(BUILD_DIR)
set corner $::env(PARASITICS_CORNER)
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

source [file dirname [info script]]/net_names.tcl

# one corner per session, as the clock script reads them
define_corners $corner
read_liberty -corner $corner $liberty_dir/[dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner].lib
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $build_dir/5_route_global.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl

# The hand-built trees' nets carry their cells' names, which the SPEF
# reader would take for pins, so a renamed copy is written for the clock
# script and the routing stage's own database is left as it is.
rename_instance_named_nets
if {![grt::have_routes]} {
  utl::error FLW 531 "5_route_global.odb has no global routes"
}
estimate_parasitics -global_routing -spef_file $build_dir/5_route_global_$corner.spef
if {$corner eq "slow"} {
  write_db $build_dir/5_route_global_named.odb
}
