set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# limits of the specification, in ns
set limits [dict create insertion 3.5 skew 0.6 legs 0.3 slew 0.75]

set failures {}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# {clock {latency pins}}: the late latency of the given edge at a pin, for
# each propagated clock, with the pins of the path that gave it
proc latencies {vertex edge} {
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    if {$kind ne "prop"} {
      error "clock $clock reaches [get_full_name [$vertex pin]] as an ideal clock"
    }
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
    if {![dict exists $found $clock] || $latency > [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $latency [$path pins]]
    }
  }
  $paths finish
  return $found
}

# every vertex of the clock network downstream of the given pins
proc tree_vertices {pins} {
  set queue {}
  set seen {}
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      lappend queue $vertex
      dict set seen $vertex 1
    }
  }
  set index 0
  while {$index < [llength $queue]} {
    set vertex [lindex $queue $index]
    incr index
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set next [[$edges next] to]
      if {[dict exists $seen $next] || ![sta::is_clock [$next pin]]} {
        continue
      }
      dict set seen $next 1
      lappend queue $next
    }
    $edges finish
  }
  return $queue
}

proc buffer_count {vertices} {
  set count 0
  foreach vertex $vertices {
    set pin [$vertex pin]
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set cell [[$pin instance] liberty_cell]
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr count
    }
  }
  return $count
}

set status [catch {
  set database [setting CLOCK_DB]
  set spef [setting CLOCK_SPEF]
  set mode [setting CLOCK_MODE]
  set corner [setting CLOCK_CORNER]

  # limits may be tightened for a trial, never loosened
  foreach {name variable} {insertion CLOCK_INSERTION_LIMIT skew CLOCK_SKEW_LIMIT legs CLOCK_LEG_LIMIT slew CLOCK_SLEW_LIMIT} {
    set value [setting $variable]
    if {$value ne ""} {
      if {![string is double -strict $value]} {
        error "$variable is not a number: $value"
      }
      dict set limits $name [expr {min([dict get $limits $name], $value)}]
    }
  }

  if {$database eq "" || ![file isfile $database]} {
    error "database '$database' not found (CLOCK_DB)"
  }
  if {$spef ne "" && ![file isfile $spef]} {
    error "parasitics '$spef' not found (CLOCK_SPEF)"
  }
  if {[setting SRAM_LIB] eq "" || ![file isfile $::env(SRAM_LIB)]} {
    error "SRAM Liberty '[setting SRAM_LIB]' not found (SRAM_LIB)"
  }

  # domains of each mode: clock, controller gate output, whether skew is judged
  switch -- $mode {
    func {
      set domains {
        clk_smp u_smp_clock/u_gate/gate/GCLK 1
        clk_sys u_sys_clock/u_gate/gate/GCLK 1
        clk_reg u_test_clock/u_reg_gate/gate/GCLK 0
      }
    }
    capture {
      set domains {
        clk_smp u_smp_clock/u_gate/gate/GCLK 1
        clk_sys u_sys_clock/u_gate/gate/GCLK 1
        clk_shift u_test_clock/u_reg_gate/gate/GCLK 0
      }
    }
    default {
      error "mode '$mode' is neither func nor capture (CLOCK_MODE)"
    }
  }
  set sdc constraints/cpi_$mode.sdc

  switch -- $corner {
    slow { set library sky130_fd_sc_hd__ss_100C_1v60 }
    fast { set library sky130_fd_sc_hd__ff_n40C_1v95 }
    default { error "corner '$corner' is neither slow nor fast (CLOCK_CORNER)" }
  }

  # One corner is loaded per session, because with two loaded a generated
  # clock's source latency mixes the corners.
  define_corners $corner
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
  # the sram has a typical view only, so it is read at either corner
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_db $database

  set ::clock_tree_built 1
  read_sdc $sdc
  if {$spef ne ""} {
    read_spef $spef
    set parasitics $spef
  } else {
    source [file dirname [info script]]/../flow/stages/wire_rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  set_propagated_clock [all_clocks]
  sta::find_timing

  # clock-path transition limit
  set clock_path_limit ""
  set sdc_files [list $sdc]
  for {set index 0} {$index < [llength $sdc_files]} {incr index} {
    set file [open [lindex $sdc_files $index]]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file isfile $sourced]} {
        lappend sdc_files $sourced
      }
      if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        if {![regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> clock_path_limit]} {
          error "no value read from '$line'"
        }
      }
    }
    close $file
  }
  if {$clock_path_limit ne ""} {
    dict set limits slew [expr {min([dict get $limits slew], $clock_path_limit)}]
    set slew_note "set_max_transition -clock_path $clock_path_limit ns"
  } else {
    set slew_note "no set_max_transition -clock_path in the constraints, so the design limit of 0.75 ns applies"
  }

  # sinks
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
    if {$active eq ""} {
      continue
    }
    dict for {clock found} [latencies $vertex $active] {
      lappend sinks [list [get_full_name $pin] $clock {*}$found]
    }
  }

  puts ""
  puts "clock check of $database, mode $mode, corner $corner"
  puts "parasitics: $parasitics"
  puts "slew limit: $slew_note"
  puts "figures at SRAM clock pins rest on its typical view and are estimates"
  puts ""
  puts [format "%-10s %7s %9s %9s %9s %9s  %s" domain sinks insertion limit skew limit result]
  set notes {}

  foreach {domain gate judge_skew} $domains {
    set gate_pin [get_pins -quiet $gate]
    if {$gate_pin eq ""} {
      error "controller output $gate not found"
    }
    set behind {}
    set ahead {}
    foreach sink $sinks {
      lassign $sink name clock latency pins
      if {$clock ne $domain && ![string match ${domain}_* $clock]} {
        continue
      }
      if {[lsearch -exact $pins $gate_pin] >= 0} {
        dict set behind $name $latency
      } else {
        dict set ahead $name $latency
      }
    }
    if {[dict size $behind] == 0} {
      error "no register or macro clock pin of $domain found behind $gate"
    }
    set insertion [tcl::mathfunc::max {*}[dict values $behind]]
    set farthest [lindex [lsort -real -stride 2 -index 1 $behind] end-1]
    if {[dict size $ahead]} {
      lappend notes [format "%s: %d sinks outside the controller's tree, latest %.3f ns, not judged" \
        $domain [dict size $ahead] [tcl::mathfunc::max {*}[dict values $ahead]]]
    }
    set result pass
    set buffers [buffer_count [tree_vertices $gate_pin]]
    if {$buffers == 0} {
      set result FAIL
      lappend failures "$domain has no clock buffer behind $gate, so the database has no clock tree"
    }
    if {$insertion > [dict get $limits insertion]} {
      set result FAIL
      lappend failures "$domain insertion [format %.3f $insertion] ns at $farthest"
    }
    set skew_text -
    set skew_limit -
    if {$judge_skew} {
      set values [dict values $behind]
      set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      set skew_text [format %.3f $skew]
      set skew_limit [format %.3f [dict get $limits skew]]
      if {$skew > [dict get $limits skew]} {
        set result FAIL
        lappend failures "$domain skew $skew_text ns over [dict size $behind] sinks"
      }
    }
    puts [format "%-10s %7d %9.3f %9.3f %9s %9s  %s" $domain [dict size $behind] $insertion \
      [dict get $limits insertion] $skew_text $skew_limit $result]
  }

  foreach note $notes {
    puts $note
  }

  # controller legs
  puts ""
  puts [format "%-12s %10s %9s %10s %9s  %s" controller functional shift difference limit result]
  foreach {controller functional} {u_smp_clock clk_smp u_sys_clock clk_sys} {
    set legs {}
    foreach {input clock} [list A1 $functional B1 clk_shift] {
      set pin [get_pins -quiet $controller/switch_cell/$input]
      if {$pin eq ""} {
        error "switch input $controller/switch_cell/$input not found"
      }
      set found [latencies [lindex [$pin vertices] 0] rise]
      if {![dict exists $found $clock]} {
        error "no path from $clock to $controller/switch_cell/$input"
      }
      lappend legs [lindex [dict get $found $clock] 0]
    }
    lassign $legs functional_leg shift_leg
    set difference [expr {abs($functional_leg - $shift_leg)}]
    set result pass
    if {$difference > [dict get $limits legs]} {
      set result FAIL
      lappend failures "$controller legs differ by [format %.3f $difference] ns"
    }
    puts [format "%-12s %10.3f %9.3f %10.3f %9.3f  %s" $controller $functional_leg $shift_leg \
      $difference [dict get $limits legs] $result]
  }

  # slew on every pin of the clock network
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[$clock sources]
  }
  set tree [tree_vertices $sources]
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach vertex $tree {
    set slew [ns [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name [$vertex pin]]
    }
    if {$slew > [dict get $limits slew]} {
      lappend over [list $slew [get_full_name [$vertex pin]]]
    }
  }
  set result pass
  if {[llength $over]} {
    set result FAIL
    lappend failures "clock slew over [dict get $limits slew] ns at [llength $over] pins"
  }
  puts ""
  puts [format "clock network: %d pins, worst slew %.3f ns at %s, limit %.3f ns, %s" \
    [llength $tree] $worst $worst_pin [dict get $limits slew] $result]
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "    %.3f ns  %s" {*}$item]
  }
} message]

if {$status} {
  puts "error: $message"
  lappend failures "the check could not run"
}
puts ""
foreach failure $failures {
  puts "fail: $failure"
}
if {[llength $failures]} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
exit 0
