set build_dir $::env(BUILD_DIR)
set mode $::env(ECO_MODE)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/net_names.tcl

proc report_mode_timing {path label} {
  set report [open $path a]
  puts $report $label
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "  %-4s setup wns %7.3f ns tns %9.3f ns, hold wns %7.3f ns tns %9.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  puts $report [format "  failing endpoints, both corners: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $report [format "  slew %d, capacitance %d pins over the limit" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $report
}

# The repair runs once per mode, each mode in a session of its own, because
# the constraints of one mode cannot be taken out again.
set input [dict get [list func $::env(ECO_START) shift 6_eco_func capture 6_eco_shift] $mode]
read_db $build_dir/$input.odb

set ::clock_tree_built 1
read_sdc constraints/cpi_$mode.sdc
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl

# parasitics of the routed database (6_eco_routed), or of the one with the
# taps balanced (6_eco_clock)
# Every net is first estimated from placement, and the extraction is read
# over it, so that each net of the routed database has its extracted wire
# while the placement estimate is the parasitics source for the repair:
# a net that the repair creates or changes is estimated again from its
# pins' places. Without the estimate (runs eco-13 and eco-14) such a net
# was timed with no wire at all; eco-14's repair buffers then drove nets of
# up to 550 um that its timing did not see (final-14: slew 5.17 ns, a
# 0.23 pF net on the worst setup path). Read in this order, the slack
# before repair equals that of the extraction alone (-1.488 ns at ss in
# func on route-11, both ways).
# The nets named after their cells are renamed as the extraction did.
rename_instance_named_nets
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$::env(ECO_SPEF)_$corner.spef
}
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]

set timing_report $report_dir/timing_$mode.txt
file delete $timing_report
report_mode_timing $timing_report "$mode before repair, extracted"

if {$mode eq "func"} {
  # placement and connections before the ECO
  # The routing session compares against this list to find the nets whose
  # pins changed or moved.
  set baseline [open $build_dir/6_eco_baseline.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    puts $baseline [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  close $baseline

  # macro input pins over the antenna ratio
  # The gate area of an SRAM input is so small that a few hundred microns
  # of met4 break the side-area ratio at any number of diodes. A buffer is
  # placed beside each such pin, so that the long wire ends on its larger
  # gate and only a short stub reaches the macro.
  check_antennas -report_file $report_dir/antennas_before.txt
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set protected 0
  set antenna_report [open $report_dir/antennas_before.txt r]
  foreach line [split [read $antenna_report] \n] {
    if {![regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {6 * $dbu}]
    set distance [dict create \
      south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}] \
      west [expr {$x - [$macro_box xMin]}] east [expr {[$macro_box xMax] - $x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    switch $side {
      south {set y [expr {[$macro_box yMin] - $offset}]}
      north {set y [expr {[$macro_box yMax] + $offset}]}
      west {set x [expr {[$macro_box xMin] - $offset}]}
      east {set x [expr {[$macro_box xMax] + $offset}]}
    }
    set net [[$iterm getNet] getName]
    regsub -all {[^A-Za-z0-9_]} ${inst_name}_$pin_name _ name
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net $net -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name antenna_buffer_$name -net_name antenna_net_$name
    incr protected
  }
  close $antenna_report
  utl::info FLW 601 "$protected macro input pins buffered against the antenna rule"

  # slew, capacitance and setup
  # Setup is repaired in the functional mode alone, because capture mode
  # times the same paths against the same periods.
  repair_design -verbose

  # slew misses that repair_design leaves
  # On cpi-24's routed database repair_design found a derotator net at
  # 0.87 ns and changed nothing, and an SRAM input net with a diode at
  # 0.83 ns was not counted. Each net still over the limit gets a buf_8
  # halfway between its driver and the middle of its loads.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_nets [dict create]
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $pin_name]]]]
    if {$net ne ""} {
      dict set slew_nets [get_full_name $net] $net
    }
  }
  set slew_buffers 0
  dict for {net_name net} $slew_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      utl::warn FLW 604 "$net_name is over the slew limit and has no single driver, left as it is"
      continue
    }
    # A buffer on a clock net would undo the balance of its taps (three
    # branch nets of run cpi-25), so a clock net is reported and left.
    if {[sta::is_clock $driver] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      utl::warn FLW 607 "$net_name is a clock net over the slew limit, left to the clock tree"
      continue
    }
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      set box [[sta::sta_to_db_pin $load] getBBox]
      set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $loads]}]
      set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $loads]}]
    }
    incr slew_buffers
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -load_pins $loads \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]] \
      -buffer_name slew_buffer_$slew_buffers -net_name slew_net_$slew_buffers
    utl::info FLW 605 "$net_name: buf_8 slew_buffer_$slew_buffers inserted for [llength $loads] loads"
  }
  utl::info FLW 606 "$slew_buffers nets over the slew limit buffered after repair_design"

  # Gate cloning is left out: in run eco-15a a clone of
  # u_front_end/lane[3].u_farrow/_7049_ (iteration 165) took the worst
  # slack from -0.875 to -1.954 ns and was kept, and in final-14 that
  # xor2_4 drove 0.23 pF at a slew of 2.42 ns on the worst path (-2.38 ns).
  # Setup is repaired by sizing alone. On cpi-24's routed database, which
  # has no global routes in this session, the first pin swap crashed it
  # (signal 11 in the global router's dirty-net callback, called from
  # dbITerm::disconnect), and so did the first rebuffering, which asked the
  # global router for pin positions (GlobalRouter::getPinGridPositions).
  repair_timing -setup -repair_tns 100 -max_iterations 30 -skip_gate_cloning -skip_pin_swap -skip_buffering -skip_buffer_removal -verbose
}

# In shift, scan_en holds every scan flop's SCE at 1, so the flop takes SCD
# and its D and DE inputs are not sampled. The library's hold checks on D
# and DE carry no condition on SCE, and most shift misses are these pins on
# the crossings' receiving flops. Buffering them broke the crossings'
# max_delay in capture by 4.2 ns at 378 endpoints, so the repair in this
# session is kept off those pins. The constraints themselves are unchanged.
if {$mode eq "shift"} {
  set unsampled {}
  foreach cell [all_registers -edge_triggered] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm SCE] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {D DE}} {
        lappend unsampled $pin
      }
    }
  }
  set_false_path -hold -to $unsampled
  utl::info FLW 602 "hold repair kept off [llength $unsampled] D and DE pins of scan flops"
}

# hold at both corners
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose

set label "$mode after repair, new nets without wire"
if {$mode eq "shift"} {
  append label ", scan flops' D and DE pins left out"
}
report_mode_timing $timing_report $label
write_db $build_dir/6_eco_$mode.odb
