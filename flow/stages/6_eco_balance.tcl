# Tap balance on the extraction of 6_eco_duty
#
# The duty stage balances the taps of clk_smp and clk_sys on global-route
# parasitics for the nets that it changed. Routed and extracted, the taps
# behind the repeated branches came out about 0.3 ns later than that
# estimate, and clk_smp's skew was 0.631 ns against 0.6 (run record
# Clock-19). This session times the taps again on the extraction at ss
# and adds or removes pads as the duty stage did (clock_balance.tcl), in
# one round; 6_eco.tcl places and routes the change
# (ECO_INPUT=6_eco_balance_edit).

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/6_eco
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/net_names.tcl
source [file dirname [info script]]/clock_balance.tcl

read_db $build_dir/6_eco_duty.odb
# as the extraction of 6_eco_duty_*.spef did; the renamed nets stay
rename_instance_named_nets
read_spef -corner slow $build_dir/6_eco_duty_slow.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# placement and connections before the change, for the routing session
set channel [open $build_dir/6_eco_balance_baseline.txt w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
close $channel

lassign [balance_taps $block $report_dir/clock_balance_routed.txt] pads nets
write_db $build_dir/6_eco_balance_edit.odb
