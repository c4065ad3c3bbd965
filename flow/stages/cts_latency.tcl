# Times the taps of a clock-tree database for the tap balance of 4_cts.tcl
# and of global routing (balance_global.tcl), in a session of its own with
# the slow corner alone, as the clock script loads it.
set liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners slow
read_liberty -corner slow $liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_db $::env(CTS_LATENCY_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_propagated_clock [all_clocks]
# The balance at global route times the taps on the global routes.
if {[info exists ::env(CTS_LATENCY_PARASITICS)] && $::env(CTS_LATENCY_PARASITICS) eq "global"} {
  if {![grt::have_routes]} {
    error "$::env(CTS_LATENCY_DB) has no global routes"
  }
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::find_timing

proc late_latency {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set latest 0.0
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {(\S+) \^ \(clock (\w+)\)} [$path tag] -> clock kind] && $clock in {clk_smp clk_sys clk_reg}} {
      set latest [expr {max($latest, ([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9)}]
    }
  }
  $paths finish
  return $latest
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# the latest of a tap's leaves, at their outputs
set block [ord::get_db_block]
set input [open $::env(CTS_LATENCY_TAPS)]
set output [open $::env(CTS_LATENCY_OUT) w]
foreach tap [split [string trim [read $input]] \n] {
  set inst [$block findInst $tap]
  if {$inst eq "NULL"} {
    error "tap $tap is not in $::env(CTS_LATENCY_DB)"
  }
  set latest 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf [$iterm getInst]
      # antenna diodes of the global route's repair
      if {[[$leaf getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set latest [expr {max($latest, [late_latency [get_pins [$leaf getName]/[[[output_iterm $leaf] getMTerm] getName]]])}]
    }
  }
  if {$latest <= 0.0} {
    error "no clock reaches the leaves of $tap"
  }
  puts $output [format "%s %.4f" $tap $latest]
}
close $input
close $output
