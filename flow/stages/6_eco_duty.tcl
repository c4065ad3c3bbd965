# Inverting root and taps for clk_smp and clk_sys
#
# On final-17 at ss the clk_sys registers see a high phase up to 0.646 ns
# shorter than half the period (review W5). Every heavily loaded stage of
# the tree, the controller's gate, the branches, the taps and the leaves,
# passes the rising edge later than the falling one, so their distortion
# adds up along the tree. This stage puts a clkinv_16 behind each fast
# controller's gate and turns every tap into a clkinv_16. The branches and
# tap pads then carry the inverted clock and the taps give the registers
# their own edge back, so the distortion of the stages above the taps
# changes sign and cancels most of that of the stages below. The gate now
# drives one input in place of sixteen branches, and the one-stage tap is
# faster than the two-stage clkbuf_16, so insertion also falls.
#
# A timing probe of the edit on final-17's extraction at ss (tap nets read
# from it, the new root nets estimated) moved the largest distortion from
# -0.646 to +0.324 ns for clk_sys and from -0.575 to +0.256 ns for clk_smp,
# and the latest clk_sys tap output from 3.75 to 3.01 ns.
#
# The new cells are legalized with every other cell held, every net on
# them is created anew under its name and routed on met3 and met4 (clock
# layers of this session), and the dangling-via check and antenna rounds
# follow as in 6_eco_trunk.tcl.

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/dangling_vias.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build_dir/6_eco2_antenna.odb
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
set eco_output 6_eco_duty
set no_access_file $report_dir/no_access_$eco_output.txt
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]

remove_fillers

# edit
set changed_insts {}
set changed_nets {}
foreach domain {smp sys} {
  set gate [$block findInst u_${domain}_clock/u_gate/gate]
  set gate_output [$gate findITerm GCLK]
  set root_net [$gate_output getNet]

  set gated [odb::dbNet_create $block ${domain}_clock_gated]
  $gated setSigType CLOCK
  $gate_output disconnect
  $gate_output connect $gated
  set root [odb::dbInst_create $block $inverter ${domain}_clock_root]
  $root setLocation {*}[$gate getLocation]
  $root setOrient [$gate getOrient]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $gated
  [$root findITerm Y] connect $root_net
  lappend changed_insts $root
  lappend changed_nets $gated $root_net

  # Each tap is replaced under its own name at its own place.
  set taps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${domain}_clock_tap_\[0-9\]+\$" $name]} {
      continue
    }
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
      utl::error FLW 650 "$name is a [[$inst getMaster] getName], not a clkbuf_16"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set tap [odb::dbInst_create $block $inverter $name]
    $tap setLocation {*}$location
    $tap setOrient $orient
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $input
    [$tap findITerm Y] connect $output
    lappend changed_insts $tap
    lappend changed_nets $input $output
    incr taps
  }
  if {$taps != 64} {
    utl::error FLW 651 "$domain has $taps taps, not 64"
  }
  utl::info FLW 652 "$domain: root inverter behind u_${domain}_clock/u_gate/gate, $taps taps turned into clkinv_16"
}

# legalize the new cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set channel [open $report_dir/duty_cells.txt w]
foreach inst $changed_insts {
  puts $channel [format "%-20s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
close $channel

# Pins that an earlier attempt of this stage found without an access point
# (DRT-1231): their nets are routed anew too.
if {[file exists $no_access_file]} {
  set channel [open $no_access_file r]
  foreach pin [split [string trim [read $channel]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [$iterm getNet]
    }
  }
  close $channel
  utl::info FLW 653 "nets of the pins in $no_access_file routed anew as well"
}

# Every changed net is created anew under its name, since the incremental
# global router keeps the guides of a net that it already has (review W10).
set names [lsort -unique [lmap net $changed_nets {$net getName}]]
global_route -start_incremental
set renewed {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set fresh [odb::dbNet_create $block ${name}__renewed]
  $fresh setSigType [$net getSigType]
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
utl::info FLW 654 "[llength $changed_insts] cells placed and [llength $renewed] nets routed anew"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$eco_output.rpt
guide_nets $renewed duty

set violations [route_clean duty]
if {$violations > 0} {
  utl::error FLW 655 "detailed routing of the inverted trees left $violations violations, see $report_dir"
}

# antenna rounds, as in 6_eco_trunk.tcl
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
  set violations [route_clean antenna_$round 12]
  if {$violations > 0} {
    utl::error FLW 656 "antenna round $round of $eco_output left $violations routing violations, see $report_dir"
  }
}
utl::info FLW 657 "$round antenna rounds after routing the inverted trees"

global_connect
check_antennas -report_file $report_dir/antennas_$eco_output.txt
check_placement -verbose
check_macros
check_supply
write_db $build_dir/$eco_output.odb
