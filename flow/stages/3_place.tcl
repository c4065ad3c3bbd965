set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/3_place
file mkdir $report_dir
set scan_dir [file dirname [info script]]/../scan

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]

# scan flops
source $scan_dir/replace.tcl
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/HI] 0]

# global placement
# Timing-driven placement took the worst functional path (the timing loop to
# its lane replicas) from -5.2 to -2.3 ns but adds about 25 minutes, more than
# CI's budget, so the stop after global placement places without it.
set global_stop [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
if {$global_stop} {
  global_placement -density 0.5 -pad_left 1 -pad_right 1
} else {
  global_placement -density 0.5 -pad_left 1 -pad_right 1 -timing_driven
}
source $scan_dir/stitch.tcl
global_connect
check_macros
check_supply global

if {$global_stop} {
  tee -file $report_dir/area_global.txt {report_design_area}
  write_db $build_dir/3_place_gp.odb
  exit
}

# repair
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
global_connect

# detailed placement
# conb_1 next to some cells breaks npc.2 in the deck, so it keeps a site free
# on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply

estimate_parasitics -placement
tee -file $report_dir/area.txt {report_design_area}
report_tns > $report_dir/timing.txt
report_wns >> $report_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing.txt
write_db $build_dir/3_place.odb
