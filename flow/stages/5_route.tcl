set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/5_route
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

# Global routing writes 5_route_global.odb and, with ROUTE_STOP=global,
# ends there, so that the run is judged before detailed routing; with
# ROUTE_START=global detailed routing starts from that database.
set start_global [expr {[info exists ::env(ROUTE_START)] && $::env(ROUTE_START) eq "global"}]
if {$start_global} {
  read_db $build_dir/5_route_global.odb
} else {
  read_db $build_dir/4_hold.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# routing layers
# Tracks are reserved mostly on met1, where the cell pins crowd. Nine
# tenths of route-21p's overflow was vertical in the front end's strip, on
# met2 (3,902) and met4 (1,605), with 35% of met2 held back, so met2 keeps
# the router's default of a fifth. The router's region adjustment, which
# would have done that in the strip alone, gave met2 a derated resource of
# 15,400,049 against 1,258,442 tracks (GRT-0053), so it is not used.
# The clock layer range binds only the clock nets that reach no register
# clock pin, which are the trunk and the nets into the clock gates, and
# only while those layers have room: in run cpi-25 branch nets in an
# overflowing channel took up to 1.7 mm of met1 and met2. Leaf nets and
# the SRAM clock nets use met1 to met4 like signals.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {!$start_global} {
  source [file dirname [info script]]/global_route.tcl
}
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
  exit
}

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
