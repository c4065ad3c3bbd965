# Sourced by 5_route.tcl: the trunk rules, the macro input buffers, global
# routing, antenna repair and the timing at global route.

# clock trunk
# The tree's own rules are taken off and no rule replaces them. A rule
# doubled on met3 and met4 alone made the global router count each trunk
# net as two or three tracks there and one on met1 and met2, so it took
# met1 and met2 (route-11: 34 mm of the trunk on met1, 3 mm on met3), and
# with the clock layers also held to met3 and met4 it overflowed (route-12).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# macro inputs
# An SRAM input has a gate area of 0.06 um2 in the run-time abstract. With
# only the driver's diffusion on the net, about 100 um of met4 reaches the
# side-area ratio, and diodes cannot lift the limit far enough for a net
# that crosses a macro. Each input driven from farther away gets a buffer
# beside its pin, so that the long wire ends on the buffer's larger gate.
set reach [expr {100 * $dbu}]
set offset [expr {6 * $dbu}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set driver_boxes {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend driver_boxes [[$other getInst] getBBox]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend driver_boxes [$bterm getBBox]
    }
    set far 0
    foreach box $driver_boxes {
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance > $reach} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
      set y [expr {[$macro_box yMin] - $offset}]
    } else {
      set y [expr {[$macro_box yMax] + $offset}]
    }
    regsub -all {[^A-Za-z0-9_]} [$inst getName]_[[$iterm getMTerm] getName] _ name
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [$net getName] \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_input_$name -net_name macro_input_$name
    incr buffered
  }
}
utl::info FLW 502 "$buffered macro inputs buffered beside their pins"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Without -allow_congestion the router stops on any overflow that remains,
# so detailed routing never starts on a congested database.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $report_dir/congestion.rpt

# tap balance on the global routes
source [file dirname [info script]]/balance_global.tcl

# trunk layers
set trunk_nets 0
set trunk_layers [dict create met1 0 met2 0 met3 0 met4 0]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        incr sinks
      }
    }
  }
  if {$loads == 0 || $sinks > 0} {
    continue
  }
  incr trunk_nets
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr trunk_layers [[$guide getLayer] getName] [expr {abs([$box dx] - [$box dy])}]
  }
}
set layer_report [open $report_dir/clock_trunk_layers.txt w]
puts $layer_report "$trunk_nets clock nets that reach no register or macro, guide length per layer"
dict for {layer length} $trunk_layers {
  puts $layer_report [format "%-5s %10.1f um" $layer [expr {$length / double($dbu)}]]
}
close $layer_report
utl::info FLW 503 "clock trunk guides in um: [dict map {layer length} $trunk_layers {expr {round($length / double($dbu))}}]"

# repair at global route
# Slew, capacitance and setup are repaired on the global routes' parasitics
# with the margins of the correlation record, inside one incremental
# routing session, so that only the nets that changed are routed again.
# In route-8a and route-9 repair_design ran outside such a session and had
# not finished 7,000 of 90,574 nets after 45 to 90 minutes. On route-22j's
# database (trial gr-repair-22j, four threads) repair_design took 33 s and
# repair_timing 146 s, and setup at ss went from -2.071 ns (TNS -106.5 ns)
# to -0.457 ns (TNS -1.25 ns) with hold at ff unchanged (-0.054 ns).
# Buffer removal is skipped: in the trial on route-22d it removed two
# buffers of a long net first, which took the worst slack from -2.06 to
# -4.15 ns, and the later rounds never recovered it (-3.66 ns). The clock
# nets are not touched by either command.
estimate_parasitics -global_routing
report_corner_timing $report_dir/timing_global_before_repair.txt
global_route -start_incremental
repair_design -slew_margin $global_route_slew_margin -cap_margin $global_route_cap_margin
repair_timing -setup -setup_margin $global_route_setup_margin -repair_tns 100 -skip_buffer_removal
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_timing $report_dir/timing_global_after_repair.txt

# antennas
# The run-time SRAM abstract carries gate areas on its inputs, so nets into
# the macros are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# pads after the antenna repair
# The antenna repair routes every net that gets a diode again, so a padded
# tap can leave later than the balance timed it. On cpi-27's placement
# sys_clock_tap_12 left at 3.492 ns after the repair, against 3.413 ns for
# the latest tap without pads, and set clk_sys's insertion. The taps are
# timed once more, and a padded tap later than the latest tap without pads
# loses its last pad, which changes only the short net beside the tap. No
# pad is added here, because a new first pad puts a small gate at the end
# of a branch net and could call for another antenna round.
set trim_report [open $report_dir/tap_trim_global.txt w]
for {set round 0} {$round < 4} {incr round} {
  set latency [global_tap_latencies $all_global_taps]
  set trimmed {}
  dict for {domain taps} $global_taps {
    set unpadded [balance_target $domain $taps $latency $round $trim_report]
    if {$round == 3} {
      continue
    }
    foreach tap $taps {
      set inst [$block findInst $tap]
      if {[tap_pad $inst] ne "NULL" && [dict get $latency $tap] > $unpadded + 0.02} {
        lappend trimmed $inst
        puts $trim_report [format "round %d %-22s leaves at %.3f ns, one pad removed" $round $tap [dict get $latency $tap]]
      }
    }
  }
  flush $trim_report
  if {![llength $trimmed]} {
    break
  }
  global_route -start_incremental
  foreach inst $trimmed {
    remove_pad $inst
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_trim_$round.rpt
  utl::info FLW 514 "[llength $trimmed] padded taps trimmed after the antenna repair, round $round"
}
close $trim_report
file delete $build_dir/5_route_balance.odb
check_placement -verbose
write_guides $report_dir/route.guide

estimate_parasitics -global_routing
report_corner_timing $report_dir/timing_global.txt
report_clocks $report_dir/clocks_global.txt
write_db $build_dir/5_route_global.odb

