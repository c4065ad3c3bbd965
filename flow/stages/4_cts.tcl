set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/4_cts
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# register and macro clock pins of a clock, in um, without the controllers'
# own switch registers
proc sink_locations {clock} {
  set locations {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match u_*_clock/* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend locations [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return $locations
}

# Shifts every cell of a controller by the same step, so that its reference
# cell lands on x y. The repair buffers of placement that carry the
# controller's name lie far from it, so the group's box is no reference.
proc move_group {prefix reference x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $prefix/$reference] getBBox]
  set dx [expr {round($x * $dbu) - ([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {round($y * $dbu) - ([$box yMin] + [$box yMax]) / 2}]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  return $count
}

# leg rule
# A leg is a chain of clkbuf_16 at equal spacing, the first at the pin. At
# 1,400 um the far end of a segment sees about 0.50 ns of slew at ss, which
# is what the switch is budgeted for. Both legs of a controller have the same
# number of buffers, and a controller is placed where their estimated delays
# differ by at most leg_margin, which leaves 0.1 ns of the 0.3 ns limit for
# routing. On placement estimates at ss a leg takes about 0.55 ns per mm,
# and every shift leg 0.1 ns more, because the clk_shift pin drives the
# first buffers of three legs (runs cts-20t1 and cts-20t2).
set leg_spacing 1400.0
set leg_rate 0.55
set shift_offset 0.1
set leg_margin 0.2
set stage_length 400.0

proc leg_count {length} {
  return [expr {max(1, int(ceil($length / $::leg_spacing - 1e-9)))}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock controllers
# A controller is set where its functional leg plus the reach of its
# tree (the farthest sink) is shortest, on a 10 um grid clear of the
# macros, among the points whose two legs take the same number of buffers
# and meet the leg rule. Each leg buffer counts as stage_length of wire
# (0.22 ns at 0.55 ns per mm). Most clk_smp sinks lie in the
# front end's west strip, so its controller moves west from the junction of
# the macro channels, as far as the shift leg from the north edge allows.
proc place_controller {clock functional shift {judged functional}} {
  set block [ord::get_db_block]
  set sum_max -Inf
  set sum_min Inf
  set difference_max -Inf
  set difference_min Inf
  foreach location [sink_locations $clock] {
    lassign $location x y
    set sum_max [expr {max($sum_max, $x + $y)}]
    set sum_min [expr {min($sum_min, $x + $y)}]
    set difference_max [expr {max($difference_max, $x - $y)}]
    set difference_min [expr {min($difference_min, $x - $y)}]
  }

  set keep_out 30.0
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[to_um [$box xMin]] - $keep_out}] [expr {[to_um [$box yMin]] - $keep_out}] \
                           [expr {[to_um [$box xMax]] + $keep_out}] [expr {[to_um [$box yMax]] + $keep_out}]]
    }
  }
  set core [$block getCoreArea]
  set functional_pin [pin_location $functional]
  set shift_pin [pin_location $shift]

  set best {}
  for {set x [expr {[to_um [$core xMin]] + $keep_out}]} {$x < [to_um [$core xMax]] - $keep_out} {set x [expr {$x + 10.0}]} {
    for {set y [expr {[to_um [$core yMin]] + $keep_out}]} {$y < [to_um [$core yMax]] - $keep_out} {set y [expr {$y + 10.0}]} {
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set functional_leg [manhattan $functional_pin [list $x $y]]
      set shift_leg [manhattan $shift_pin [list $x $y]]
      set leg_skew [expr {$::leg_rate * ($shift_leg - $functional_leg) / 1000.0 + $::shift_offset}]
      if {[leg_count $functional_leg] != [leg_count $shift_leg] || abs($leg_skew) > $::leg_margin} {
        continue
      }
      set reach [expr {max($sum_max - $x - $y, $x + $y - $sum_min, $difference_max - $x + $y, $x - $y - $difference_min)}]
      set leg [expr {$judged eq "both" ? max($functional_leg, $shift_leg) : $functional_leg}]
      set cost [expr {$leg + $::stage_length * [leg_count $functional_leg] + $reach}]
      if {![llength $best] || $cost < [lindex $best 0] - 1e-6 || (abs($cost - [lindex $best 0]) < 1e-6 && $reach < [lindex $best 1])} {
        set best [list $cost $reach $x $y $functional_leg $shift_leg]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 401 "no place for the $clock controller with legs within $::leg_margin ns"
  }
  return $best
}

set controller_report [open $report_dir/controllers.txt w]
foreach {prefix clock} {u_smp_clock clk_smp u_sys_clock clk_sys} {
  lassign [place_controller $clock $clock clk_shift] cost reach x y functional_leg shift_leg
  set moved [move_group $prefix switch_cell $x $y]
  puts $controller_report [format "%-12s %3d cells moved to x %7.1f y %7.1f, legs %5.0f and %5.0f um, farthest sink %5.0f um" \
    $prefix $moved $x $y $functional_leg $shift_leg $reach]
}

# The test controller is placed by the same rule, with the clk_reg
# multiplexer as its switch and the longer of its legs, since in capture
# clk_shift reaches the clk_reg registers along the shift leg.
lassign [place_controller clk_reg clk_reg clk_shift both] cost reach x y functional_leg shift_leg
set moved [move_group u_test_clock reg_clock_mux $x $y]
puts $controller_report [format "%-12s %3d cells moved to x %7.1f y %7.1f, legs %5.0f and %5.0f um, farthest sink %5.0f um" \
  u_test_clock $moved $x $y $functional_leg $shift_leg $reach]
close $controller_report

# Each gate is set right beside the switch or multiplexer that drives it.
# Moved with its group alone, clk_reg's gate stayed 750 um from its
# multiplexer, whose mux2_2 then took 1.17 ns.
foreach {switch gate} {u_smp_clock/switch_cell u_smp_clock/u_gate/gate u_sys_clock/switch_cell u_sys_clock/u_gate/gate
                       u_test_clock/reg_clock_mux u_test_clock/u_reg_gate/gate} {
  set switch_inst [$block findInst $switch]
  lassign [$switch_inst getLocation] x y
  [$block findInst $gate] setLocation [expr {$x + [[$switch_inst getMaster] getWidth] + round(0.46 * $dbu)}] $y
}

# The rest of the test controller is set beside its multiplexer. Its shift
# counter is clocked on the falling edge of clk_shift from the multiplexer's
# own shift leg, and moved as a group it stayed 1,200 um south of the
# multiplexer. The leg then ran 1,636 um and left 0.57 ns of slew at the
# multiplexer, which put clk_shift's capture domain 0.5 ns behind clk_reg's.
set multiplexer [$block findInst u_test_clock/reg_clock_mux]
lassign [$multiplexer getLocation] multiplexer_x multiplexer_y
foreach inst [$block getInsts] {
  if {[string match u_test_clock/* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [$inst getName] ni {u_test_clock/reg_clock_mux u_test_clock/u_reg_gate/gate}} {
    $inst setLocation $multiplexer_x [expr {$multiplexer_y - round(2.72 * $dbu)}]
  }
}

# root inverters
# A clkinv_16 behind each fast controller's gate drives the branches, so
# the gate drives one input and every high phase is restored by the
# inverting taps. The gate's output net keeps the domain's name on the
# inverter's output.
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
foreach domain {smp sys} {
  set gate [$block findInst u_${domain}_clock/u_gate/gate]
  set gate_output [$gate findITerm GCLK]
  set root_net [$gate_output getNet]
  set gated [odb::dbNet_create $block ${domain}_clock_gated]
  $gated setSigType CLOCK
  $gate_output disconnect
  $gate_output connect $gated
  set root [odb::dbInst_create $block $inverter ${domain}_clock_root]
  lassign [$gate getLocation] x y
  $root setLocation [expr {$x + [[$gate getMaster] getWidth] + round(0.46 * $dbu)}] $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $gated
  [$root findITerm Y] connect $root_net
}

# controller clock inverters
# Synthesis clocks each fast controller's falling-edge registers (pulse
# count and functional stages) through an inv_1. In run cpi-27 the four
# registers of clk_sys's controller lay up to 60 um from it, and their
# clock pins saw 212 ps of slew at tt, so these inverters become clkinv_4.
set controller_inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
foreach inst [$block getInsts] {
  if {![string match u_*_clock/* [$inst getName]] || ![string match sky130_fd_sc_hd__inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set clocked 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isClocked]} {
      incr clocked
    }
  }
  if {$clocked && [$inst swapMaster $controller_inverter]} {
    utl::info FLW 411 "[$inst getName] sized to clkinv_4 for $clocked register clock pins"
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# The tree builder moves clock gates towards their loads, which would pull
# the controller's gate away from its switch and leave a long net on the
# switch's weak output. The switches, gates and root inverters are fixed
# where they are.
foreach name {u_smp_clock/switch_cell u_smp_clock/u_gate/gate smp_clock_root u_sys_clock/switch_cell u_sys_clock/u_gate/gate
              sys_clock_root u_test_clock/reg_clock_mux u_test_clock/u_reg_gate/gate} {
  [$block findInst $name] setPlacementStatus FIRM
}

# clock legs
# A west-edge pin runs east first and a north-edge pin south first. The
# nets that insert_buffer creates are signal nets, which the estimate gives
# the signal wire, and that made the clk_smp leg 0.15 ns slower than as
# clock nets, so each net of a leg is marked as a clock net.
proc buffer_leg {net loads name count} {
  set block [ord::get_db_block]
  lassign [pin_location $net] pin_x pin_y
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set end_x [expr {$sum_x / [llength $loads]}]
  set end_y [expr {$sum_y / [llength $loads]}]

  set core [$block getCoreArea]
  if {$pin_x <= [to_um [$core xMin]]} {
    set start_x [expr {[to_um [$core xMin]] + 5.0}]
    set start_y $pin_y
    set corner_x $end_x
    set corner_y $pin_y
  } else {
    set start_x $pin_x
    set start_y [expr {[to_um [$core yMax]] - 5.0}]
    set corner_x $pin_x
    set corner_y $end_y
  }
  set first [expr {abs($corner_x - $start_x) + abs($corner_y - $start_y)}]
  set length [expr {$first + abs($end_x - $corner_x) + abs($end_y - $corner_y)}]

  set driven $net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$index * $length / $count}]
    if {$distance <= $first} {
      set fraction [expr {$first > 0 ? $distance / $first : 0.0}]
      set x [expr {$start_x + $fraction * ($corner_x - $start_x)}]
      set y [expr {$start_y + $fraction * ($corner_y - $start_y)}]
    } else {
      set fraction [expr {($distance - $first) / ($length - $first)}]
      set x [expr {$corner_x + $fraction * ($end_x - $corner_x)}]
      set y [expr {$corner_y + $fraction * ($end_y - $corner_y)}]
    }
    set next ${name}_leg_$index
    if {$index == 0} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $driven -load_pins $loads \
        -location [list $x $y] -buffer_name ${name}_leg_buffer_$index -net_name $next
    } else {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $driven \
        -location [list $x $y] -buffer_name ${name}_leg_buffer_$index -net_name $next
    }
    set driven [get_name [get_nets -of_objects [lindex $loads 0]]]
  }

  # The controller's own registers on the leg get a clkbuf_16 of their own
  # beside them, because the leg's slow edge gave them up to 0.61 ns of
  # clock-pin slew at tt on final-19. The switch stays on the leg itself.
  set registers {}
  foreach load $loads {
    if {![string match */switch_cell/* [get_full_name $load]] && ![string match */reg_clock_mux/* [get_full_name $load]]} {
      lappend registers $load
    }
  }
  if {[llength $registers]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $registers {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
      set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $driven -load_pins $registers \
      -location [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]] \
      -buffer_name ${name}_leg_registers -net_name ${name}_leg_registers
  }

  foreach inst [$block getInsts] {
    if {[string match *${name}_leg_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
  }
  return [expr {round($length)}]
}

proc controller_loads {net controller} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[string match $controller/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc loads_length {net loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [manhattan [pin_location $net] [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]]
}

set leg_report [open $report_dir/legs.txt w]
foreach {controller functional name} {u_smp_clock clk_smp smp u_sys_clock clk_sys sys u_test_clock clk_reg reg} {
  set functional_loads [controller_loads $functional $controller]
  set shift_loads [controller_loads clk_shift $controller]
  set count [expr {max([leg_count [loads_length $functional $functional_loads]], [leg_count [loads_length clk_shift $shift_loads]])}]
  foreach {net loads leg} [list $functional $functional_loads ${name}_functional clk_shift $shift_loads ${name}_shift] {
    set length [buffer_leg $net $loads $leg $count]
    puts $leg_report [format "%-16s %-10s to %-12s %2d buffers, %5d um" $leg $net $controller $count $length]
  }
}
close $leg_report

# module gates
# The module gates of the front end and the back end are taken out of the
# root. Their registers join their domain's tree, and each leaf of them gets
# a copy of the gate in place of the leaf buffer, so the gate costs no
# stage in series.
set gated_sinks [dict create]
set gate_nets [dict create]
foreach {gate domain} {u_front_gate/gate smp_clock u_back_gate/gate sys_clock} {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 404 "module gate $gate is missing"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[$clock_net getName] ne $domain} {
    utl::error FLW 409 "module gate $gate is clocked by [$clock_net getName], not $domain"
  }
  set output_net [[$inst findITerm GCLK] getNet]
  set count 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    dict set gated_sinks [$iterm getInst] $gate
    $iterm disconnect
    $iterm connect $clock_net
    incr count
  }
  dict set gate_nets $gate [list [[$inst getMaster] getName] [[$inst findITerm GATE] getNet] [[$inst findITerm SCE] getNet]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  utl::info FLW 405 "$gate removed from the root, $count registers moved to [$clock_net getName]"
}

# domain trees
# Below each gate (and root inverter) the tree has branches, taps and
# leaves. The sinks are halved across their wider spread into 64 equal
# groups (32 for clk_reg), each with a tap at its middle, and the taps in
# fours into branches. At each tap the free registers get clkbuf_16 leaves
# and the gated ones copies of their module gate. The macro clock pins are
# left out here and get taps of their own afterwards.
proc sink_point {iterm} {
  set box [$iterm getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc bisect {points depth} {
  if {$depth == 0 || [llength $points] < 2} {
    return [list $points]
  }
  lassign [halve $points] first second
  return [concat [bisect $first [expr {$depth - 1}]] [bisect $second [expr {$depth - 1}]]]
}

# length in um of the rectilinear spanning tree of the points, a close
# upper bound of the placement estimate of their net
proc tree_length {points} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set reached [lrange $points 0 0]
  set distance {}
  lassign [lindex $points 0] - x0 y0
  foreach point [lrange $points 1 end] {
    lappend distance [expr {abs([lindex $point 1] - $x0) + abs([lindex $point 2] - $y0)}]
  }
  set rest [lrange $points 1 end]
  set total 0
  while {[llength $rest]} {
    set best 0
    for {set index 1} {$index < [llength $rest]} {incr index} {
      if {[lindex $distance $index] < [lindex $distance $best]} {
        set best $index
      }
    }
    incr total [lindex $distance $best]
    lassign [lindex $rest $best] - x y
    set rest [lreplace $rest $best $best]
    set distance [lreplace $distance $best $best]
    for {set index 0} {$index < [llength $rest]} {incr index} {
      set next [expr {abs([lindex [lindex $rest $index] 1] - $x) + abs([lindex [lindex $rest $index] 2] - $y)}]
      if {$next < [lindex $distance $index]} {
        lset distance $index $next
      }
    }
  }
  return [expr {$total / double($dbu)}]
}

# A leaf keeps at most limit sinks on at most length um of net.
proc split_to {points limit length} {
  if {[llength $points] == 1 || ([llength $points] <= $limit && [tree_length $points] <= $length)} {
    return [list $points]
  }
  lassign [halve $points] first second
  return [concat [split_to $first $limit $length] [split_to $second $limit $length]]
}

proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc clock_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf rules
# The limits hold the clock-pin slew within 150 ps at tt on routed wire,
# taken as 1.3 times the placement estimate of a leaf net (0.26 fF/um). A
# sdlclkp_4 copy gains about 35 ps at its sinks for every 60 um of net, and
# gives 144 ps with 10 sinks on 100 um and 165 ps on 130 um, so the net
# length is limited, not the count alone.
set free_leaf_sinks 24
set free_leaf_length 300.0
set gated_leaf_sinks 10
set gated_leaf_length 100.0

# A branch is a chain of clkbuf_16 from beside the root towards the middle
# of its four taps, the stages evenly on the way, and the taps hang on the
# last one. Every branch of a domain has the same number of stages, enough
# that no stage drives more than branch_spacing of wire on the way, so a
# far group is reached by the same cells as a near one and only its wire is
# longer. Near groups come out early and are padded below. A last stage set
# at the middle of the taps, with the stage before driving the whole way,
# made the worst clk_sys sink 0.06 ns later (run cts-20t4).
set branch_spacing 1000.0

# The leaves of a group of sinks: {gate cluster} with no gate for free
# registers.
proc leaf_clusters {group} {
  set free {}
  set gated [dict create]
  foreach point $group {
    set inst [[lindex $point 0] getInst]
    if {[dict exists $::gated_sinks $inst]} {
      dict lappend gated [dict get $::gated_sinks $inst] $point
    } else {
      lappend free $point
    }
  }
  set clusters {}
  if {[llength $free]} {
    foreach cluster [split_to $free $::free_leaf_sinks $::free_leaf_length] {
      lappend clusters [list "" $cluster]
    }
  }
  dict for {gate gated_points} $gated {
    foreach cluster [split_to $gated_points $::gated_leaf_sinks $::gated_leaf_length] {
      lappend clusters [list $gate $cluster]
    }
  }
  return $clusters
}

# length of a tap's net: the tree over its leaves and itself
proc tap_length {group} {
  set points [list [concat - [middle $group]]]
  foreach cluster [leaf_clusters $group] {
    lappend points [concat - [middle [lindex $cluster 1]]]
  }
  return [tree_length $points]
}

# A group whose tap net would be longer than tap_limit is halved again, so
# that a sparse group gets two taps on its branch rather than one tap that
# drives its leaves across the die. The clk_reg tap of the register unit's
# synchronizers drove ten leaves that way with 0.71 ns of slew (run cts-20t4).
set tap_limit 900.0
proc tap_groups {points depth} {
  set groups {}
  foreach group [bisect $points $depth] {
    if {[llength $group] > 1 && [tap_length $group] > $::tap_limit} {
      lappend groups {*}[tap_groups $group 1]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Where sparse groups were halved, a branch would get more than four taps,
# so such a branch is halved as well, and so is one whose taps lie more than
# branch_star um of net apart. The last stage of a branch with six taps and
# four macro taps left 0.94 ns of slew at them (run cts-20t5).
set branch_star 600.0
proc branch_groups {taps depth} {
  set groups {}
  foreach group [bisect $taps $depth] {
    if {[llength $group] > 4 || ([llength $group] > 1 && [tree_length $group] > $::branch_star)} {
      lappend groups {*}[branch_groups $group 1]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# branch ways
# The macros block met1 to met4, so a branch net whose pins lie on either
# side of a macro column goes around it. In run cpi-27 the branches from
# the root to the channels inside the west column were set on the straight
# line, each stage's net went around a macro, and their guides came to 2.2
# to 2.7 times the pins' spread. The stages of a branch are set along the
# shortest rectilinear way that clears every macro by way_clearance, and on
# the straight line where that clears them. On cpi-27's placement the four
# taps of those branches then left 0.24 to 0.27 ns earlier at global route,
# without pads, and the placement estimate sees their length, so the
# clock-tree stage pads them less for a delay that routing adds.
set way_clearance [expr {round(30.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc inside {box point} {
  lassign $box left bottom right top
  lassign $point x y
  return [expr {$x > $left && $x < $right && $y > $bottom && $y < $top}]
}

# A macro that holds an end of the way (a tap group's middle can fall on
# one) does not block it, since the tap is legalised beside it.
proc way_blocked {way} {
  set boxes {}
  foreach box $::macro_boxes {
    if {![inside $box [lindex $way 0]] && ![inside $box [lindex $way end]]} {
      lappend boxes $box
    }
  }
  foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    for {set step 0} {$step <= 100} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / 100.0}]
      set y [expr {$y0 + ($y1 - $y0) * $step / 100.0}]
      foreach box $boxes {
        if {[inside $box [list $x $y]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc way_length {way} {
  set length 0
  foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc branch_way {start_x start_y end_x end_y} {
  set straight [list [list $start_x $start_y] [list $end_x $end_y]]
  if {![way_blocked $straight]} {
    return $straight
  }
  set ways [list [list [list $start_x $start_y] [list $end_x $start_y] [list $end_x $end_y]] \
                 [list [list $start_x $start_y] [list $start_x $end_y] [list $end_x $end_y]]]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    foreach x [list [expr {$left - $::way_clearance}] [expr {$right + $::way_clearance}]] {
      lappend ways [list [list $start_x $start_y] [list $x $start_y] [list $x $end_y] [list $end_x $end_y]]
    }
    foreach y [list [expr {$bottom - $::way_clearance}] [expr {$top + $::way_clearance}]] {
      lappend ways [list [list $start_x $start_y] [list $start_x $y] [list $end_x $y] [list $end_x $end_y]]
    }
  }
  set best $straight
  set best_length Inf
  foreach way $ways {
    if {![way_blocked $way] && [way_length $way] < $best_length} {
      set best $way
      set best_length [way_length $way]
    }
  }
  return $best
}

# the point at distance along a way
proc way_point {way distance} {
  foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    set length [way_length [list $from $to]]
    if {$distance <= $length || $to eq [lindex $way end]} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / double($length)) : 0.0}]
      return [list [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction)}] \
                   [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
}

array set tap_names {}
set macro_pins {}
set trunk_report [open $report_dir/trunks.txt w]
foreach {domain root_driver tap_depth branch_depth tap_master} {
  smp_clock smp_clock_root 6 4 sky130_fd_sc_hd__clkinv_16
  sys_clock sys_clock_root 6 4 sky130_fd_sc_hd__clkinv_16
  reg_clock u_test_clock/u_reg_gate/gate 4 2 sky130_fd_sc_hd__clkbuf_16
} {
  set root_net [$block findNet $domain]
  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $iterm $domain]
      $iterm disconnect
      continue
    }
    lappend points [sink_point $iterm]
  }

  set taps {}
  set leaf_index 0
  set clone_index 0
  foreach group [tap_groups $points $tap_depth] {
    set tap_index [llength $taps]
    set tap_name ${domain}_tap_$tap_index
    lassign [middle $group] x y
    lassign [clock_cell $tap_master $tap_name $x $y] tap tap_net
    [output_iterm $tap] connect $tap_net
    lappend taps [list [$tap findITerm A] $x $y]
    lappend tap_names($domain) $tap_name

    set leaves 0
    set clones 0
    foreach item [leaf_clusters $group] {
      lassign $item gate cluster
      lassign [middle $cluster] x y
      if {$gate eq ""} {
        lassign [clock_cell sky130_fd_sc_hd__clkbuf_16 ${domain}_leaf_$leaf_index $x $y] leaf leaf_net
        [$leaf findITerm A] connect $tap_net
        [$leaf findITerm X] connect $leaf_net
        incr leaf_index
        incr leaves
      } else {
        lassign [dict get $gate_nets $gate] master enable_net test_net
        set name [file dirname $gate]/leaf_$clone_index
        lassign [clock_cell $master $name $x $y] leaf leaf_net
        [$leaf findITerm CLK] connect $tap_net
        [$leaf findITerm GATE] connect $enable_net
        [$leaf findITerm SCE] connect $test_net
        [$leaf findITerm GCLK] connect $leaf_net
        incr clone_index
        incr clones
      }
      foreach point $cluster {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $leaf_net
      }
    }
    puts $trunk_report [format "%-18s %4d sinks at x %7.1f y %7.1f, %2d leaves, %2d gate copies, %4.0f um of tap net" $tap_name \
      [llength $group] [to_um [lindex [lindex $taps end] 1]] [to_um [lindex [lindex $taps end] 2]] $leaves $clones [tap_length $group]]
  }

  # branches
  lassign [[$block findInst $root_driver] getLocation] root_x root_y
  set groups [branch_groups $taps $branch_depth]
  set farthest 0.0
  foreach group $groups {
    lassign [middle $group] x y
    set farthest [expr {max($farthest, [to_um [expr {abs($x - $root_x) + abs($y - $root_y)}]])}]
  }
  set stages [expr {max(1, int(ceil($farthest / $branch_spacing)))}]
  set index 0
  foreach group $groups {
    lassign [middle $group] end_x end_y
    set start_x [expr {$root_x + round((14 + 12 * ($index % 4)) * $dbu)}]
    set start_y [expr {$root_y + round((2.72 * (1 + $index / 4)) * $dbu)}]
    set way [branch_way $start_x $start_y $end_x $end_y]
    set driven $root_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name [expr {$stage == 0 ? "${domain}_branch_$index" : "${domain}_branch_${index}_stage_$stage"}]
      lassign [way_point $way [expr {[way_length $way] * $stage / double($stages)}]] x y
      lassign [clock_cell sky130_fd_sc_hd__clkbuf_16 $name $x $y] stage_inst stage_net
      [$stage_inst findITerm A] connect $driven
      [$stage_inst findITerm X] connect $stage_net
      set driven $stage_net
    }
    foreach point $group {
      [lindex $point 0] connect $driven
    }
    puts $trunk_report [format "%-18s %4d taps, middle x %7.1f y %7.1f, %5.0f um from the root, %d stages, way of %5.0f um with %d corners" \
      ${domain}_branch_$index [llength $group] [to_um $end_x] [to_um $end_y] [to_um [expr {abs($end_x - $root_x) + abs($end_y - $root_y)}]] \
      $stages [to_um [way_length $way]] [expr {[llength $way] - 2}]]
    incr index
  }
  utl::info FLW 406 "$domain: [llength $points] sinks on $index branches of $stages stages, [llength $taps] taps, $leaf_index leaves and $clone_index gate copies"
}
close $trunk_report

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# macro clock pins
# Each macro clock pin gets a clkbuf_8 beside the pin, driven by a tap of
# its own (clkinv_8) that stands beside the tap of the nearest free register
# and hangs on the same branch. The wire to the macro is carried by the
# macro's tap, not by the register tap, whose other leaves it slowed by
# 0.4 ns when the buffer at the pin hung on it directly.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point just outside the macro edge nearest to its pin
proc outside_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [iterm_center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {round(12.0 * $dbu)}]
  set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - round(6.0 * $dbu)}] $y] \
                  [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
                  [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - round(2.72 * $dbu)}]] \
                  [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

set register_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
        lappend register_pins [list $iterm [[$iterm getNet] getName] [iterm_center $iterm]]
      }
    }
  }
}

set macro_report [open $report_dir/macro_clocks.txt w]
set macro_tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set macro_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set index 0
foreach macro_pin $macro_pins {
  lassign $macro_pin iterm tree
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance Inf
  foreach register $register_pins {
    lassign $register register_iterm net_name location
    if {[string first ${tree}_leaf_ $net_name] != 0} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 408 "no free register leaf of ${tree} for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign $best register_iterm net_name
  set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
  set register_tap [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  set branch_net [[$register_tap findITerm A] getNet]
  lassign [$register_tap getLocation] tap_x tap_y

  set tap_name ${tree}_macro_tap_$index
  set tap [odb::dbInst_create $block $macro_tap_master $tap_name]
  set tap_net [odb::dbNet_create $block $tap_name]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $branch_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $tap_x [expr {$tap_y - round(2.72 * $dbu)}]
  $tap setPlacementStatus PLACED
  lappend tap_names($tree) $tap_name

  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  set buffered_net [odb::dbNet_create $block macro_clock_$index]
  $buffered_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm X] connect $buffered_net
  $iterm connect $buffered_net
  $buffer setLocation {*}[outside_pin $iterm]
  $buffer setPlacementStatus PLACED
  puts $macro_report [format "%-44s %-5s %s beside %s, buffer at the pin, %.0f um from the tap" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $tap_name [$register_tap getName] [to_um [manhattan [list $tap_x $tap_y] [list $x $y]]]]
  incr index
}
close $macro_report

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# tap balance
# Every tap is timed at its leaves' outputs, and the early taps are padded
# with clkbuf_4 stages beside them, ahead of the tap, until their leaves see
# the clock within pad_delay of the latest tap without pads. The latest
# taps get no pad, so the insertion is that of the tree alone. A pad adds
# at most pad_delay at ss, and less where it sharpens a slow branch edge
# into the tap, so each round adds only the pads that cannot overshoot and
# the next round times them. A pad driven by a slow branch edge can still
# add more, and a tap that a pad made later than the latest tap without
# pads loses that pad again and is not padded afterwards.
set script_dir [file dirname [info script]]
proc tap_latencies {names} {
  global build_dir report_dir script_dir
  write_db $build_dir/4_cts_balance.odb
  set channel [open $report_dir/balance_taps.txt w]
  puts $channel [join $names \n]
  close $channel
  set ::env(CTS_LATENCY_DB) $build_dir/4_cts_balance.odb
  set ::env(CTS_LATENCY_TAPS) $report_dir/balance_taps.txt
  set ::env(CTS_LATENCY_OUT) $report_dir/balance_latencies.txt
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  exec openroad -exit -no_init -threads $threads $script_dir/cts_latency.tcl >& $report_dir/balance_session.log
  set latencies [dict create]
  set channel [open $report_dir/balance_latencies.txt]
  foreach line [split [string trim [read $channel]] \n] {
    dict set latencies {*}$line
  }
  close $channel
  if {[dict size $latencies] != [llength $names]} {
    utl::error FLW 410 "[dict size $latencies] of [llength $names] taps timed, see $report_dir/balance_session.log"
  }
  return $latencies
}

source [file dirname [info script]]/clock_pads.tcl

set all_taps [concat $tap_names(smp_clock) $tap_names(sys_clock) $tap_names(reg_clock)]
set balance_report [open $report_dir/tap_balance.txt w]
for {set round 0} {$round < 6} {incr round} {
  set latency [tap_latencies $all_taps]
  set changed 0
  foreach domain {smp_clock sys_clock reg_clock} {
    set unpadded 0.0
    foreach tap $tap_names($domain) {
      if {[tap_pad [$block findInst $tap]] eq "NULL"} {
        set unpadded [expr {max($unpadded, [dict get $latency $tap])}]
      }
    }
    foreach tap $tap_names($domain) {
      set inst [$block findInst $tap]
      set late [dict get $latency $tap]
      set action ""
      if {[tap_pad $inst] ne "NULL" && $late > $unpadded + 0.02} {
        remove_pad $inst
        set trimmed($tap) 1
        set action "one pad removed"
      } elseif {![info exists trimmed($tap)] && $late < $unpadded - $pad_delay} {
        set pads [expr {int(($unpadded - $late) / $pad_delay)}]
        pad_before $inst $pads
        set action "$pads pads added"
      }
      if {$action ne ""} {
        incr changed
      }
      puts $balance_report [format "round %d %-22s leaves at %.3f ns, latest without pads %.3f ns, %s" $round $tap $late $unpadded $action]
    }
  }
  if {!$changed} {
    break
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
}
close $balance_report
file delete $build_dir/4_cts_balance.odb

# The buffers left without loads are removed, from the leaves up.
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend idle $inst
    }
  }
  if {![llength $idle]} {
    break
  }
  foreach inst $idle {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 403 "[llength $macro_pins] macro clock pins on taps of their own, $removed idle clock buffers removed"

# Port budgets follow the tree, so the constraints are read again once it
# exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

report_clocks $report_dir/clocks_before_repair.txt
report_corner_timing $report_dir/timing_before_repair.txt
write_db $build_dir/4_cts_tree.odb

# timing repair
# The controllers and module gates moved after placement's repair, so the
# nets that now run between them and their enables are buffered again.
# test_mode is held by case analysis, which keeps repair_design off its net,
# and it reached the controllers across the die with a 2.4 ns slew. It is
# repaired with the case analysis lifted, and the constraints are read again.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $placement_slew_margin -cap_margin $placement_cap_margin -verbose
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The iteration limit keeps the repair of a path that misses by far from
# running for hours. Without it, one endpoint of the timing loop held the
# first pass for more than 25 minutes.
repair_timing -setup -setup_margin $placement_setup_margin -repair_tns 100 -max_iterations 30 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supply

estimate_parasitics -placement
report_clocks $report_dir/clocks.txt
tee -file $report_dir/area.txt {report_design_area}
report_corner_timing $report_dir/timing.txt
tee -append -file $report_dir/timing.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_db $build_dir/4_cts.odb
