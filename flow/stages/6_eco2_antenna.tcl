set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

# Antenna nets that the second round's routing left
#
# As 6_eco_antenna.tcl does for the first round: up to two more antenna
# rounds on 6_eco2.odb, each followed by the dangling-via check and the
# reroute of the nets that had one (eco_route.tcl); a round whose routing
# leaves a violation stops the stage, and with no antenna net the database
# is written unchanged. In run eco-17 the second round's own two antenna
# rounds left u_front_end/u_code_correlator/net24866 at a met1 side-area
# ratio of 432.91 against 400. The diodes are legalized alone after each
# repair, with every other cell held, as in 6_eco_trunk.tcl (DPL-0011).
# This copy and 6_eco_antenna.tcl are to be merged when the first round is
# next rebuilt.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/dangling_vias.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build_dir/6_eco2.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set eco_output 6_eco2_antenna
set no_access_file $report_dir/no_access_$eco_output.txt
check_antennas -report_file $report_dir/antennas_${eco_output}_before.txt
set round 0
while {[check_antennas] && $round < 2} {
  incr round
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set violations [route_clean round_$round 12]
  if {$violations > 0} {
    utl::error FLW 625 "antenna round $round of $eco_output left $violations routing violations, see $report_dir"
  }
}
utl::info FLW 627 "$round antenna rounds after the second round"

global_connect
check_antennas -report_file $report_dir/antennas_$eco_output.txt
check_placement -verbose
check_macros
check_supply
write_db $build_dir/$eco_output.odb
