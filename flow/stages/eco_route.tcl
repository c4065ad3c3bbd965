# routing procedures of the ECO stages
# They read the globals block, report_dir, eco_output and no_access_file.

# Nets of the list with two pins or more and no route guide.
proc unguided_nets {nets} {
  set unguided {}
  foreach net $nets {
    if {[$net getITermCount] + [$net getBTermCount] >= 2 && ![llength [$net getGuides]]} {
      lappend unguided $net
    }
  }
  return $unguided
}

# Creates anew, under the same name, each net of the list that global
# routing left without a guide, and routes those again (run eco-14: 36 nets
# of the repair had no guide and no wire).
proc guide_nets {nets name} {
  global block report_dir eco_output
  set unguided [unguided_nets $nets]
  if {![llength $unguided]} {
    return
  }
  utl::warn FLW 618 "[llength $unguided] rerouted nets have no route guide after $name; they are created anew and routed again"
  global_route -start_incremental
  set renewed {}
  foreach net $unguided {
    set net_name [$net getName]
    set fresh [odb::dbNet_create $block ${net_name}__renewed]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $net_name
    lappend renewed $fresh
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_${eco_output}_${name}_renewed.rpt
  set still [unguided_nets $renewed]
  if {[llength $still]} {
    utl::error FLW 619 "[llength $still] nets still have no route guide: [lmap net [lrange $still 0 9] {$net getName}]"
  }
}

proc route {name {end_iter 0}} {
  global report_dir eco_output
  set drc_report $report_dir/drc_${eco_output}_$name.rpt
  set options {}
  if {$end_iter > 0} {
    lappend options -droute_end_iter $end_iter
  }
  # A changed neighbour can leave a routed cell's pin without an access
  # point, and the router then stops with DRT-1231 on a net that the ECO did
  # not touch (runs eco-12 and eco-13, u_registers/code[243]'s RESET_B).
  # A second detailed_route in the same session then stalled (eco-12 at 541
  # violations, eco-13 at about 6,200, where eco-11 without the error routed
  # clean), so the pins are written down and the stage stops; the Makefile
  # runs it again, and the next session reroutes those pins' nets from the
  # start.
  global no_access_file
  set log $report_dir/drt_${eco_output}_$name.log
  if {[catch {tee -file $log [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 {*}$options]} message]} {
    set channel [open $log r]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {[llength $pins]} {
      set channel [open $no_access_file a]
      foreach {match pin} $pins {
        puts $channel $pin
      }
      close $channel
      utl::error FLW 615 "detailed routing stopped with DRT-1231 at [expr {[llength $pins] / 2}] pins, written to $no_access_file for the next attempt"
    }
    error $message
  }
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  return $violations
}

# Takes the dangling vias out of every routed net and returns the names of
# the nets that had one.
proc clean_dangling_vias {name} {
  global block report_dir eco_output
  lassign [remove_dangling_vias $block $report_dir/dangling_vias_${eco_output}_$name.txt] removed changed skipped
  utl::info FLW 620 "$removed dangling vias removed from [llength $changed] nets after routing $name; $skipped nets not examined"
  if {$skipped > 0} {
    utl::error FLW 621 "$skipped routed nets could not be examined for dangling vias"
  }
  return $changed
}

# Reroutes the named nets from the start, off their non-default rule.
proc reroute_nets {names name} {
  global block report_dir eco_output
  global_route -start_incremental
  set nets {}
  foreach net_name $names {
    set net [$block findNet $net_name]
    lappend nets $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setNonDefaultRule NULL
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  # without a report file the router writes its report under a name of
  # random bytes in the working folder
  global_route -end_incremental -congestion_report_file $report_dir/congestion_${eco_output}_$name.rpt
  guide_nets $nets $name
}

# Routes, takes the dangling vias out and reroutes their nets, twice at
# most (see 6_eco.tcl, run eco-14: the router leaves clock trunk nets open
# with vias where their old route had been).
proc route_clean {name {end_iter 0}} {
  set violations [route $name $end_iter]
  if {$violations > 0} {
    return $violations
  }
  set marked [clean_dangling_vias $name]
  set pass 0
  while {[llength $marked]} {
    incr pass
    if {$pass > 2} {
      utl::error FLW 623 "[llength $marked] nets still had dangling vias after two reroutes: [lrange $marked 0 9]"
    }
    utl::warn FLW 622 "[llength $marked] nets with dangling vias after routing $name are rerouted: [lrange $marked 0 9]"
    reroute_nets $marked ${name}_reroute$pass
    set violations [route ${name}_reroute$pass $end_iter]
    if {$violations > 0} {
      return $violations
    }
    set marked [clean_dangling_vias ${name}_reroute$pass]
  }
  return 0
}
