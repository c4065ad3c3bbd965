# Inverting root and taps for clk_smp and clk_sys, clock drivers over a
# slew limit, and the taps balanced again
#
# 1. Duty cycle (review W5). On final-17 at ss the clk_sys registers saw a
#    high phase up to 0.646 ns shorter than half the period: every heavily
#    loaded stage passed the rising edge later than the falling one. This
#    stage puts a clkinv_16 behind each fast controller's gate and turns
#    every tap into a clkinv_16, so that the gate drives one input in place
#    of sixteen branches and the branches and tap pads carry the inverted
#    clock. Run record Duty-18 gives the stage-by-stage figures: the gain
#    is the lighter gate and the changed sign of the branch and pad; the
#    stages below the taps still lengthen the high phase.
# 2. Clock slew (flow/stages/clock_slew.tcl). Each clock driver that the
#    survey (6_eco_survey.tcl) finds over the clock slew limits is
#    repeated, resized or split: the legs, the branches that run from the
#    die's centre to a far group of taps, the gate copies with ten
#    registers, the clk_reg tap with fourteen leaves, the macro clock
#    buffers.
# 3. Tap balance (flow/stages/clock_balance.tcl). The repeated branches are
#    faster than the pads ahead of their taps assume (review W13), so the
#    taps of clk_smp and clk_sys are timed at ss, on the extraction of the
#    input database with the changed nets estimated from placement, and
#    pads are added or removed as in 6_eco_clock.tcl.
#
# The new cells are legalized with every other cell held. Every net on
# them is created anew under its name and routed with clock layers met3 to
# met4, in two passes (review W12): first the long clock nets, whose guides
# went partly onto met1 and met2 when they were routed together with some
# 250 short ones, then the rest. The dangling-via check and antenna rounds
# follow as in 6_eco_trunk.tcl.

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/dangling_vias.tcl
source [file dirname [info script]]/eco_route.tcl
source [file dirname [info script]]/net_names.tcl
source [file dirname [info script]]/clock_slew.tcl
source [file dirname [info script]]/clock_balance.tcl
set merge_script [file normalize [file dirname [info script]]/../spef_merge.py]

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

# legalize the new and changed cells only
proc legalize_changed {insts} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every changed net is created anew under its name, since the incremental
# global router keeps the guides of a net that it already has (review W10).
proc renew_nets {names pass} {
  global block report_dir eco_output
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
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
  }
  # No -congestion_report_file: with several incremental rounds in one
  # session, a probe of this stage found the reports written under garbled
  # names in the working folder.
  global_route -end_incremental
}
proc span {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
# Two passes (review W12): the clock nets whose pins span more than 300 um
# first, then the rest.
proc route_changed {names tag} {
  global block
  set long {}
  set short {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && [span $net] > 300.0} {
      lappend long $name
    } else {
      lappend short $name
    }
  }
  utl::info FLW 654 "$tag: [llength $long] long clock nets and then [llength $short] other nets routed anew"
  renew_nets $long ${tag}_long
  renew_nets $short ${tag}_short
  return [concat $long $short]
}

# Parasitics at ss: the input's extraction, with every changed net taken
# from its global route (flow/spef_merge.py).
rename_instance_named_nets
proc load_parasitics {names tag} {
  global build_dir report_dir merge_script
  set channel [open $report_dir/duty_estimated_nets_$tag.txt w]
  puts $channel [join $names \n]
  close $channel
  estimate_parasitics -global_routing -spef_file $build_dir/6_eco_duty_estimate.spef
  utl::info FLW 673 "$tag: [exec python3 $merge_script $build_dir/6_eco2_antenna_slow.spef \
    $build_dir/6_eco_duty_estimate_slow.spef $report_dir/duty_estimated_nets_$tag.txt $build_dir/6_eco_duty_merged_slow.spef]"
  read_spef -corner slow $build_dir/6_eco_duty_merged_slow.spef
}
proc net_names {nets} {
  return [lsort -unique [lmap net $nets {$net getName}]]
}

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

# the duty edit, placed, routed globally and timed
legalize_changed $changed_insts
set routed [route_changed [net_names $changed_nets] duty]
load_parasitics $routed duty

# clock drivers over a slew limit: the tt survey of the input, and the
# network at ss after the duty edit
set drivers [survey_drivers [list $build_dir/6_eco_survey_typical.txt]]
dict for {name slew} [network_survey $block 0.675] {
  if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
    dict set drivers $name $slew
  }
}
lassign [clock_slew_edit $block $drivers $report_dir/clock_slew.txt] slew_insts slew_nets
utl::info FLW 672 "clock slew: [dict size $drivers] drivers, [llength $slew_insts] cells added or changed, see $report_dir/clock_slew.txt"
lappend changed_insts {*}$slew_insts
legalize_changed $changed_insts
lappend routed {*}[route_changed [net_names $slew_nets] slew]
set routed [lsort -unique $routed]
load_parasitics $routed slew

# tap balance on those parasitics, twice: the second round, timed on the
# first one's global routes, corrects the error of the first one's step
# (a probe on the input: 0.45 ns of clk_smp skew expected, 0.58 ns timed)
foreach round {1 2} {
  if {$round > 1} {
    load_parasitics $routed balance_$round
  }
  # a round may remove pads that the round before added
  set inst_names [lmap inst $changed_insts {$inst getName}]
  lassign [balance_taps $block $report_dir/clock_balance_duty_$round.txt] pads balance_nets
  set changed_insts {}
  foreach name $inst_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend changed_insts $inst
    }
  }
  lappend changed_insts {*}$pads
  legalize_changed $pads
  global_connect
  lappend routed {*}[route_changed $balance_nets balance_$round]
  set routed [lsort -unique $routed]
}
set channel [open $report_dir/duty_cells.txt w]
foreach inst $changed_insts {
  puts $channel [format "%-20s %s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
close $channel
set renewed {}
foreach name $routed {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend renewed $net
  }
}
utl::info FLW 674 "[llength $changed_insts] cells placed and [llength $renewed] nets routed anew"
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
