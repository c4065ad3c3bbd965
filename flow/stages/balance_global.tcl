# Tap balance on the global routes, sourced by global_route.tcl
#
# The clock-tree stage pads its early taps on placement estimates. On the
# global routes of run route-22c the tree no longer held that balance:
# clk_smp's sinks spread over 1.19 ns at ss (0.50 ns at the clock-tree
# stage), and its latest sink sat behind a tap with two pads
# (smp_clock_tap_33), so the pads were paid by the latest sinks (design
# review C3). Here every register tap is timed again on the global routes,
# in a session of its own at ss, and the clock-tree stage's rule is applied
# once more: a padded tap later than the latest tap without pads loses a
# pad, an early tap gets the pads that cannot overshoot, and a trimmed tap
# is not padded again. The macro taps count as taps: left out, lane 0's
# macro tap kept the two pads of the clock-tree stage and its macro clock
# pin came 0.15 ns after every register (route-23a). Each round's edits are legalised and routed
# incrementally before the next round times them. The last round only
# times, and its spread is reported.

source [file dirname [info script]]/clock_pads.tcl

proc global_tap_latencies {names} {
  global build_dir report_dir
  write_db $build_dir/5_route_balance.odb
  set channel [open $report_dir/balance_taps.txt w]
  puts $channel [join $names \n]
  close $channel
  set ::env(CTS_LATENCY_DB) $build_dir/5_route_balance.odb
  set ::env(CTS_LATENCY_TAPS) $report_dir/balance_taps.txt
  set ::env(CTS_LATENCY_OUT) $report_dir/balance_latencies.txt
  set ::env(CTS_LATENCY_PARASITICS) global
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  exec openroad -exit -no_init -threads $threads $::balance_script_dir/cts_latency.tcl >& $report_dir/balance_session.log
  set latencies [dict create]
  set channel [open $report_dir/balance_latencies.txt]
  foreach line [split [string trim [read $channel]] \n] {
    dict set latencies {*}$line
  }
  close $channel
  if {[dict size $latencies] != [llength $names]} {
    utl::error FLW 510 "[dict size $latencies] of [llength $names] taps timed, see $report_dir/balance_session.log"
  }
  return $latencies
}

set balance_script_dir [file dirname [info script]]
set global_taps [dict create smp_clock {} sys_clock {} reg_clock {}]
foreach inst [$block getInsts] {
  if {[regexp {^(smp_clock|sys_clock|reg_clock)_(?:macro_)?tap_\d+$} [$inst getName] -> domain]} {
    dict lappend global_taps $domain [$inst getName]
  }
}
set all_global_taps [concat {*}[dict values $global_taps]]
if {[llength $all_global_taps] == 0} {
  utl::error FLW 511 "no clock taps found for the balance at global route"
}

# The latest tap without pads of a domain is the target. A tap that leaves
# more than outlier_gap after every other tap without pads is late by its
# own wire (review G8: a detoured last-stage net in trial route-22h came 1.3
# ns after the rest), and padding the domain up to it would raise the
# insertion of every sink. It is no target; it is reported, and its skew
# stays visible to the clock script.
set outlier_gap 0.25
proc balance_target {domain taps latency round report} {
  set block [ord::get_db_block]
  set earliest Inf
  set latest 0.0
  set unpadded_taps {}
  foreach tap $taps {
    set late [dict get $latency $tap]
    set earliest [expr {min($earliest, $late)}]
    set latest [expr {max($latest, $late)}]
    if {[tap_pad [$block findInst $tap]] eq "NULL"} {
      lappend unpadded_taps [list $late $tap]
    }
  }
  set unpadded_taps [lsort -real -decreasing -index 0 $unpadded_taps]
  while {[llength $unpadded_taps] > 1 &&
         [lindex $unpadded_taps 0 0] - [lindex $unpadded_taps 1 0] > $::outlier_gap} {
    lassign [lindex $unpadded_taps 0] late tap
    utl::warn FLW 513 [format "%s leaves at %.3f ns, %.3f ns after the next tap without pads: no balance target" \
      $tap $late [expr {$late - [lindex $unpadded_taps 1 0]}]]
    puts $report [format "round %d %-22s leaves at %.3f ns, late by its own wire, no target" $round $tap $late]
    set unpadded_taps [lrange $unpadded_taps 1 end]
  }
  set unpadded [expr {[llength $unpadded_taps] ? [lindex $unpadded_taps 0 0] : 0.0}]
  puts $report [format "round %d %-10s taps from %.3f to %.3f ns, latest without pads %.3f ns" \
    $round $domain $earliest $latest $unpadded]
  return $unpadded
}

set balance_report [open $report_dir/tap_balance_global.txt w]
set balance_rounds 4
for {set round 0} {$round <= $balance_rounds} {incr round} {
  set latency [global_tap_latencies $all_global_taps]
  set changed 0
  if {$round < $balance_rounds} {
    global_route -start_incremental
  }
  dict for {domain taps} $global_taps {
    set unpadded [balance_target $domain $taps $latency $round $balance_report]
    if {$round == $balance_rounds} {
      continue
    }
    foreach tap $taps {
      set inst [$block findInst $tap]
      set late [dict get $latency $tap]
      set action ""
      if {[tap_pad $inst] ne "NULL" && $late > $unpadded + 0.02} {
        remove_pad $inst
        set global_trimmed($tap) 1
        set action "one pad removed"
      } elseif {![info exists global_trimmed($tap)] && $late < $unpadded - $pad_delay} {
        set pads [expr {int(($unpadded - $late) / $pad_delay)}]
        pad_before $inst $pads
        set action "$pads pads added"
      }
      if {$action ne ""} {
        incr changed
        puts $balance_report [format "round %d %-22s leaves at %.3f ns, %s" $round $tap $late $action]
      }
    }
  }
  flush $balance_report
  if {$round == $balance_rounds} {
    break
  }
  utl::info FLW 512 "balance at global route, round $round: $changed taps changed"
  if {$changed} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_balance_$round.rpt
  if {!$changed} {
    break
  }
}
close $balance_report
file delete $build_dir/5_route_balance.odb
