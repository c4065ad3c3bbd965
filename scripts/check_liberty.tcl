set build_dir $::env(BUILD_DIR)
set corner $::env(VIEW)
set liberty_file [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "$build_dir/views/cpi_$corner.lib"}]

# The views session loads every output with the SDC's 20 fF, so each delay
# table is read there, linearly between its points at 6.7 fF and 24.4 fF.
# The delay still bends in that interval (up to 4 ps at ss, reported as the
# bend), so the tolerance is 10 ps. The requirements are single values.
set output_load 0.020
set tolerance 0.010

array set library {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
if {![info exists library($corner)]} {
  puts "FAIL liberty: VIEW is $corner, not slow, typical or fast"
  exit 1
}
if {![file isfile $liberty_file]} {
  puts "FAIL liberty: $liberty_file does not exist"
  exit 1
}

# view arcs
# Each arc is keyed by pin, related clock, timing type and table, and holds
# the table's load index (empty for a scalar) and its values.
set arcs [dict create]
set pin ""
set table ""
set index {}
set handle [open $liberty_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*pin\(\"?([^\")]+)\"?\)\s*\{} $line -> pin]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set table ""
  } elseif {[regexp {^\s*related_pin\s*:\s*\"?([^\";]+)\"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*index_1\(\"([^\"]+)\"\)} $line -> numbers]} {
    set index [split [string map {" " ""} $numbers] ,]
  } elseif {[regexp {^\s*values\(\"([^\"]+)\"\)} $line -> numbers]} {
    if {$table in {rise_constraint fall_constraint cell_rise cell_fall} && $related ne ""} {
      dict set arcs [list $pin $related $type $table] [list $index [split [string map {" " ""} $numbers] ,]]
    }
    set index {}
  } elseif {[regexp {^\s*(\w+)\(} $line -> group]} {
    set table $group
    set index {}
  }
}
close $handle
if {[dict size $arcs] == 0} {
  puts "FAIL liberty: no timing arc read from $liberty_file"
  exit 1
}

proc interpolate {index values load} {
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# The bend of a delay table at the load: a quadratic through the three
# nearest points against the linear reading.
proc bend {index values load} {
  if {[llength $index] < 3} {
    return 0.0
  }
  set first 0
  while {$first < [llength $index] - 3 && $load > [lindex $index [expr {$first + 2}]]} {
    incr first
  }
  lassign [lrange $index $first [expr {$first + 2}]] x0 x1 x2
  lassign [lrange $values $first [expr {$first + 2}]] y0 y1 y2
  set slope01 [expr {($y1 - $y0) / ($x1 - $x0)}]
  set slope12 [expr {($y2 - $y1) / ($x2 - $x1)}]
  set curve [expr {($slope12 - $slope01) / ($x2 - $x0)}]
  set quadratic [expr {$y0 + $slope01 * ($load - $x0) + $curve * ($load - $x0) * ($load - $x1)}]
  return [expr {abs($quadratic - [interpolate $index $values $load])}]
}

# flat timing, set up as the views session
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners $corner
read_liberty -corner $corner $liberty_dir/$library($corner).lib
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $build_dir/6_final.odb
set ::env(VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final_$corner.spef

# scan_en is free in the views session but has no budget, so its arcs in the
# view have no flat path. It is given one at every clock here.
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock -add_delay [get_ports scan_en]
}

# Returns the flat figure that the arc stands for, in ns: the setup or hold
# requirement at the pin against the clock edge at its port, or the clock to
# output delay. A path bounded by set_max_delay has no such figure.
proc flat_value {pin clock type table {delay max}} {
  set data [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
  set clock_edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
  set clocks [get_clocks $clock]
  switch -glob $type {
    setup_* {
      set ends [find_timing_paths -${data}_from [get_ports $pin] -${clock_edge}_to $clocks -path_delay max]
    }
    hold_* {
      set ends [find_timing_paths -${data}_from [get_ports $pin] -${clock_edge}_to $clocks -path_delay min]
    }
    rising_edge - falling_edge {
      set launch [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set ends [find_timing_paths -${launch}_from $clocks -${data}_to [get_ports $pin] -path_delay $delay]
    }
    default {
      return ""
    }
  }
  set path_end [lindex $ends 0]
  if {$path_end eq ""} {
    return "none"
  }
  if {[$path_end is_path_delay]} {
    return "max_delay"
  }
  set arrival [$path_end data_arrival_time]
  if {[string match *_edge $type]} {
    return [expr {$arrival * 1e9}]
  }
  set start [get_property [lindex [get_property $path_end points] 0] arrival]
  set delay [expr {$arrival * 1e9 - $start}]
  set latency [expr {[$path_end target_clk_delay] * 1e9}]
  set margin [expr {[$path_end margin] * 1e9}]
  if {[string match setup_* $type]} {
    return [expr {$delay + $margin - $latency}]
  }
  return [expr {$latency + $margin - $delay}]
}

proc compare_arcs {} {
  global arcs output_load
  set results [dict create]
  dict for {key table} $arcs {
    lassign $key pin clock type kind
    lassign $table index values
    set flat [flat_value $pin $clock $type $kind]
    set earliest [expr {[string match *_edge $type] ? [flat_value $pin $clock $type $kind min] : ""}]
    dict set results $key [list [interpolate $index $values $output_load] $flat $earliest]
  }
  return $results
}

# write_timing_model leaves the derates out, so the view is judged against
# the nominal flat timing. The figures with the 5% on-chip variation are
# reported beside it for the integrator.
set with_variation [compare_arcs]
unset_timing_derate
set nominal [compare_arcs]

set report_dir $build_dir/reports/views
file mkdir $report_dir
set report [open $report_dir/liberty_$corner.txt w]
puts $report [format "%-16s %-10s %-13s %-15s %9s %9s %9s %9s" pin clock type table view flat "view-flat" "5% OCV"]

set faults {}
set compared 0
set bounded 0
set worst 0.0
set worst_bend 0.0
set worst_early 0.0
set worst_early_pin ""
set optimism [dict create]
dict for {key result} $nominal {
  lassign $key pin clock type kind
  lassign $result view flat
  set flat_variation [lindex [dict get $with_variation $key] 1]
  if {$flat eq "none"} {
    lappend faults "$pin $type $kind to $clock: the view has $view ns, the flat timing no such path"
    continue
  }
  if {$flat eq ""} {
    lappend faults "$pin $type $kind to $clock: timing type $type is not compared"
    continue
  }
  if {$flat eq "max_delay"} {
    incr bounded
    puts $report [format "%-16s %-10s %-13s %-15s %9.4f %9s" $pin $clock $type $kind $view "bounded"]
    continue
  }
  incr compared
  set difference [expr {$view - $flat}]
  set earliest [lindex $result 2]
  if {$earliest ne "" && [string is double $earliest] && ($worst_early_pin eq "" || $view - $earliest > $worst_early)} {
    set worst_early [expr {$view - $earliest}]
    set worst_early_pin $pin
  }
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  set bend [bend {*}[dict get $arcs $key] $output_load]
  if {$bend > $worst_bend} {
    set worst_bend $bend
  }

  # A later requirement or delay in the flat timing means that the view is
  # optimistic, for setup, hold and clock to output alike.
  set group [regsub {\[\d+\]$} $pin ""]
  set gap [expr {$flat_variation - $view}]
  if {![dict exists $optimism $group] || $gap > [dict get $optimism $group]} {
    dict set optimism $group $gap
  }
  puts $report [format "%-16s %-10s %-13s %-15s %9.4f %9.4f %+9.4f %9.4f" $pin $clock $type $kind $view $flat $difference $flat_variation]
  if {abs($difference) > $tolerance} {
    lappend faults [format "%s %s %s to %s: view %.4f ns, flat %.4f ns" $pin $type $kind $clock $view $flat]
  }
}
close $report

# every timed port has an arc
set covered {}
dict for {key table} $arcs {
  lappend covered [lindex $key 0]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match clk_* $name] || $name in $covered} {
    continue
  }
  if {[llength [find_timing_paths -from $port -path_delay min_max]] || [llength [find_timing_paths -to $port -path_delay min_max]]} {
    lappend faults "$name has timed paths and no arc in the view"
  }
}

set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
puts [format "%s liberty %s: %d arcs within %.0f ps of the flat timing (worst %+.1f ps, table bend at the load up to %.1f ps), %d bounded by set_max_delay and not compared" \
  $verdict $corner $compared [expr {$tolerance * 1000}] [expr {$worst * 1000}] [expr {$worst_bend * 1000}] $bounded]
set gaps {}
dict for {group gap} $optimism {
  lappend gaps [list $group $gap]
}
set summary {}
foreach entry [lsort -real -decreasing -index 1 $gaps] {
  lappend summary [format "%s %.0f ps" {*}[lreplace $entry 1 1 [expr {[lindex $entry 1] * 1000}]]]
}
puts "note liberty $corner: against the flat timing with 5% variation the view is optimistic by up to [join $summary {, }]"
puts [format "note liberty %s: each output arc has one clock to output delay, at most %+.1f ps from the earliest flat path (%s)" \
  $corner [expr {$worst_early * 1000}] $worst_early_pin]
foreach fault [lrange $faults 0 19] {
  puts "    $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
