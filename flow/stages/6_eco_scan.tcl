set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

# Synchronizer stages ahead of a lockup latch
#
# The chain stitch of placement can order a synchronizer's two stages last
# to first at the end of a domain's segment, so that the first stage's
# output feeds the lockup latch beside the second stage. Run cpi-28 did so
# with u_reg_reset (chain 0), and sign-off's crossings check failed the
# reset synchronizer there, since its first stage must feed its own next
# stage and nothing else. This stage swaps such a pair in its chain, so the
# first stage shifts into the second and the second into the latch, and
# routes the three changed nets. With no such pair it writes the database
# unchanged.

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/dangling_vias.tcl
source [file dirname [info script]]/eco_route.tcl

read_db $build_dir/6_eco_antenna.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/wire_rc.tcl

set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set eco_output 6_eco_scan
set no_access_file $report_dir/no_access_6_eco_scan.txt

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# pairs whose first stage drives a lockup latch and whose second stage
# shifts into that first stage
set swaps {}
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} {
    continue
  }
  set first_q [pin_net $latch D]
  set driver [net_driver $first_q]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
    continue
  }
  set first [$driver getInst]
  set seconds {}
  foreach iterm [$first_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $latch} {
      lappend seconds [$iterm getInst]
    }
  }
  if {[llength $seconds] != 1} {
    continue
  }
  set second [lindex $seconds 0]
  if {[$second findITerm SCD] eq "NULL" || [pin_net $first SCD] ne [pin_net $second Q]} {
    continue
  }
  lappend swaps [list $latch $first $second]
}

set report [open $report_dir/scan_swaps.txt w]
if {[llength $swaps]} {
  global_route -start_incremental
  foreach swap $swaps {
    lassign $swap latch first second
    set previous [pin_net $second SCD]
    set first_q [pin_net $first Q]
    set second_q [pin_net $second Q]
    foreach {inst pin net} [list $first SCD $previous $second SCD $first_q $latch D $second_q] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    puts $report "[$latch getName]: [$first getName] now shifts into [$second getName], which feeds the latch"
    utl::info FLW 631 "[$first getName] and [$second getName] swapped ahead of [$latch getName]"
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_6_eco_scan.rpt
  set violations [route_clean swap 12]
  if {$violations > 0} {
    utl::error FLW 632 "the scan swap left $violations routing violations, see $report_dir"
  }
  set round 0
  while {[check_antennas] && $round < 2} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    check_placement -verbose
    set violations [route_clean swap_antenna_$round 12]
    if {$violations > 0} {
      utl::error FLW 633 "antenna round $round of 6_eco_scan left $violations routing violations, see $report_dir"
    }
  }
}
close $report
utl::info FLW 630 "[llength $swaps] synchronizer pairs swapped in their scan chains"

global_connect
check_antennas -report_file $report_dir/antennas_6_eco_scan.txt
check_placement -verbose
check_macros
check_supply
write_db $build_dir/6_eco_scan.odb
