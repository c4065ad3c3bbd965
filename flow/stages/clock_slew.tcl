# Clock drivers over a slew limit, repeated, resized or split
#
# Sourced by 6_eco_duty.tcl. Each driver breaks, with a margin of a tenth,
# one of the specification's clock slew limits: at tt, 0.15 ns at a
# register's or macro's clock pin (the survey of 6_eco_survey.tcl on the
# input database, file 6_eco_survey_typical.txt), or at ss, 0.75 ns on any
# pin of the clock network (network_survey, in the stage's session after
# the duty edit, whose heavier tap inputs load some branches more). Each
# gets one action, from its net's geometry (antenna diodes are not loads):
#   upsize  the driver is below the largest clock cell of its family:
#           clkbuf_* and buf_* become clkbuf_16, inv_* and clkinv_* below
#           clkinv_4 become clkinv_4 (the macro clock buffers, an inverter
#           in the clk_smp controller); a repeater there would add a stage
#           to one sink, which a probe showed as 0.3 to 0.4 ns of skew;
#   repeat  the largest cell, and the loads' centre lies more than 500 um
#           from the driver: a clkbuf_16 half-way between the two takes
#           the loads (the branches that run from the die's centre to a
#           far group of taps);
#   split   the driver is the largest of its family and has two loads or
#           more: a copy of it, on the same inputs, takes the half of the
#           loads that lies farther along the loads' longer spread, and each
#           of the two stands at the centre of its half (the gate copies
#           with ten registers, leaves, the clk_reg tap with fourteen
#           leaves);
#   none    a single load on the largest cell, or a controller's leg from
#           a clock pin, which a repeater would lengthen by a stage and
#           part from the controller's other leg: listed and left.
# A diode stays with the half whose centre is nearer. The procedure returns
# the changed cells and nets for the stage's legalization and routing, and
# writes the actions to the report.

proc survey_drivers {files} {
  set drivers [dict create]
  foreach file $files {
    set channel [open $file r]
    foreach line [split [read $channel] \n] {
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      lassign $line name slew
      if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
        dict set drivers $name $slew
      }
    }
    close $channel
  }
  return $drivers
}

# drivers of clock nets with a load pin over the limit at the loaded
# corners' worst slew (the stage loads only ss parasitics)
proc network_survey {block limit} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_diode_inst [$iterm getInst]]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        set name [[[$net getFirstOutput] getInst] getName]
        if {![dict exists $drivers $name] || $slew > [dict get $drivers $name]} {
          dict set drivers $name [format %.3f $slew]
        }
      }
    }
  }
  return $drivers
}

proc is_diode_inst {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

# the centre of a pin's shapes (a macro's origin lies far from its clock
# pin)
proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [pin_point $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc unused_name {block name} {
  set new $name
  set index 0
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    incr index
    set new ${name}_$index
  }
  return $new
}

proc upsized_master {master} {
  if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf)_([0-9]+)$} $master -> family size] && $master ne "sky130_fd_sc_hd__clkbuf_16"} {
    return sky130_fd_sc_hd__clkbuf_16
  }
  if {[regexp {^sky130_fd_sc_hd__(clkinv|inv)_([0-9]+)$} $master -> family size] && $size < 4} {
    return sky130_fd_sc_hd__clkinv_4
  }
  return ""
}

proc clock_slew_edit {block drivers report} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set changed_insts {}
  set changed_nets {}
  set channel [open $report w]
  puts $channel "# clock drivers of the survey and the action taken (flow/stages/clock_slew.tcl)"
  foreach name [lsort -dictionary [dict keys $drivers]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 671 "survey driver $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    set output ""
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      } else {
        lappend inputs $iterm
      }
    }
    set net [$output getNet]
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[is_diode_inst [$iterm getInst]]} {
        lappend diodes $iterm
      } else {
        lappend loads $iterm
      }
    }
    set here [pin_point $output]
    set middle [centre $loads]
    set far [expr {[distance $here $middle] / double($dbu)}]
    set bigger [upsized_master $master]

    if {[regexp {_leg_buffer_[0-9]+$} $name]} {
      # A repeater on a controller's leg adds a stage to it (0.3 ns on a
      # probe of the leg of u_smp_clock) and parts it from the other leg:
      # the legs stay as they are.
      set action "none, a controller's leg"
    } elseif {$bigger ne ""} {
      set action "upsize to $bigger"
      $inst swapMaster [$db findMaster $bigger]
      lappend changed_insts $inst
      lappend changed_nets $net {*}[lmap iterm $inputs {$iterm getNet}]
    } elseif {$far > 500.0} {
      set action repeat
      set repeater [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] [unused_name $block ${name}_repeater]]
      $repeater setLocation [expr {([lindex $here 0] + [lindex $middle 0]) / 2}] [expr {([lindex $here 1] + [lindex $middle 1]) / 2}]
      $repeater setPlacementStatus PLACED
      set repeated [odb::dbNet_create $block [unused_name $block [$net getName]_repeated]]
      $repeated setSigType CLOCK
      foreach iterm [concat $loads $diodes] {
        $iterm disconnect
        $iterm connect $repeated
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $repeated
      lappend changed_insts $repeater
      lappend changed_nets $net $repeated
    } elseif {[llength $loads] >= 2} {
      set action split
      set xs [lmap iterm $loads {lindex [pin_point $iterm] 0}]
      set ys [lmap iterm $loads {lindex [pin_point $iterm] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set order [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [pin_point $iterm] $axis]}]]
      set half [expr {[llength $order] / 2}]
      set kept [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}]
      set moved [lmap item [lrange $order $half end] {lindex $item 0}]
      set kept_centre [centre $kept]
      set moved_centre [centre $moved]
      set copy [odb::dbInst_create $block [$inst getMaster] [unused_name $block ${name}_split]]
      $copy setLocation {*}$moved_centre
      $copy setPlacementStatus PLACED
      $inst setLocation {*}$kept_centre
      foreach iterm $inputs {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        lappend changed_nets [$iterm getNet]
      }
      set split [odb::dbNet_create $block [unused_name $block [$net getName]_split]]
      $split setSigType CLOCK
      [$copy findITerm [[$output getMTerm] getName]] connect $split
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $split
      }
      foreach iterm $diodes {
        set at [pin_point $iterm]
        if {[distance $at $moved_centre] < [distance $at $kept_centre]} {
          $iterm disconnect
          $iterm connect $split
        }
      }
      lappend changed_insts $inst $copy
      lappend changed_nets $net $split
    } else {
      set action none
    }
    puts $channel [format "%-50s %-28s %.3f ns %3d loads %7.1f um  %s" $name $master [dict get $drivers $name] [llength $loads] $far $action]
  }
  close $channel
  return [list $changed_insts $changed_nets]
}
