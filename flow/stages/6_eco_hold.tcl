# Hold repair on the extraction of 6_eco_balance (the duty stage's database
# with its taps balanced again on its extraction; run record Clock-19)
#
# Written for run duty-18:
# The inverting taps change each tap's delay by an amount that depends on
# its input wire and its pad, so the balance of the taps moves. On the
# routed result of 6_eco_duty the scan hop from lane 4's interpolator
# (u_farrow/y[10], behind smp_clock_tap_52) into its derotator
# (yq_cosine_2[17]/SCD, behind smp_clock_tap_58) missed hold by 0.082 ns at
# ff and 0.060 ns at tt in every mode, where final-17 met it. This round
# repairs hold only, at ss, tt and ff, one mode per session as in the
# second round (6_eco2_timing.tcl), and 6_eco.tcl places and routes the
# buffers (ECO_INPUT=6_eco_hold_capture).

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
  close $report
}

set input [dict get {func 6_eco_balance shift 6_eco_hold_func capture 6_eco_hold_shift} $mode]
read_db $build_dir/$input.odb

set ::clock_tree_built 1
read_sdc constraints/cpi_$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# extraction over the placement estimate (review W6)
rename_instance_named_nets
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_eco_balance_$corner.spef
}
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]

set timing_report $report_dir/timing_hold_$mode.txt
file delete $timing_report
report_mode_timing $timing_report "$mode before repair, extracted"

if {$mode eq "func"} {
  # placement and connections before the repair, for the routing session
  set baseline [open $build_dir/6_eco_hold_baseline.txt w]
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
}

# In shift the scan flops' D and DE pins are not sampled.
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

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose

report_mode_timing $timing_report "$mode after repair, changed nets estimated from placement"
write_db $build_dir/6_eco_hold_$mode.odb
