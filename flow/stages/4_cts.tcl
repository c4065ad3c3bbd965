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

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# The tree builder moves clock gates towards their loads, which would pull
# the controller's gate away from its switch and leave a long net on the
# switch's weak output. The switches and gates are fixed where they are.
foreach name {u_smp_clock/switch_cell u_smp_clock/u_gate/gate u_sys_clock/switch_cell u_sys_clock/u_gate/gate
              u_test_clock/reg_clock_mux u_test_clock/u_reg_gate/gate} {
  [$block findInst $name] setPlacementStatus FIRM
}

# clock legs
# Each leg from a clock pin to its controller is a chain of clkbuf_16 along
# an L-shaped path, one buffer at the pin and one more every 2,000 um. The tree
# builder is kept off these nets, so that it does not balance the
# controllers' own registers against the leaves.
proc buffer_leg {net loads name} {
  set block [ord::get_db_block]
  set spacing $::leg_spacing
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

set leg_spacing 2000.0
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
# The tree builder's own trunk is binary and took seven levels of about
# 0.4 ns each, so each domain's tree is built here in four levels
# below the controller's gate: first-level clkbuf_16 beside the gate, a
# clkbuf_16 tap in the middle of each group of sinks, and at each tap the
# leaves, a clkbuf_16 for at most 24 free registers or a copy of the module
# gate for at most 10 gated ones (the sdlclkp_4 meets the clock-pin slew
# limit of the typical corner with 10). Groups are made by halving the
# sinks across their wider spread, so every tap and every leaf of a kind
# has about the same load. The macro clock pins are left out here and hang
# on leaves of their own afterwards. clk_sys had 32 taps on run cts-8, and
# its sparsest tap drove 20 leaves across the north strip with 1.01 ns of
# slew at their inputs, so it now has 64 taps on 16 branches, as clk_smp.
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

proc spread {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A leaf keeps at most limit sinks within 200 um (width plus height), so
# that no leaf net runs far across a sparse area.
proc split_to {points limit} {
  if {[llength $points] <= $limit && ([llength $points] <= 4 || [spread $points] <= 200.0)} {
    return [list $points]
  }
  lassign [halve $points] first second
  return [concat [split_to $first $limit] [split_to $second $limit]]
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

set free_leaf_sinks 24
set gated_leaf_sinks 10
set max_branch_span 2000.0
array set tap_names {}
set macro_pins {}
set trunk_report [open $report_dir/trunks.txt w]
foreach {domain root_gate tap_depth branch_depth} {smp_clock u_smp_clock/u_gate/gate 6 4 sys_clock u_sys_clock/u_gate/gate 6 4
                                         reg_clock u_test_clock/u_reg_gate/gate 4 2} {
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
  foreach group [bisect $points $tap_depth] {
    set tap_index [llength $taps]
    lassign [middle $group] x y
    lassign [clock_cell sky130_fd_sc_hd__clkbuf_16 ${domain}_tap_$tap_index $x $y] tap tap_net
    [$tap findITerm X] connect $tap_net
    lappend taps [list [$tap findITerm A] $x $y]
    lappend tap_names($domain) ${domain}_tap_$tap_index

    set free {}
    set gated [dict create]
    foreach point $group {
      set inst [[lindex $point 0] getInst]
      if {[dict exists $gated_sinks $inst]} {
        dict lappend gated [dict get $gated_sinks $inst] $point
      } else {
        lappend free $point
      }
    }
    set leaves 0
    foreach cluster [expr {[llength $free] ? [split_to $free $free_leaf_sinks] : {}}] {
      lassign [middle $cluster] x y
      lassign [clock_cell sky130_fd_sc_hd__clkbuf_16 ${domain}_leaf_$leaf_index $x $y] leaf leaf_net
      [$leaf findITerm A] connect $tap_net
      [$leaf findITerm X] connect $leaf_net
      foreach point $cluster {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $leaf_net
      }
      incr leaf_index
      incr leaves
    }
    set clones 0
    dict for {gate gated_points} $gated {
      lassign [dict get $gate_nets $gate] master enable_net test_net
      foreach cluster [split_to $gated_points $gated_leaf_sinks] {
        lassign [middle $cluster] x y
        set name [file dirname $gate]/leaf_$clone_index
        lassign [clock_cell $master $name $x $y] clone clone_net
        [$clone findITerm CLK] connect $tap_net
        [$clone findITerm GATE] connect $enable_net
        [$clone findITerm SCE] connect $test_net
        [$clone findITerm GCLK] connect $clone_net
        foreach point $cluster {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $clone_net
        }
        incr clone_index
        incr clones
      }
    }
    puts $trunk_report [format "%-18s %4d sinks at x %7.1f y %7.1f, %2d leaves, %2d gate copies" ${domain}_tap_$tap_index \
      [llength $group] [to_um [lindex [lindex $taps end] 1]] [to_um [lindex [lindex $taps end] 2]] $leaves $clones]
  }

  # Each branch is a clkbuf_16 beside the gate that drives four taps. With
  # eight taps a branch drove up to 0.66 pF and left 0.99 ns of slew at its
  # taps, and a repeater halfway added more delay than it saved.
  # The four taps of a branch whose net would span more than 2,000 um are
  # set together at the corner of their box nearest the gate, so the wire
  # among the taps hangs on the taps' lighter nets instead. On run cts-9 the
  # branch to the south-west corner spanned 2,400 um, carried 0.60 pF and
  # left 0.93 ns of slew at its taps.
  lassign [[$block findInst $root_gate] getLocation] gate_x gate_y
  set index 0
  foreach group [bisect $taps $branch_depth] {
    lassign [clock_cell sky130_fd_sc_hd__clkbuf_16 ${domain}_branch_$index \
      [expr {$gate_x + round((12 + 8 * ($index % 4)) * $dbu)}] [expr {$gate_y + round((2.72 * (1 + $index / 4)) * $dbu)}]] branch branch_net
    [$branch findITerm A] connect $root_net
    [$branch findITerm X] connect $branch_net
    foreach point $group {
      [lindex $point 0] connect $branch_net
    }
    lassign [middle $group] x y

    set xs [lsort -integer [lmap point $group {lindex $point 1}]]
    set ys [lsort -integer [lmap point $group {lindex $point 2}]]
    set span [to_um [expr {max($gate_x, [lindex $xs end]) - min($gate_x, [lindex $xs 0])
                           + max($gate_y, [lindex $ys end]) - min($gate_y, [lindex $ys 0])}]]
    set placement "taps at their groups"
    if {$span > $max_branch_span} {
      set near_x [expr {min(max($gate_x, [lindex $xs 0]), [lindex $xs end])}]
      set near_y [expr {min(max($gate_y, [lindex $ys 0]), [lindex $ys end])}]
      set row 0
      foreach point $group {
        [[lindex $point 0] getInst] setLocation $near_x [expr {$near_y + round(2.72 * $row * $dbu)}]
        incr row
      }
      set placement [format "taps set at x %.1f y %.1f" [to_um $near_x] [to_um $near_y]]
    }
    puts $trunk_report [format "%-18s %4d taps, middle x %7.1f y %7.1f, %5.0f um from the gate, net span %5.0f um, %s" ${domain}_branch_$index \
      [llength $group] [to_um $x] [to_um $y] [to_um [expr {abs($x - $gate_x) + abs($y - $gate_y)}]] $span $placement]
    incr index
  }
  utl::info FLW 406 "$domain: [llength $points] sinks on $index branches, [llength $taps] taps, $leaf_index leaves and $clone_index gate copies"
}
close $trunk_report

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# macro clock pins
# Each macro clock pin gets a clkbuf_8 of its own beside the tap of the
# nearest free register of its domain, so the macro is a leaf of that tap
# and the wire to the pin hangs on its own buffer. The taps are balanced
# after this, with the macros' buffers among their leaves. A buffer at the
# pin put the wire on the tap and slowed its other leaves by 0.4 ns.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
set macro_buffers {}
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
  set leaf_buffer [[[$block findNet $net_name] getFirstOutput] getInst]
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
  lappend macro_buffers [list macro_clock_buffer_$index $tree]
  set buffered_net [odb::dbNet_create $block macro_clock_$index]
  $buffered_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm X] connect $buffered_net
  $iterm connect $buffered_net
  lassign [[[$feed_net getFirstOutput] getInst] getLocation] tap_x tap_y
  $buffer setLocation $tap_x [expr {$tap_y - round(2.72 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts $macro_report [format "%-44s %-5s from %-40s beside %s, %.0f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed_net getName] [[$register_iterm getInst] getName] [to_um $best_distance]]
  incr index
}
close $macro_report

# tap balance
# The branches and the taps on them differ in wire length, so the earlier
# taps are padded with clkbuf_4 stages beside them, ahead of the tap buffer,
# until their leaves see the clock within about 0.2 ns of the latest tap
# of the domain.
proc late_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest 0.0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {(\S+) \^ \(clock (\w+)\)} [$path tag] -> clock kind] && $clock in {clk_smp clk_sys clk_reg}} {
      set latest [expr {max($latest, ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9)}]
    }
  }
  $paths finish
  return $latest
}

proc tap_latency {tap} {
  set latest 0.0
  foreach leaf_iterm [[[[[ord::get_db_block] findInst $tap] findITerm X] getNet] getITerms] {
    if {![$leaf_iterm isInputSignal]} {
      continue
    }
    set leaf [$leaf_iterm getInst]
    set output [expr {[$leaf findITerm X] ne "NULL" ? "X" : "GCLK"}]
    set latest [expr {max($latest, [late_latency [get_pins [$leaf getName]/$output]])}]
  }
  return $latest
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set pad_delay 0.3
set balance_report [open $report_dir/tap_balance.txt w]

# Puts count clkbuf_4 stages ahead of the input of inst, beside it.
proc pad_before {inst count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    set input [$inst findITerm A]
    set feed [$input getNet]
    set name [$inst getName]_pad_[incr ::pad_count([$inst getName])]
    set buffer [odb::dbInst_create $block $::pad_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input connect $net
    $buffer setLocation $x [expr {$y + round(2.72 * $::pad_count([$inst getName]) * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set padded 0
  foreach domain {smp_clock sys_clock reg_clock} {
    set latest 0.0
    foreach tap $tap_names($domain) {
      set tap_late($tap) [tap_latency $tap]
      set latest [expr {max($latest, $tap_late($tap))}]
    }
    set latest_of($domain) $latest
    foreach tap $tap_names($domain) {
      set pads [expr {int(($latest - $tap_late($tap)) / $pad_delay + 0.3)}]
      puts $balance_report [format "round %d %-18s leaves at %.3f ns, latest %.3f ns, %d pads" $round $tap $tap_late($tap) $latest $pads]
      pad_before [$block findInst $tap] $pads
      incr padded $pads
    }
  }
  if {!$padded} {
    break
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
}

# The macros' buffers drive one pin each and are quicker than the leaves
# beside them, so they are padded the same way once the taps agree.
estimate_parasitics -placement
report_worst_slack -max > /dev/null
foreach buffer_name $macro_buffers {
  set inst [$block findInst [lindex $buffer_name 0]]
  set domain [lindex $buffer_name 1]
  set late [late_latency [get_pins [$inst getName]/X]]
  set pads [expr {max(0, int(($latest_of($domain) - $late) / $pad_delay + 0.3))}]
  puts $balance_report [format "macro %-22s at %.3f ns, latest %.3f ns, %d pads" [$inst getName] $late $latest_of($domain) $pads]
  pad_before $inst $pads
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
close $balance_report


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
utl::info FLW 403 "[llength $macro_pins] macro clock pins on leaf buffers of their own, $removed idle clock buffers removed"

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
