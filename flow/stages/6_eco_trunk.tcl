# Long clock nets routed anew on the upper layers
#
# Final-16's clock nets carry most of their wire on met1 and met2: the 16
# branch nets of clk_smp hold 950 to 2,860 um of wire, nearly all of it on
# met1 and met2 (smp_clock_branch_6_n: 1,687 um of met1 and 1,168 um of
# met2, nothing above), and the extraction gives them 2 to 5 kohm. That is
# the 1.1 to 1.4 ns of wire per branch and tap that final-16's insertion and
# skew carry, and the 1.99 ns of slew at the pads of clk_smp's taps 8 to 11.
# The cause is the clock_trunk rule of the routing stage: it doubles width
# and spacing on met3 and met4 only, so that the global router counts each
# trunk net as two or three tracks there and one on met1 and met2, and
# takes met1 and met2. The ECO's reroutes kept the old guides, since the
# incremental global router does not route a net again that it already has
# a route for (a probe on 6_eco_antenna.odb: the guides of three branch
# nets were the same after a reroute with any layer setting; created anew,
# the same nets were given 990 to 1,090 um of met3, 580 to 770 um of met4
# and about 200 um of met2).
#
# This stage takes every clock net whose pins span more than 150 um (half
# the perimeter of their box) off the rule, creates it anew under its name,
# so that the global router routes it from the start on met3 and met4
# (clock layers met3 to met4 in this session), and routes it in detail. The
# dangling-via check and the antenna rounds follow as in the other ECO
# stages. The cells are not touched.

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/dangling_vias.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build_dir/6_eco_antenna.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_output 6_eco_trunk
set no_access_file $report_dir/no_access_$eco_output.txt
set span_limit 150

# the clock nets to route anew
set selected {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  if {$span > $span_limit} {
    lappend selected [list [$net getName] $span [expr {[$net getNonDefaultRule] ne "NULL"}]]
  }
}
if {![llength $selected]} {
  utl::error FLW 640 "no clock net spans more than $span_limit um"
}
set channel [open $report_dir/trunk_nets.txt w]
puts $channel "# clock nets routed anew: name, half-perimeter of the pins in um, on the clock_trunk rule before"
foreach item $selected {
  puts $channel [format "%-48s %8.1f %d" {*}$item]
}
close $channel

# routed length per layer, from the detailed routes
proc layer_lengths {names} {
  global block
  set lengths [dict create]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set text [report_layer_text $name]
    foreach {match layer um} [regexp -all -inline {Layer (\S+) : ([0-9.]+)um} $text] {
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $um : $um}]
    }
  }
  return $lengths
}
proc report_layer_text {name} {
  tee -quiet -variable ::layer_text [list report_wire_length -net $name -detailed_route -verbose]
  return $::layer_text
}
set names [lmap item $selected {lindex $item 0}]
set before [layer_lengths $names]
utl::info FLW 641 "[llength $names] clock nets over $span_limit um are routed anew; routed before: $before"

remove_fillers
global_route -start_incremental
set renewed {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set fresh [odb::dbNet_create $block ${name}__renewed]
  $fresh setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  lappend renewed $fresh
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_$eco_output.rpt
guide_nets $renewed trunk

set guides [dict create]
foreach net $renewed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set um [expr {double([$box dx] + [$box dy]) / $dbu}]
    dict set guides $layer [expr {[dict exists $guides $layer] ? [dict get $guides $layer] + $um : $um}]
  }
}
utl::info FLW 642 "guides of the renewed nets, um of box sides per layer: $guides"

set violations [route_clean trunk]
if {$violations > 0} {
  utl::error FLW 643 "detailed routing of the renewed clock nets left $violations violations, see $report_dir"
}
utl::info FLW 644 "renewed clock nets routed: [layer_lengths $names]"

# antenna rounds, as in 6_eco_antenna.tcl
set round 0
while {[check_antennas] && $round < 2} {
  incr round
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  # The diodes' own legalization ignores the padding of conb_1: in the
  # first attempt of this stage a diode stood within the padding beside
  # u_test_clock/u_reg_gate/gate_31 (DPL-0011). The diodes alone are
  # legalized again, with every other cell held.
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
  set violations [route_clean antenna_$round 12]
  if {$violations > 0} {
    utl::error FLW 645 "antenna round $round of $eco_output left $violations routing violations, see $report_dir"
  }
}
utl::info FLW 646 "$round antenna rounds after routing the clock nets"

global_connect
check_antennas -report_file $report_dir/antennas_$eco_output.txt
check_placement -verbose
check_macros
check_supply
write_db $build_dir/$eco_output.odb
