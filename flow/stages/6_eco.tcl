set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

# The same session routes the tap balance (6_eco_clock_edit against
# 6_eco_clock_baseline.txt, into 6_eco_clock) and the timing repair
# (6_eco_capture against 6_eco_baseline.txt, into 6_eco).
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_input [setting ECO_INPUT 6_eco_capture]
set eco_baseline [setting ECO_BASELINE 6_eco_baseline.txt]
set eco_output [setting ECO_OUTPUT 6_eco]

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/dangling_vias.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build_dir/$eco_input.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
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
set channel [open $build_dir/$eco_baseline r]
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

# tie cells against their padding
# The routing stage's antenna rounds place diodes without the tie cells'
# padding, and in run cpi-25 two conb_1 cells beside the response macro
# then failed the placement check. Such a tie cell is legalized again with
# the changed cells and its nets are rerouted.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && ![dict exists $changed_insts [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend ties [$box yMin] [list $inst [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
  }
}
set crowded_ties 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $ties [$box yMin]] || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  foreach tie [dict get $ties [$box yMin]] {
    lassign $tie tie_inst low high
    if {[$box xMax] > $low && [$box xMin] < $high && ![dict exists $changed_insts [$tie_inst getName]]} {
      dict set changed_insts [$tie_inst getName] 1
      foreach iterm [$tie_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set changed_nets [$net getName] 1
        }
      }
      incr crowded_ties
    }
  }
}
utl::info FLW 626 "$crowded_ties tie cells within their padding of a neighbour legalized again"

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

# Cells that are not in the given dict are held while the others are
# legalized, so that no routed cell moves under its wires.
proc hold_cells {block movable} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      lappend statuses $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}
proc release_cells {statuses} {
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# legalize the changed cells only
set statuses [hold_cells $block $changed_insts]
detailed_placement
release_cells $statuses
check_placement -verbose
global_connect

# A rerouted net leaves the clock_trunk rule. In run eco-12 the tap
# balance rerouted 138 branch, tap and pad nets on the rule and on met3 and
# met4 alone, and the router stopped at 590 violations, met3 spacing and
# shorts on those nets above all, unchanged from its fourth pass on.
set ndr_taken 0
# Pins that an earlier attempt of this stage found without an access point
# (DRT-1231, see route below): their nets are rerouted too.
set no_access_file $report_dir/no_access_$eco_output.txt
if {[file exists $no_access_file]} {
  set channel [open $no_access_file r]
  foreach pin [split [string trim [read $channel]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
  }
  close $channel
  utl::info FLW 617 "nets of the pins in $no_access_file rerouted as well"
}

foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_taken
  }
}
utl::info FLW 616 "$ndr_taken rerouted nets taken off their non-default rule"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$eco_output.rpt

# nets left without a route guide
# In run eco-14, 36 of the 93 nets that the repair created got no guide
# from the incremental global route, and detailed routing left them
# without a wire. Such nets are created anew under the same name
# (guide_nets in eco_route.tcl), and any net still without a guide stops
# the stage.
guide_nets $nets eco

# detailed routing
# The router can reroute parts of clock nets that the ECO did not touch and
# leave them open with dangling vias (run eco-14, 12 of the 48 open nets in
# final-14), so route_clean takes those vias out and reroutes their nets.
set violations [route_clean eco]
if {$violations > 0} {
  utl::error FLW 612 "detailed routing left $violations violations, see $report_dir"
}
# restart point, and the result if the antenna rounds cannot route
check_placement -verbose
check_macros
check_supply
write_db $build_dir/${eco_output}_droute.odb
check_antennas -report_file $report_dir/antennas_${eco_output}_droute.txt

# Rerouted nets can break the antenna rule again, so repair and reroute up
# to twice. In runs eco-10 and eco-11 on route-10 the first round's routing
# stalled at 155, 129, 81, 70, 67 and 67 violations in two crowded spots of
# the front end, the same figures with every other cell held in place (so
# the 21 cells that the legalizer moved were the new diodes), and diodes
# placed before detailed routing stopped the router with DRT-1231 (runs
# eco-11a and eco-11b). A round's routing therefore stops after 12 passes,
# and if it leaves any violation, the database before the rounds is the
# stage's result and its antenna nets stay, listed in the report.
set round 0
set kept_before_rounds 0
while {[check_antennas] && $round < 2} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  check_placement -verbose
  set violations [route_clean antenna_$round 12]
  if {$violations > 0} {
    utl::warn FLW 614 "antenna round $round left $violations routing violations; the database before the antenna rounds is kept, with the antenna nets of antennas_${eco_output}_droute.txt"
    set kept_before_rounds 1
    break
  }
}
if {$kept_before_rounds} {
  file copy -force $build_dir/${eco_output}_droute.odb $build_dir/$eco_output.odb
  exit
}

# the diodes of the antenna rounds need their supplies
global_connect
check_antennas -report_file $report_dir/antennas_$eco_output.txt
check_placement -verbose
check_macros
check_supply
write_db $build_dir/$eco_output.odb
