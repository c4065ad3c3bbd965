set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CORRELATE_DB build/cpi/6_final.odb]
set spef [setting CORRELATE_SPEF build/cpi/6_final_slow.spef]
set wire_rc [setting CORRELATE_WIRE_RC $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
set output_dir [setting CORRELATE_DIR build/corr]
set label [setting CORRELATE_LABEL setrc]
set sram_lib [setting SRAM_LIB build/cpi/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib]
set per_class [setting CORRELATE_PER_CLASS 50]
set sources [setting CORRELATE_SOURCES {placement global_routing extracted}]

foreach file [list $database $spef $wire_rc $sram_lib] {
  if {![file readable $file]} {
    error "input $file cannot be read"
  }
}
if {![string is integer -strict $per_class] || $per_class <= 0} {
  error "CORRELATE_PER_CLASS must be a positive count, not '$per_class'"
}
foreach source $sources {
  if {$source ni {placement global_routing extracted}} {
    error "CORRELATE_SOURCES names '$source', not placement, global_routing or extracted"
  }
}
file mkdir $output_dir

# slow corner only
define_corners slow
read_liberty -corner slow $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib

read_db $database
set ::clock_tree_built 1
read_sdc constraints/cpi_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_diode {iterm} {
  return [string match *__diode_* [[[$iterm getInst] getMaster] getName]]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode $iterm]} {
      incr loads
    }
  }
  return $loads
}

# Half-perimeter of the pins, whether a diode hangs on the net, and
# whether its global-route guides reach every pin. A guide that misses a
# pin means that the net was edited after its global route, and its
# global-route estimate is left out.
proc net_shape {net} {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  set diodes 0
  foreach box [lmap term [concat [$net getITerms] [$net getBTerms]] {$term getBBox}] {
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      incr diodes
    }
  }
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  set covered [expr {[llength $guides] > 0}]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {!$covered} {
      break
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach guide $guides {
      if {$x >= [$guide xMin] && $x <= [$guide xMax] && $y >= [$guide yMin] && $y <= [$guide yMax]} {
        set covered 1
        break
      }
    }
  }
  set hpwl [expr {($x_max - $x_min + $y_max - $y_min) / double($::dbu)}]
  return [list $hpwl $diodes $covered]
}

# Routed length per metal layer and via count per lower layer, read from
# the detailed routes. A segment's box runs half a width past each end, so
# the width is taken off.
proc routed_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set key [expr {$via eq "NULL" ? "via_other" : "via_[[$via getBottomLayer] getName]"}]
        dict incr lengths $key
        continue
      }
      set dx [expr {[$shape xMax] - [$shape xMin]}]
      set dy [expr {[$shape yMax] - [$shape yMin]}]
      set key [[$path_shape cget -layer] getName]
      dict set lengths $key [expr {([dict exists $lengths $key] ? [dict get $lengths $key] : 0.0)
                                   + (max($dx, $dy) - min($dx, $dy)) / double($::dbu)}]
    }
  }
  return $lengths
}

# sample
# Every clock net is taken. Signal nets are drawn at random, with a fixed
# seed, from six classes: short (under 100 um), medium and long (over
# 500 um), each with and without an antenna diode.
expr {srand(19)}
set candidates [dict create]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {![load_count $net]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
    continue
  }
  lassign [net_shape $net] hpwl diodes
  set length [expr {$hpwl < 100 ? "short" : ($hpwl > 500 ? "long" : "medium")}]
  dict lappend candidates signal_${length}_[expr {$diodes ? "diode" : "bare"}] $net
}

set sample {}
foreach length {short medium long} {
  foreach diode {bare diode} {
    set class signal_${length}_$diode
    set pool [expr {[dict exists $candidates $class] ? [dict get $candidates $class] : {}}]
    if {![llength $pool]} {
      error "no signal net in class $class"
    }
    set keyed [lmap net $pool {list [expr {rand()}] $net}]
    foreach item [lrange [lsort -real -index 0 $keyed] 0 [expr {$per_class - 1}]] {
      lappend sample [list $class [lindex $item 1]]
    }
    utl::info FLW 901 "$class: [llength $pool] nets, [expr {min($per_class, [llength $pool])}] taken"
  }
}
if {![llength $clock_nets]} {
  error "no clock net with a load in $database"
}
foreach net $clock_nets {
  lassign [net_shape $net] hpwl diodes
  lappend sample [list clock_[expr {$diodes ? "diode" : "bare"}] $net]
}
utl::info FLW 902 "[llength $clock_nets] clock nets, [llength $sample] nets in the sample"

# Wire capacitance in pF and the worst wire delay in ps from the driver to
# a load that is not a diode, rise or fall, at the slow corner.
proc net_figures {net} {
  set scene [sta::cmd_scene]
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} {
    error "net [$net getName] is not in the timing graph"
  }
  set capacitance [expr {[$sta_net wire_capacitance $scene max] * 1e12}]
  set loads {}
  foreach pin [sta::net_load_pins $sta_net] {
    set cell [[$pin instance] cell]
    if {$cell ne "NULL" && [string match *__diode_* [get_name $cell]]} {
      continue
    }
    foreach vertex [$pin vertices] {
      dict set loads $vertex 1
    }
  }
  set worst 0.0
  set worst_slew 0.0
  foreach driver [sta::net_driver_pins $sta_net] {
    foreach vertex [$driver vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "wire" || ![dict exists $loads [$edge to]]} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          set worst [expr {max($worst, [$edge arc_delay $arc $scene max] * 1e12)}]
        }
      }
      $edges finish
    }
  }
  foreach pin [sta::net_load_pins $sta_net] {
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  return [list $capacitance $worst $worst_slew]
}

# A routed net that the extraction left without wire would pass as a
# perfect estimate, so one stops the run (STA-1652 drops a net's nodes this
# way). Under global-route estimates only the nets whose guides reach every
# pin are held to this.
proc write_nets {source} {
  set file [open $::output_dir/nets_${::label}_$source.tsv w]
  puts $file "# generated by scripts/correlate_parasitics.tcl, [file tail $::wire_rc], $source"
  puts $file "net\twire_cap_pf\twire_delay_ps\tload_slew_ns"
  set without_wire {}
  foreach item $::sample {
    set net [lindex $item 1]
    set figures [net_figures $net]
    set checked [expr {$source eq "extracted" && [$net getWire] ne "NULL"
                       || $source eq "global_routing" && [lindex [net_shape $net] 2]
                          && ![dict exists $::off_route [$net getName]]}]
    if {$checked && [lindex $figures 0] <= 0.0} {
      lappend without_wire [$net getName]
    }
    puts $file [join [list [$net getName] {*}[lmap value $figures {format %.5f $value}]] \t]
  }
  close $file
  if {[llength $without_wire]} {
    error "$source: [llength $without_wire] routed nets without wire capacitance, first [lindex $without_wire 0]"
  }
}

# Setup slack of every endpoint and slew of every load pin, so that the
# worst of one source can be looked up under another.
proc write_timing {source} {
  set file [open $::output_dir/endpoints_${::label}_$source.tsv w]
  puts $file "# generated by scripts/correlate_parasitics.tcl, [file tail $::wire_rc], $source"
  puts $file "endpoint\tslack_ns"
  set count 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    puts $file "[get_full_name $pin]\t[format %.4f $slack]"
    incr count
  }
  close $file
  if {!$count} {
    error "$source: no constrained endpoint"
  }

  set file [open $::output_dir/slews_${::label}_$source.tsv w]
  puts $file "# generated by scripts/correlate_parasitics.tcl, [file tail $::wire_rc], $source"
  puts $file "pin\tslew_ns"
  foreach net [get_nets *] {
    foreach pin [sta::net_load_pins $net] {
      set slew [get_property $pin slew_max]
      if {$slew > 0.05} {
        puts $file "[get_full_name $pin]\t[format %.4f $slew]"
      }
    }
  }
  close $file
  utl::info FLW 903 "$source: $count endpoints timed"
  report_worst_slack -max -digits 3
}

# placement estimates
source $wire_rc
if {"placement" in $sources} {
  estimate_parasitics -placement
  sta::find_timing
  write_nets placement
  write_timing placement
}

# Global-route estimates come from the guides kept in the database. A net
# whose guides miss a pin, or that the estimator reports with a pin off its
# route (EST-0026), is marked as not guided in the geometry table.
set off_route [dict create]
if {"global_routing" in $sources} {
  with_output_to_variable estimate_log {estimate_parasitics -global_routing}
  foreach {- name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $estimate_log] {
    dict set off_route $name 1
  }
  utl::info FLW 904 "[dict size $off_route] nets with a pin off their global route"
  sta::find_timing
  write_nets global_routing
  write_timing global_routing
}

# OpenSTA keeps only the last parasitics read, so the extraction comes last.
if {"extracted" in $sources} {
  read_spef $spef
  sta::find_timing
  write_nets extracted
  write_timing extracted
}

# net geometry
set geometry [open $output_dir/nets_geometry_$label.tsv w]
puts $geometry "# generated by scripts/correlate_parasitics.tcl from $database"
puts $geometry "net\tclass\tloads\tdiodes\thpwl_um\tguided\trouted"
foreach item $sample {
  lassign $item class net
  lassign [net_shape $net] hpwl diodes covered
  set guided [expr {$covered && ![dict exists $::off_route [$net getName]]}]
  set loads [load_count $net]
  set routed [lmap {key value} [routed_layers $net] {format "%s=%s" $key [expr {[string match via* $key] ? $value : [format %.2f $value]}]}]
  puts $geometry [join [list [$net getName] $class $loads $diodes [format %.2f $hpwl] $guided [join $routed ,]] \t]
}
close $geometry
