# Tap balance of clk_smp and clk_sys after a change of the tree
#
# Sourced by 6_eco_duty.tcl. The measure is that of 6_eco_clock.tcl (run
# eco-12): every tap's sinks are timed at the slow corner on the
# parasitics that the caller has loaded, and clkbuf_4 pads are added or
# removed at each tap's input in whole steps. It differs in three points,
# each from a probe on final-18's database with the edits of
# clock_slew.tcl (run record Clock-19):
# - the step is the delay of a pad that drives a pad (0.22 ns at ss), not
#   the mean over all pads (0.29 ns), since the pad next to the tap drives
#   the tap's larger input: with the mean, removing three pads moved a tap
#   by less than expected and the skew came out at 0.99 ns, not 0.48;
# - a tap keeps its last pad, so that the tap never takes the branch's slow
#   edge;
# - the choice is the lowest top whose skew stays within a target (0.45 ns
#   against the specification's 0.6, for the change from placement
#   estimate to routing), else the least skew; 6_eco_clock.tcl takes the
#   least skew and then the fewest changes, which kept three pads on every
#   clk_sys tap that none needed.
# Taps may be clkbuf_16 or clkinv_16, and sinks are reached through
# buffers, pads and clock-gate copies. Returns the added pads and the names
# of the nets whose pins changed.

# late latency, in ns, of the clock's rising edge at a pin of the fast
# domains, which arrives there falling where the tree has inverted it
# (edge fall)
proc late_latency {pin {edge rise}} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  set latest -1.0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {(\S+) \^ \(clock (\w+)\)} [$path tag] -> clock kind] && $clock in {clk_smp clk_sys}} {
      set latest [expr {max($latest, ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9)}]
    }
  }
  $paths finish
  return $latest
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock sinks below a tap: register and macro clock pins, reached
# through buffers, pads and clock-gate copies
proc tap_sinks {tap} {
  set sinks {}
  set queue [list [[output_iterm $tap] getNet]]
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

proc balance_taps {block report_path {skew_target 0.45}} {
  set dbu [$block getDbUnitsPerMicron]
  set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  sta::find_timing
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
    # The shift of one pad more or less is the delay of a pad that drives a
    # pad: the pad next to the tap drives the tap's larger input, and the
    # farthest one is driven by the branch's slower edge.
    foreach pad [lrange $pads($name) 1 end-1] {
      foreach edge {rise fall} {
        set in [late_latency [get_pins [$pad getName]/A] $edge]
        set out [late_latency [get_pins [$pad getName]/X] $edge]
        if {$in >= 0 && $out >= 0} {
          lappend pad_delays [expr {$out - $in}]
          break
        }
      }
    }
  }
  if {![llength $pad_delays]} {
    utl::error FLW 620 "no tap pad found to measure the pad delay"
  }
  set step [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]

  # choose, per domain, the top of the window
  # For each top, each tap's shift is a whole number of steps: the largest
  # that keeps the tap's latest sink at or under the top, but never below
  # one pad for a tap that has pads.
  set report [open $report_path w]
  puts $report [format "pad step %.3f ns, the mean of %d pads between pads at the slow corner" $step [llength $pad_delays]]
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
    set candidates {}
    for {set top [expr {$lowest - $step}]} {$top <= $highest + 0.005} {set top [expr {$top + 0.005}]} {
      set window_low 1e9
      set window_high -1e9
      set added 0
      set shifts {}
      foreach name $names {
        set count [expr {int(floor(($top - $late($name)) / $step + 1e-9))}]
        # the last pad stays, so that the tap keeps a pad's sharp edge
        set count [expr {max($count, min(0, 1 - [llength $pads($name)]))}]
        set window_low [expr {min($window_low, $early($name) + $count * $step)}]
        set window_high [expr {max($window_high, $late($name) + $count * $step)}]
        incr added [expr {abs($count)}]
        lappend shifts $name $count
      }
      set skew [expr {$window_high - $window_low}]
      lappend candidates [list $skew $window_high $added $shifts]
    }
    # The lowest top whose skew stays within the target, else the least
    # skew (the first choice of 6_eco_clock.tcl).
    set best {}
    foreach candidate $candidates {
      lassign $candidate skew high added
      if {$skew > $skew_target} {
        continue
      }
      if {![llength $best] || $high < [lindex $best 1] - 0.005
          || (abs($high - [lindex $best 1]) <= 0.005 && $added < [lindex $best 2])} {
        set best $candidate
      }
    }
    if {![llength $best]} {
      foreach candidate $candidates {
        if {![llength $best] || [lindex $candidate 0] < [lindex $best 0]} {
          set best $candidate
        }
      }
    }
    lassign $best skew top added shifts
    set spread_low 1e9
    foreach name $names {
      set spread_low [expr {min($spread_low, $early($name))}]
    }
    puts $report [format "%s: taps' sinks from %.3f to %.3f ns (%.3f ns), expected after %.3f ns with the latest at %.3f ns, %d pads changed" \
      clk_$domain $spread_low $highest [expr {$highest - $spread_low}] $skew $top $added]
    utl::info FLW 675 [format "clk_%s: taps' sinks from %.3f to %.3f ns, expected %.3f ns of skew after the balance, latest %.3f ns" \
      $domain $spread_low $highest $skew $top]
    foreach {name count} $shifts {
      puts $report [format "  %-18s sinks %.3f to %.3f ns, %d pads, shift %+d" $name $early($name) $late($name) [llength $pads($name)] $count]
      set shift($name) $count
    }
  }

  # apply
  set added_pads {}
  set nets {}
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
      lappend nets [$feed getName]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      incr removed
    }
    for {set index 0} {$index < $count} {incr index} {
      set input [$tap findITerm A]
      set feed [$input getNet]
      # a later round adds pads beside an earlier round's
      set pad_name ${name}_pad_b[incr pad_index($name)]
      while {[$block findInst $pad_name] ne "NULL" || [$block findNet ${pad_name}_n] ne "NULL"} {
        set pad_name ${name}_pad_b[incr pad_index($name)]
      }
      set buffer [odb::dbInst_create $block $pad_master $pad_name]
      set net [odb::dbNet_create $block ${pad_name}_n]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $input connect $net
      $buffer setLocation $x [expr {$y + round(2.72 * $pad_index($name) * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend added_pads $buffer
      lappend nets [$feed getName] [$net getName]
    }
  }
  puts $report "[llength $added_pads] pads added, $removed removed"
  close $report
  utl::info FLW 676 "tap balance: [llength $added_pads] pads added, $removed removed"
  return [list $added_pads $nets]
}
