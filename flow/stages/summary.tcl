proc report_corner_timing {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-4s setup wns %7.3f ns tns %9.3f ns, hold wns %7.3f ns tns %9.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  close $report
}

proc report_clocks {path} {
  report_insertion [file rootname $path]_insertion.txt
  tee -file $path {report_clock_latency -include_internal_latency}
  foreach corner {slow fast} {
    tee -append -file $path "report_clock_skew -setup -scenes $corner"
    tee -append -file $path "report_clock_skew -hold -scenes $corner"
  }
}

# Latency of every register and macro clock pin, midway between early and
# late, per clock and corner. The controllers' own switch registers sit
# before the gate and are no sinks of the trees.
proc report_insertion {path} {
  set report [open $path w]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if {[string match u_*_clock/* [get_full_name $pin]]} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times "$clock $corner" [expr {$time * 1e9}]
      }
    }
  }
  puts $report [format "%-10s %-5s %6s %8s %8s %8s %8s" clock corner sinks min max mean skew]
  foreach key [lsort [dict keys $times]] {
    set values [dict get $times $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f" {*}$key [llength $values] \
      $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
  }
  close $report
}
