set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# {clock {latency tag pins}}: the late latency of the given edge at a clock pin
proc latencies {vertex edge} {
  set found {}
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) ([\^v]) \(clock (\w+)\)} [$path tag] -> clock mark kind] || $kind ne "prop"} {
      continue
    }
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]]
    if {![dict exists $found $clock] || $latency > [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $latency [$path tag] [lreverse [$path pins]]]
    }
  }
  $paths finish
  return $found
}

# the path of the given clock edge that reaches a pin through the given pins
proc path_through {pin tag pins} {
  regexp {(\S+) ([\^v]) \(clock} $tag -> clock mark
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {(\S+) ([\^v]) \(clock} [$path tag] -> name edge_mark] && $name eq $clock && $edge_mark eq $mark
            && [lreverse [$path pins]] eq $pins} {
          $paths finish
          return $path
        }
      }
      $paths finish
    }
  }
  error "no path of $clock $mark found at [get_full_name $pin]"
}

proc wire_length {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set net [[$block findBTerm [get_full_name $pin]] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "no net at [get_full_name $pin]"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] has no routed wire"
  }

  # A branch of the route starts at a junction whose first point repeats the
  # junction, so the length restarts at every path, junction or short.
  set decoder $::wire_decoder
  $decoder begin $wire
  set length 0
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  if {$length == 0} {
    error "net [$net getName] has no routed length"
  }
  return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

# one line for each driver on the clock path to a sink
proc report_stages {sink clock latency tag pins title} {
  puts [format "%s %s, %s, latency %.3f ns" $clock $title [get_full_name $sink] $latency]
  puts [format "  %-52s %-26s %7s %7s %7s %7s %7s %9s" stage cell wire slew_in delay slew arrival length]
  regexp {(\S+) ([\^v]) \(clock} $tag -> clock_name mark
  set edge_time [ns [[sta::find_clock $clock_name] time [expr {$mark eq "^" ? "rise" : "fall"}]]]
  set previous ""
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    set point [path_through $pin $tag [lrange $pins 0 $index]]
    set arrival [expr {[ns [$point arrival]] - $edge_time}]
    set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    set slew [ns [[lindex [$pin vertices] 0] slew $edge max]]
    if {$index == 0} {
      # a generated clock starts at its source pin, with the master's latency
      set cell port
      if {![$pin is_top_level_port]} {
        set cell [[[$pin instance] liberty_cell] name]
      }
      puts [format "  %-52s %-26s %7s %7s %7s %7.3f %7.3f %7.0f um" [get_full_name $pin] $cell - - - $slew $arrival \
        [wire_length $pin]]
    } elseif {![$pin is_driver]} {
      set wire_delay [expr {$arrival - $previous}]
      set input_arrival $arrival
      set input_slew $slew
      if {$index == [llength $pins] - 1} {
        set cell [[[$pin instance] liberty_cell] name]
        puts [format "  %-52s %-26s %7.3f %7.3f %7s %7s %7.3f" [get_full_name $pin] $cell $wire_delay $slew - - $arrival]
      }
    } else {
      set cell [[[$pin instance] liberty_cell] name]
      set length [wire_length $pin]
      puts [format "  %-52s %-26s %7.3f %7.3f %7.3f %7.3f %7.3f %7.0f um" [get_full_name $pin] $cell $wire_delay \
        $input_slew [expr {$arrival - $input_arrival}] $slew $arrival $length]
    }
    set previous $arrival
  }
  puts ""
}

set status [catch {
  set database [setting CLOCK_DB]
  set spef [setting CLOCK_SPEF]
  set mode [setting CLOCK_MODE]

  if {$database eq "" || ![file isfile $database]} {
    error "database '$database' not found (CLOCK_DB)"
  }
  if {$spef eq "" || ![file isfile $spef]} {
    error "parasitics '$spef' not found (CLOCK_SPEF)"
  }
  if {[setting SRAM_LIB] eq "" || ![file isfile $::env(SRAM_LIB)]} {
    error "SRAM Liberty '[setting SRAM_LIB]' not found (SRAM_LIB)"
  }

  # clock and controller output of each domain
  switch -- $mode {
    func {
      set domains {
        clk_smp u_smp_clock/u_gate/gate/GCLK
        clk_sys u_sys_clock/u_gate/gate/GCLK
        clk_reg u_test_clock/u_reg_gate/gate/GCLK
      }
    }
    capture {
      set domains {
        clk_smp_capture u_smp_clock/u_gate/gate/GCLK
        clk_sys_capture u_sys_clock/u_gate/gate/GCLK
        clk_shift u_test_clock/u_reg_gate/gate/GCLK
      }
    }
    default {
      error "mode '$mode' is neither func nor capture (CLOCK_MODE)"
    }
  }

  define_corners slow
  read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner slow $::env(SRAM_LIB)
  read_db $database
  set ::wire_decoder [odb::dbWireDecoder]

  set ::clock_tree_built 1
  read_sdc constraints/cpi_$mode.sdc
  read_spef $spef
  set_propagated_clock [all_clocks]
  sta::find_timing

  # late latency at every sink, on its active edge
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
      lappend sinks [list $pin $clock {*}$found]
    }
  }

  puts ""
  puts "clock stages of $database, mode $mode, corner slow, parasitics $spef"
  puts "late latencies in ns with the constraints' derates, wire lengths as routed"
  puts "figures at SRAM clock pins rest on its typical view and are estimates"
  puts ""

  foreach {domain gate} $domains {
    set gate_pin [get_pins -quiet $gate]
    if {$gate_pin eq ""} {
      error "controller output $gate not found"
    }
    foreach which {latest earliest} {
      set chosen ""
      foreach sink $sinks {
        lassign $sink pin clock latency tag pins
        if {$clock ne $domain || [lsearch -exact $pins $gate_pin] < 0} {
          continue
        }
        if {$chosen eq ""
            || ($which eq "latest" && $latency > [lindex $chosen 2])
            || ($which eq "earliest" && $latency < [lindex $chosen 2])} {
          set chosen $sink
        }
      }
      if {$chosen eq ""} {
        error "no clock pin of $domain found behind $gate"
      }
      lassign $chosen pin clock latency tag pins
      report_stages $pin $clock $latency $tag $pins "$which sink"
    }
  }
} message]

if {$status} {
  puts "error: $message"
  puts "CLOCK STAGES FAILED"
  exit 1
}
exit 0
