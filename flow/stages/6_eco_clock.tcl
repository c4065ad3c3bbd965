# Tap balance on the extracted routed database
#
# The clock-tree stage pads the taps with clkbuf_4 stages until their leaves
# agree on placement parasitics. Routed, the trunk on met3 and met4 is
# faster than that estimate by an amount that differs from branch to
# branch, and run route-10 showed 1.04 ns (clk_smp) and 1.15 ns (clk_sys)
# of skew, where the spread under any one tap was at most 0.15 ns. This
# session times every tap's sinks on the routed parasitics at the slow
# corner, and adds or removes pads ahead of each tap of clk_smp and clk_sys
# so that the taps' latest sinks come as close together as the pad's step
# allows. The changes are placed and routed by the ECO routing session.
#
# Pads are only added or removed at a tap's input. The feed net keeps its
# route apart from the last hop, so the routed branch delays stay valid.

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/net_names.tcl

read_db $build_dir/5_route.odb
# as the extraction of 6_eco_routed_*.spef did; the renamed nets stay
rename_instance_named_nets
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_eco_routed_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# placement and connections before the change, for the routing session
proc write_baseline {path} {
  set channel [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  close $channel
}
write_baseline $build_dir/6_eco_clock_baseline.txt

# late latency of the rising edge at a pin, in ns (the slow corner's)
proc late_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest -1.0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {(\S+) \^ \(clock (\w+)\)} [$path tag] -> clock kind] && $clock in {clk_smp clk_sys clk_reg}} {
      set latest [expr {max($latest, ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9)}]
    }
  }
  $paths finish
  return $latest
}

# the clock sinks below a tap: register and macro clock pins, reached
# through buffers, pads and clock-gate copies
proc tap_sinks {tap} {
  set sinks {}
  set queue [list [[$tap findITerm X] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *diode* $master]} {
        continue
      } elseif {[string match *clkbuf* $master] || [string match *__buf_* $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# the pads ahead of a tap, nearest first
proc tap_pads {tap} {
  set pads {}
  set input [$tap findITerm A]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match "[$tap getName]_pad_*" [$inst getName]]} {
      break
    }
    lappend pads $inst
    set input [$inst findITerm A]
  }
  return $pads
}

set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]

# measure
report_worst_slack -max > /dev/null
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^(smp|sys)_clock_tap_\d+$} [$inst getName]]} {
    lappend taps $inst
  }
}
set pad_delays {}
foreach tap $taps {
  set name [$tap getName]
  set early($name) 1e9
  set late($name) -1e9
  foreach iterm [tap_sinks $tap] {
    set latency [late_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$latency < 0} {
      continue
    }
    set early($name) [expr {min($early($name), $latency)}]
    set late($name) [expr {max($late($name), $latency)}]
  }
  set pads($name) [tap_pads $tap]
  foreach pad $pads($name) {
    set in [late_latency [get_pins [$pad getName]/A]]
    set out [late_latency [get_pins [$pad getName]/X]]
    lappend pad_delays [expr {$out - $in}]
  }
}
if {![llength $pad_delays]} {
  utl::error FLW 620 "no tap pad found to measure the pad delay"
}
set step [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]

# choose, per domain, the top of the window that gives the least skew
# Each tap's shift is a whole number of steps, at least minus its pads;
# it is the largest shift that keeps the tap's latest sink at or under the
# window's top, or, where no shift reaches under, all of its pads removed.
set report [open $report_dir/clock_balance.txt w]
puts $report [format "pad step %.3f ns, the mean of %d routed pads at the slow corner" $step [llength $pad_delays]]
foreach domain {smp sys} {
  set names {}
  foreach tap $taps {
    if {[string match ${domain}_clock_tap_* [$tap getName]]} {
      lappend names [$tap getName]
    }
  }
  set lowest 1e9
  set highest -1e9
  foreach name $names {
    set lowest [expr {min($lowest, $late($name))}]
    set highest [expr {max($highest, $late($name))}]
  }
  set best {}
  for {set top [expr {$lowest - $step}]} {$top <= $highest + 0.005} {set top [expr {$top + 0.005}]} {
    set window_low 1e9
    set window_high -1e9
    set added 0
    set shifts {}
    foreach name $names {
      set count [expr {int(floor(($top - $late($name)) / $step + 1e-9))}]
      set count [expr {max($count, -[llength $pads($name)])}]
      set window_low [expr {min($window_low, $early($name) + $count * $step)}]
      set window_high [expr {max($window_high, $late($name) + $count * $step)}]
      incr added [expr {abs($count)}]
      lappend shifts $name $count
    }
    set skew [expr {$window_high - $window_low}]
    # least skew, then the lower top, then the fewer pads changed
    if {![llength $best] || $skew < [lindex $best 0] - 0.005
        || (abs($skew - [lindex $best 0]) <= 0.005 && $added < [lindex $best 2])} {
      set best [list $skew $window_high $added $shifts]
    }
  }
  lassign $best skew top added shifts
  set spread_low 1e9
  foreach name $names {
    set spread_low [expr {min($spread_low, $early($name))}]
  }
  puts $report [format "%s: taps' sinks from %.3f to %.3f ns (%.3f ns), expected after %.3f ns with the latest at %.3f ns, %d pads changed" \
    clk_$domain $spread_low $highest [expr {$highest - $spread_low}] $skew $top $added]
  foreach {name count} $shifts {
    puts $report [format "  %-18s sinks %.3f to %.3f ns, %d pads, shift %+d" $name $early($name) $late($name) [llength $pads($name)] $count]
    set shift($name) $count
  }
}

# apply
set added 0
set removed 0
foreach tap $taps {
  set name [$tap getName]
  set count $shift($name)
  lassign [$tap getLocation] x y
  for {set index 0} {$index < -$count} {incr index} {
    # the pad nearest the tap goes, and the tap takes the pad's input net
    set pad [lindex $pads($name) $index]
    set pad_net [[$pad findITerm X] getNet]
    set feed [[$pad findITerm A] getNet]
    set input [$tap findITerm A]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    incr removed
  }
  for {set index 0} {$index < $count} {incr index} {
    set input [$tap findITerm A]
    set feed [$input getNet]
    set pad_name ${name}_pad_r[incr pad_index($name)]
    set buffer [odb::dbInst_create $block $pad_master $pad_name]
    set net [odb::dbNet_create $block ${pad_name}_n]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input connect $net
    $buffer setLocation $x [expr {$y + round(2.72 * $pad_index($name) * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr added
  }
}
puts $report "$added pads added, $removed removed"
close $report
utl::info FLW 621 "tap balance on routed parasitics: $added pads added, $removed removed"
write_db $build_dir/6_eco_clock_edit.odb
