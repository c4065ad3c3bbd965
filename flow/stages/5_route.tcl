set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/5_route
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

read_db $build_dir/4_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]

# global routing
# Tracks are reserved mostly on met1 and met2, where the cell pins and the
# macro pin escapes crowd. These figures routed a flat block with six of
# these SRAMs without overflow.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Without -allow_congestion the router stops on any overflow that remains,
# so detailed routing never starts on a congested database.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
report_corner_timing $report_dir/timing_global_before_repair.txt

repair_design
repair_timing -setup -repair_tns 100 -max_iterations 30 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

# antennas
# The run-time SRAM abstract carries gate areas on its inputs, so nets into
# the macros are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# The diodes load the nets that they protect, which took hold at the slow
# corner from met to -0.13 ns, so hold is repaired once more.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_hold.rpt
check_placement -verbose
write_guides $report_dir/route.guide

estimate_parasitics -global_routing
report_corner_timing $report_dir/timing_global.txt
report_clocks $report_dir/clocks_global.txt
write_db $build_dir/5_route_global.odb

# detailed routing
set route_options [list -output_drc $report_dir/drc.rpt -output_maze $report_dir/maze.log \
  -output_guide_coverage $report_dir/guide_coverage.csv -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options

# The detailed routes differ from the global ones, and the first run left
# 113 nets over the antenna ratio. Each round of repair reroutes.
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $report_dir/antennas.txt
global_connect
check_supply
write_db $build_dir/5_route.odb
