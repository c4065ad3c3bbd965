source [file dirname [info script]]/../../flow/scan/trace.tcl

set out $::env(SCAN_OUT)
set self_test [expr {[info exists ::env(SCAN_SELF_TEST)] && $::env(SCAN_SELF_TEST) eq "1"}]
set chain_count 8

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc is_lockup {inst} {
  return [string match *__dlxtn_* [[$inst getMaster] getName]]
}

# scan inputs and ports that a net reaches, looking through buffers
proc scan_fanout {net} {
  set sinks {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [is_lockup $inst])} {
      lappend sinks $inst
    } elseif {$pin eq "A" && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lassign [scan_fanout [[$inst findITerm X] getNet]] more_sinks more_ports
      lappend sinks {*}$more_sinks
      lappend ports {*}$more_ports
    }
  }
  return [list $sinks $ports]
}

# Follows chain k from its scan_in port and returns the elements in shift
# order, each as {kind name domain}, with the first fault found or "".
proc trace_chain {k} {
  set block [ord::get_db_block]
  set in [$block findBTerm "scan_in\[$k\]"]
  set out [$block findBTerm "scan_out\[$k\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    return [list {} "no scan ports"]
  }
  set elements {}
  set seen [dict create]
  set net [$in getNet]
  while {1} {
    lassign [scan_fanout $net] sinks ports
    if {[llength $sinks] > 1} {
      return [list $elements "forks at [$net getName]"]
    }
    if {[llength $sinks] == 0} {
      if {[lsearch $ports $out] < 0} {
        return [list $elements "stops at [$net getName] without reaching scan_out\[$k\]"]
      }
      return [list $elements ""]
    }
    set inst [lindex $sinks 0]
    if {[dict exists $seen [$inst getName]]} {
      return [list $elements "meets [$inst getName] twice"]
    }
    dict set seen [$inst getName] 1
    set kind [expr {[is_lockup $inst] ? "lockup" : "flop"}]
    lappend elements [list $kind [$inst getName] [clock_root [clock_pin $inst]]]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list $elements "[$inst getName] has no output net"]
    }
  }
}

proc flop_indices {elements} {
  set indices {}
  set position 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      lappend indices $position
    }
    incr position
  }
  return $indices
}

proc flop_name {elements position} {
  return [lindex $elements [lindex [flop_indices $elements] $position] 1]
}

proc reconnect_scan_input {inst source} {
  set block [ord::get_db_block]
  set scan_input [[$block findInst $inst] findITerm SCD]
  $scan_input disconnect
  $scan_input connect [[[$block findInst $source] findITerm Q] getNet]
}

# Self-test, first fault. Chain 2 skips 150 flops in the database held in
# memory, which closes them into a ring of their own. The netlist and the
# trace agree, but the lengths are no longer balanced.
if {$self_test} {
  set elements [lindex [trace_chain 2] 0]
  set before [flop_name $elements 100]
  set first [flop_name $elements 101]
  set last [flop_name $elements 250]
  set after [flop_name $elements 251]
  reconnect_scan_input $after $before
  reconnect_scan_input $first $last
  puts "self-test: chain 2 goes from $before straight to $after"
}

# A lockup latch is open while the launching clock is low, so it passes the
# bit half a period later and adds no shift cycle. The expected length is the
# number of flops.
set summary [open $out/chains.txt w]
set order [open $out/chain_order.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [trace_chain $k] elements fault
  set flops [llength [flop_indices $elements]]
  set lockups [expr {[llength $elements] - $flops}]
  if {$fault ne ""} {
    puts "chain $k: $fault"
    set flops 0
  }
  puts $summary "$k $flops $lockups"
  puts $order "chain $k length $flops lockups $lockups"
  foreach element $elements {
    puts $order "  [join $element { }]"
  }
  set chain($k) $elements
}
close $summary
close $order

# Verilog keeps nets and instances in one name space, and the scan enable
# buffers share their names with the nets that they drive. Such nets are
# renamed in memory, or the netlist does not compile.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
    incr renamed
  }
}
puts "$renamed nets renamed apart from instances"
write_verilog $out/cpi.v

# the netlist line that connects a flop's scan input, as {index head net tail}
proc scan_input_line {lines name} {
  # the database escapes bus brackets, the netlist escapes the whole name
  set name [string map {\\\[ \[ \\\] \]} $name]
  set line [lsearch -regexp $lines "^ sky130_fd_sc_hd__\\S+ \\\\?[regsub -all {\W} $name {\\&}] +\\("]
  if {$line < 0} {
    puts "self-test: $name is not in the netlist"
    exit 1
  }
  while {![regexp {^(\s*\.SCD\()([^()]*)(\).*)$} [lindex $lines $line] -> head net tail]} {
    if {[string match *)\; [lindex $lines $line]]} {
      puts "self-test: $name has no scan input in the netlist"
      exit 1
    }
    incr line
  }
  return [list $line $head $net $tail]
}

# Self-test, faults in the written netlist only. Two flops of chain 5
# exchange their scan inputs, which leaves the flops between them on a ring
# of their own and shortens the chain against the database. One flop of
# chain 7 loses its scan input, so the chain carries unknowns.
if {$self_test} {
  set file [open $out/cpi.v r]
  set lines [split [read $file] "\n"]
  close $file

  set first_name [flop_name $chain(5) 300]
  set second_name [flop_name $chain(5) 700]
  lassign [scan_input_line $lines $first_name] first_line first_head first_net first_tail
  lassign [scan_input_line $lines $second_name] second_line second_head second_net second_tail
  lset lines $first_line $first_head$second_net$first_tail
  lset lines $second_line $second_head$first_net$second_tail
  puts "self-test: scan inputs of $first_name and $second_name exchanged in the netlist"

  set open_name [flop_name $chain(7) 500]
  lassign [scan_input_line $lines $open_name] line head net tail
  lset lines $line $head$tail
  puts "self-test: scan input of $open_name left open in the netlist"

  set file [open $out/cpi.v w]
  puts -nonewline $file [join $lines "\n"]
  close $file
}
