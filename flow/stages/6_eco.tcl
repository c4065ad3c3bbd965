set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/6_eco_capture.odb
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
remove_fillers
global_route -start_incremental

# changed cells and nets
# A cell is changed if it is new, resized, moved or connected otherwise than
# in the routed database. Every net on a changed cell, before or after, is
# rerouted.
set baseline [dict create]
set channel [open $build_dir/6_eco_baseline.txt r]
while {[gets $channel line] >= 0} {
  dict set baseline [lindex $line 0] [lrange $line 1 end]
}
close $channel

set changed_insts [dict create]
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  if {[dict exists $baseline $name] && [dict get $baseline $name] eq $state} {
    dict unset baseline $name
    continue
  }
  dict set changed_insts $name 1
  foreach {pin net} $pins {
    dict set changed_nets $net 1
  }
  if {[dict exists $baseline $name]} {
    foreach {pin net} [lindex [dict get $baseline $name] end] {
      dict set changed_nets $net 1
    }
    dict unset baseline $name
  }
}
# what is left in the baseline was removed
dict for {name state} $baseline {
  foreach {pin net} [lindex $state end] {
    dict set changed_nets $net 1
  }
}

# The incremental router only follows edits made in its own session, so each
# changed net is marked by taking one pin off and putting it back.
set nets {}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  lappend nets $net
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 611 "[dict size $changed_insts] cells and [llength $nets] nets changed by the repair"

# legalize the changed cells only
set statuses {}
foreach inst [$block getInsts] {
  lappend statuses $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect

foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# detailed routing
proc route {name} {
  global report_dir
  set drc_report $report_dir/drc_$name.rpt
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $violations
}

set violations [route eco]

# Rerouted nets can break the antenna rule again, so repair and reroute up
# to twice.
set round 0
while {$violations == 0 && [check_antennas] && $round < 2} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  set violations [route antenna_$round]
}
if {$violations > 0} {
  utl::error FLW 612 "detailed routing left $violations violations, see $report_dir"
}

# the diodes of the antenna rounds need their supplies
global_connect
check_antennas -report_file $report_dir/antennas.txt
check_placement -verbose
check_macros
check_supply
write_db $build_dir/6_eco.odb
