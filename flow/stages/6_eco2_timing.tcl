# Second repair round, on the extracted database of 6_eco_trunk
#
# The first round (6_eco_timing.tcl) repairs on route-11's extraction, and
# its changes, their routing, the antenna rounds and the reroute of nets
# with dangling vias then move the figures: in final-16 it had left setup
# at -0.875 ns and hold at +0.052 ns at ff by its own count, where the
# extraction of the routed result gave -1.352 ns and -0.051 ns. This round
# repairs on the extraction of the database as it stands, after the long
# clock nets were routed anew (6_eco_trunk), at the slow, typical and fast
# corners: final-16's hold misses at tt (-0.068 ns) were on paths that the
# first round, which sees ss and ff only, did not repair.
#
# One session per mode, as in the first round; the changes are placed and
# routed by 6_eco.tcl (ECO_INPUT=6_eco2_capture).

set build_dir $::env(BUILD_DIR)
set mode $::env(ECO_MODE)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {slow typical fast}
define_corners {*}$corners
foreach {corner library} {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} {
  read_liberty -corner $corner $liberty_dir/sky130_fd_sc_hd__$library.lib
  # the sram has a typical view only, so every corner reads it
  read_liberty -corner $corner $::env(SRAM_LIB)
}
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/net_names.tcl

proc report_mode_timing {path label} {
  set report [open $path a]
  puts $report $label
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $report [format "  %-7s setup wns %7.3f ns tns %9.3f ns, hold wns %7.3f ns tns %9.3f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  puts $report [format "  failing endpoints, all corners: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $report [format "  slew %d, capacitance %d pins over the limit" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $report
}

set input [dict get [list func $::env(ECO_START) shift 6_eco2_func capture 6_eco2_shift] $mode]
read_db $build_dir/$input.odb

set ::clock_tree_built 1
read_sdc constraints/cpi_$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Every net is first estimated from placement and the extraction is read
# over it, so that a net that the repair creates or changes is timed from
# its pins' places and every other net with its extracted wire (review W6).
rename_instance_named_nets
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/$::env(ECO_SPEF)_$corner.spef
}
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]

set timing_report $report_dir/timing2_$mode.txt
file delete $timing_report
report_mode_timing $timing_report "$mode before repair, extracted"

if {$mode eq "func"} {
  # placement and connections before the repair, for the routing session
  set baseline [open $build_dir/6_eco2_baseline.txt w]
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

  # slew, capacitance and setup, in the functional mode alone (capture
  # times the same paths against the same periods); no gate cloning
  # (review W7)
  repair_design -verbose
  repair_timing -setup -repair_tns 100 -max_iterations 30 -skip_gate_cloning -verbose
}

# In shift the scan flops' D and DE pins are not sampled; hold repair is
# kept off them, as in the first round (6_eco_timing.tcl).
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

# hold at the three corners
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose

set label "$mode after repair, changed nets estimated from placement"
if {$mode eq "shift"} {
  append label ", scan flops' D and DE pins left out"
}
report_mode_timing $timing_report $label
write_db $build_dir/6_eco2_$mode.odb
