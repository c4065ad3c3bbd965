source [file dirname [info script]]/trace.tcl

set chain_count 8
set bin_width 20.0
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set enable_run 50
set enable_cell sky130_fd_sc_hd__buf_4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 311 "port $name is missing"
  }
  return [$bterm getNet]
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# scan flops and their domains
set domain_flops [dict create]
set root_of_net [dict create]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[clock_pin $inst] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $root_of_net $clock_name]} {
    dict set root_of_net $clock_name [clock_root [clock_pin $inst]]
  }
  set domain [dict get $root_of_net $clock_name]
  if {$domain eq ""} {
    utl::error FLW 312 "clock of [$inst getName] has no driver"
  }
  dict lappend domain_flops $domain $inst
  set location [$inst getLocation]
  set flop_x([$inst getName]) [lindex $location 0]
  set flop_y([$inst getName]) [lindex $location 1]
  set flop_domain([$inst getName]) $domain
}

# A flop whose data comes straight from a port, a tie or another domain is a
# synchronizer's first stage or alike, and must not end a chain.
foreach domain [dict keys $domain_flops] {
  foreach inst [dict get $domain_flops $domain] {
    set driver [data_source [[$inst findITerm D] getNet]]
    if {$driver eq "NULL"} {
      dict set first_stage [$inst getName] 1
      continue
    }
    set source [$driver getInst]
    set source_clock [clock_pin $source]
    if {[string match *__conb_* [[$source getMaster] getName]]} {
      dict set first_stage [$inst getName] 1
    } elseif {[[$source getMaster] isSequential] && $source_clock ne "NULL" && [clock_root $source_clock] ne $domain} {
      dict set first_stage [$inst getName] 1
    }
  }
}

proc ring_bins {column row ring} {
  if {$ring == 0} {
    return [list $column,$row]
  }
  set cells {}
  for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
    lappend cells $i,[expr {$row - $ring}] $i,[expr {$row + $ring}]
  }
  for {set j [expr {$row - $ring + 1}]} {$j < $row + $ring} {incr j} {
    lappend cells [expr {$column - $ring}],$j [expr {$column + $ring}],$j
  }
  return $cells
}

# Domains run from north to south. Within a domain each flop is followed by
# the nearest one not yet taken, found on a grid of bins.
set domain_order {}
dict for {domain flops} $domain_flops {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + $flop_y([$inst getName])}]
  }
  lappend domain_order [list $domain [expr {$sum / [llength $flops]}]]
}
set domain_order [lsort -real -decreasing -index 1 $domain_order]

set bin_size [expr {round($bin_width * $dbu)}]
set bins_across [expr {[[$block getDieArea] dx] / $bin_size + [[$block getDieArea] dy] / $bin_size + 2}]
set ordered {}
set here_x 0
set here_y [[$block getDieArea] yMax]
foreach entry $domain_order {
  set domain [lindex $entry 0]
  array unset bin
  foreach inst [dict get $domain_flops $domain] {
    set name [$inst getName]
    lappend bin([expr {$flop_x($name) / $bin_size}],[expr {$flop_y($name) / $bin_size}]) $inst
  }
  set left [llength [dict get $domain_flops $domain]]
  while {$left > 0} {
    set column [expr {$here_x / $bin_size}]
    set row [expr {$here_y / $bin_size}]
    set best ""
    for {set ring 0} {$ring <= $bins_across} {incr ring} {
      if {$best ne "" && ($ring - 1) * $bin_size > $best_distance} {
        break
      }
      foreach cell [ring_bins $column $row $ring] {
        if {![info exists bin($cell)]} {
          continue
        }
        foreach inst $bin($cell) {
          set name [$inst getName]
          set distance [expr {abs($flop_x($name) - $here_x) + abs($flop_y($name) - $here_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
            set best_bin $cell
          }
        }
      }
    }
    set bin($best_bin) [lsearch -all -inline -not -exact $bin($best_bin) $best]
    lappend ordered $best
    set here_x $flop_x([$best getName])
    set here_y $flop_y([$best getName])
    incr left -1
  }
  utl::info FLW 313 "domain $domain: [llength [dict get $domain_flops $domain]] scan flops"
}

# cut into chains
# A chain that would end on a first stage takes its nearest other flop last.
set total [llength $ordered]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lrange $ordered [expr {$k * $total / $chain_count}] [expr {($k + 1) * $total / $chain_count - 1}]]
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [dict exists $first_stage [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 314 "chain $k holds only first stages"
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  lappend chains $chain
}

# stitch
set scan_enable [port_net scan_en]
set report [open $::env(BUILD_DIR)/reports/3_place/scan_chains.txt w]
set lockups 0
set scan_wire 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  puts $report "chain $k length [llength $chain] in scan_in\[$k\] out scan_out\[$k\]"

  set previous_net [port_net "scan_in\[$k\]"]
  if {$previous_net eq "NULL"} {
    set previous_net [new_net "scan_in\[$k\]"]
    [$block findBTerm "scan_in\[$k\]"] connect $previous_net
  }
  set previous_domain ""
  foreach inst $chain {
    set name [$inst getName]
    set domain $flop_domain($name)

    # A chain that changes clock domain passes a latch that is open while
    # the launching clock is low, so the capture in the next domain sees
    # data held for half a shift period.
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_${k}_$lockups]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[clock_pin $previous_inst] getNet]
      set previous_net [new_net scan_lockup_${k}_${lockups}_q]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation $flop_x([$previous_inst getName]) $flop_y([$previous_inst getName])
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName] from $previous_domain to $domain"
      incr lockups
    }

    if {$previous_domain ne ""} {
      set scan_wire [expr {$scan_wire + abs($flop_x($name) - $flop_x([$previous_inst getName])) + abs($flop_y($name) - $flop_y([$previous_inst getName]))}]
    }
    [$inst findITerm SCD] connect $previous_net
    puts $report "  $name"
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net ${name}_scan_q]
      [$inst findITerm Q] connect $previous_net
    }
    set previous_inst $inst
    set previous_domain $domain
  }

  # scan enable
  # Every run of 50 flops along the chain gets its own enable buffer at the
  # run's centre. On one net the 8,500 enable pins made repair_design run for
  # over half an hour. The buffer and its net take different names, because a
  # Verilog netlist may not declare one name twice.
  for {set first 0} {$first < [llength $chain]} {incr first $enable_run} {
    set run [lrange $chain $first [expr {$first + $enable_run - 1}]]
    set buffer [odb::dbInst_create $block [$db findMaster $enable_cell] scan_enable_buffer_${k}_[expr {$first / $enable_run}]]
    [$buffer findITerm A] connect $scan_enable
    set run_net [new_net scan_enable_${k}_[expr {$first / $enable_run}]]
    [$buffer findITerm X] connect $run_net
    set sum_x 0
    set sum_y 0
    foreach inst $run {
      [$inst findITerm SCE] connect $run_net
      set sum_x [expr {$sum_x + $flop_x([$inst getName])}]
      set sum_y [expr {$sum_y + $flop_y([$inst getName])}]
    }
    $buffer setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
    $buffer setPlacementStatus PLACED
  }

  # the port's tie from synthesis goes, and the last flop drives it
  set out [$block findBTerm "scan_out\[$k\]"]
  $out disconnect
  $out connect $previous_net
}
close $report
eliminate_dead_logic

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
utl::info FLW 315 "$total scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches, [expr {round($scan_wire / $dbu)}] um between flops"
