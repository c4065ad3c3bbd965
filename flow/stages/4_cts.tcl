set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/4_cts
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/summary.tcl

read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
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

# Mean place of the register and macro clock pins of a clock, with the
# controller's own switch registers left out.
proc sink_centroid {clock} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match u_*_clock/* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# The point on the segment from x0 y0 to x1 y1, in 1 um steps, at which the
# wires from the functional and the shift clock pins are closest in length.
proc matched_point {functional shift x0 y0 x1 y1} {
  lassign $functional functional_x functional_y
  lassign $shift shift_x shift_y
  set steps [expr {max(1, int(abs($x1 - $x0) + abs($y1 - $y0)))}]
  set best [list $x0 $y0]
  set best_difference Inf
  for {set step 0} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set difference [expr {abs(abs($x - $functional_x) + abs($y - $functional_y)
                              - abs($x - $shift_x) - abs($y - $shift_y))}]
    if {$difference < $best_difference - 0.5} {
      set best [list $x $y]
      set best_difference $difference
    }
  }
  return $best
}

# Shifts every cell of a controller so that the middle of the group lands on x y.
proc move_group {prefix x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insts {}
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      lappend insts $inst
      set box [$inst getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
  set dx [expr {round($x * $dbu) - ($x_min + $x_max) / 2}]
  set dy [expr {round($y * $dbu) - ($y_min + $y_max) / 2}]
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation [expr {$inst_x + $dx}] [expr {$inst_y + $dy}]
    $inst setPlacementStatus PLACED
  }
  return [llength $insts]
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
  utl::error FLW 401 "no macro matches $pattern"
}

# load centroids
set centroid_report [open $report_dir/controllers.txt w]
foreach clock {clk_smp clk_sys clk_reg} {
  lassign [sink_centroid $clock] x y count
  set centroid($clock) [list $x $y]
  puts $centroid_report [format "%-10s %5d sinks, centroid x %7.1f y %7.1f" $clock $count $x $y]
}

# clock controllers
# The clk_smp controller sits in the channel between the macro columns, from
# the junction between the second and third lane rows northwards, and the
# clk_sys controller in the west half of the north strip at the height of
# its loads. Along that line each is set where its functional and shift legs
# are equally long. For clk_smp that is about 190 um north of the junction,
# because the shift pin lies east of the channel's centre line.
set halo 10.0
lassign [macro_box {u_fold/lane*2*.u_lane/u_ram/macro}] - - west_column_x lower_row_y
lassign [macro_box {u_fold/lane*5*.u_lane/u_ram/macro}] east_column_x upper_row_y - upper_row_top
set channel_x [expr {($west_column_x + $east_column_x) / 2}]
lassign [matched_point [pin_location clk_smp] [pin_location clk_shift] \
  $channel_x [expr {($lower_row_y + $upper_row_y) / 2}] $channel_x [expr {$upper_row_top - 20.0}]] smp_x smp_y

lassign [macro_box {u_response_ram/macro}] - - - strip_y
set core [$block getCoreArea]
set sys_y [expr {max([lindex $centroid(clk_sys) 1], $strip_y + $halo + 20.0)}]
lassign [matched_point [pin_location clk_sys] [pin_location clk_shift] \
  [expr {[to_um [$core xMin]] + 20.0}] $sys_y [expr {([to_um [$core xMin]] + [to_um [$core xMax]]) / 2}] $sys_y] sys_x sys_y

# the test controller and the clk_reg multiplexer stay with their registers
lassign $centroid(clk_reg) reg_x reg_y

foreach {prefix x y} [list u_smp_clock $smp_x $smp_y u_sys_clock $sys_x $sys_y u_test_clock $reg_x $reg_y] {
  set moved [move_group $prefix $x $y]
  puts $centroid_report [format "%-12s %3d cells moved to x %7.1f y %7.1f" $prefix $moved $x $y]
}
close $centroid_report

# The module gates of the front end and the back end sit beside their
# controller's gate, so that their own trees start at the root.
foreach {gate controller} {u_front_gate u_smp_clock u_back_gate u_sys_clock} {
  lassign [[$block findInst $controller/u_gate/gate] getLocation] x y
  move_group $gate [expr {[to_um $x] + 12.0}] [expr {[to_um $y] + 2.72}]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# The tree builder moves clock gates towards their loads, which would pull
# the controller's gate away from its switch and leave a long net on the
# switch's weak output. The switches and gates are fixed where they are.
foreach name {u_smp_clock/switch_cell u_smp_clock/u_gate/gate u_sys_clock/switch_cell u_sys_clock/u_gate/gate
              u_test_clock/reg_clock_mux u_test_clock/u_reg_gate/gate u_front_gate/gate u_back_gate/gate} {
  [$block findInst $name] setPlacementStatus FIRM
}

# clock legs
# Each leg from a clock pin to its controller is a chain of clkbuf_16 along
# an L-shaped path, one buffer at the pin and one every 800 um. The tree
# builder is kept off these nets, so that it does not balance the
# controllers' own registers against the leaves.
proc buffer_leg {net loads name} {
  set block [ord::get_db_block]
  set spacing 800.0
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

  # a pin on the west edge runs east first, a pin on the north edge south first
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

  set count [expr {max(1, int(ceil($length / $spacing)))}]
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
  return [list $count [expr {round($length)}]]
}

set leg_report [open $report_dir/legs.txt w]
foreach {net controller name} {
  clk_smp u_smp_clock smp_functional
  clk_sys u_sys_clock sys_functional
  clk_reg u_test_clock reg_functional
  clk_shift u_smp_clock smp_shift
  clk_shift u_sys_clock sys_shift
  clk_shift u_test_clock reg_shift
} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {[string match $controller/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  lassign [buffer_leg $net $loads $name] count length
  puts $leg_report [format "%-16s %-10s to %-12s %2d buffers, %5d um" $name $net $controller $count $length]
}
close $leg_report

# root split
# The controller's gate drives the module gate and one buffer, behind which
# the tree of its other loads is built. The module gate's own tree then
# starts at the root, and the buffer stands for the module gate's delay.
# It is a buf_16, because the tree builder skips a net that a clock buffer
# already drives.
set tree_nets {front_clock back_clock reg_clock}
foreach {net gate name} {smp_clock u_front_gate smp_clock_tree sys_clock u_back_gate sys_clock_tree} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    if {![string match $gate/* [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  lassign [[$block findInst [string map {smp_clock u_smp_clock sys_clock u_sys_clock} $net]/u_gate/gate] getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $net -load_pins $loads \
    -location [list [to_um $x] [expr {[to_um $y] - 2.72}]] -buffer_name ${name}_root -net_name $name
  lappend tree_nets [get_name [get_nets -of_objects [lindex $loads 0]]]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# clock trees
estimate_parasitics -placement
# The builder's own choice of leaf clusters (10 to 20 sinks within 50 um)
# is kept. Clusters of 40 sinks within 120 um took 0.2 ns off the insertion
# but left 2,242 clock pins above 150 ps of slew at the typical corner,
# against 102 with the default.
clock_tree_synthesis -sink_clustering_enable \
  -clk_nets $tree_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
tee -file $report_dir/cts.txt {report_cts}

# macro clock pins
# The tree builder gives the macros a tree of their own, which reached them
# about 1.5 ns ahead of the registers. Each macro clock pin is moved to the
# leaf net of the nearest register of its tree, and the macro tree, which
# then drives nothing, is removed.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk0 clk1}} {
        lappend macro_pins $iterm
      }
    }
  }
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
set old_nets {}
foreach iterm $macro_pins {
  set old_net [$iterm getNet]
  if {![regexp {(smp|sys)_clock_tree\d*} [$old_net getName] tree]} {
    utl::error FLW 402 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$old_net getName], outside the split trees"
  }
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance Inf
  foreach register $register_pins {
    lassign $register register_iterm net_name location
    if {[string first ${tree}_regs $net_name] < 0} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  lassign $best register_iterm net_name
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  lappend old_nets $old_net
  puts $macro_report [format "%-44s %-5s to %-40s next to %s, %.0f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $net_name [[$register_iterm getInst] getName] [to_um $best_distance]]
}
close $macro_report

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
utl::info FLW 403 "[llength $macro_pins] macro clock pins moved to register leaves, $removed idle clock buffers removed"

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
repair_design -verbose
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The iteration limit keeps the repair of a path that misses by far from
# running for hours. Without it, one endpoint of the timing loop held the
# first pass for more than 25 minutes.
repair_timing -setup -repair_tns 100 -max_iterations 30 -verbose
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
