set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

# Antenna nets that the ECO's two rounds left
#
# The ECO stage repairs antennas in two rounds after its routing. In run
# eco-15 the second round inserted 4 diodes and left two nets in
# u_fold/lane[2].u_lane over the rule (met1 side-area ratio 409.82 against
# 400, met3 3081.27 against 2778.20), where eco-14's two rounds had left
# none. This stage runs up to two more rounds on the ECO's database; with
# no antenna net it writes the database unchanged. Each round's routing
# is followed by the dangling-via check and the reroute of the nets that
# had one (eco_route.tcl); a round whose routing leaves a violation stops
# the stage. In eco-16's first attempt the round's routing left
# smp_clock_branch_1_n with two dangling vias on met4, as the ECO's own
# routing had done to twelve trunk nets.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/dangling_vias.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl

set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set eco_output 6_eco_antenna
set no_access_file $report_dir/no_access_6_eco_antenna.txt
check_antennas -report_file $report_dir/antennas_6_eco_antenna_before.txt
set round 0
while {[check_antennas] && $round < 2} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  check_placement -verbose
  set violations [route_clean round_$round 12]
  if {$violations > 0} {
    utl::error FLW 625 "antenna round $round of 6_eco_antenna left $violations routing violations, see $report_dir"
  }
}
utl::info FLW 627 "$round antenna rounds after the ECO"

global_connect
check_antennas -report_file $report_dir/antennas_6_eco_antenna.txt
check_placement -verbose
check_macros
check_supply
write_db $build_dir/6_eco_antenna.odb
