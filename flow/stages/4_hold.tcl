set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/4_hold
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

# shift mode
# The other stages time func alone, so the hold paths that only shift has
# (scan paths between domains, whose trees all carry clk_shift, and the
# input ports on clk_shift) are repaired here, in a session of their own
# with the shift constraints at both corners.
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/cpi_shift.sdc
source [file dirname [info script]]/wire_rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corner_timing $report_dir/timing_before_repair.txt
repair_timing -hold -hold_margin 0.05 -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supply

estimate_parasitics -placement
report_corner_timing $report_dir/timing.txt
tee -file $report_dir/area.txt {report_design_area}
write_db $build_dir/4_hold.odb
