set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/scan/trace.tcl

set database $::env(SLICE_DB)
set spef $::env(SLICE_SPEF)
set corner $::env(SLICE_CORNER)
set out $::env(SLICE_OUT)

proc fail {text} {
  puts "slice: $text"
  puts "SLICE FAIL"
  exit 1
}

# names as the SDF and the netlist see them
proc plain {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc legal {name} {
  return [regsub -all {[^A-Za-z0-9_]} [plain $name] _]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

switch -- $corner {
  slow { set library sky130_fd_sc_hd__ss_100C_1v60 }
  fast { set library sky130_fd_sc_hd__ff_n40C_1v95 }
  default { fail "corner '$corner' is neither slow nor fast" }
}
foreach file [list $database $spef $::env(SRAM_LIB)] {
  if {![file isfile $file]} {
    fail "$file not found"
  }
}

define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
read_liberty -corner $corner $::env(SRAM_LIB)
read_db $database

# A database from before the parasitics stage still has tree nets named after
# their driving cells, which the SPEF knows only by their new names.
source $root/flow/stages/net_names.tcl
rename_instance_named_nets
read_spef $spef
set block [ord::get_db_block]

# drivers and loads of the sign-off constraints, without the derates
cd $root
source constraints/cpi_common.sdc
unset_timing_derate

# Every clock is defined at its pin with no case analysis, so both legs of
# each switch are timed and a leaf sees its functional clock and clk_shift.
set periods {clk_smp 12.019 clk_sys 15.625 clk_reg 62.5 clk_shift 40.0}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# controller cells
# Each is found by its hierarchical name, which the frozen RTL fixes, and the
# slice is refused if one is missing or has been renamed.
set expected {}
foreach controller {u_smp_clock u_sys_clock} {
  lappend expected $controller/switch_cell $controller/u_gate/gate
  foreach register {func_stage shift_stage mode_stage pulse_count} {
    lappend expected "$controller/$register\\\[0\\\]*" "$controller/$register\\\[1\\\]*"
  }
  lappend expected "$controller/capture_open*"
}
lappend expected u_test_clock/reg_clock_mux u_test_clock/u_reg_gate/gate "u_test_clock/shift_open*"
foreach bit {0 1 2 3} {
  lappend expected "u_test_clock/shift_count\\\[$bit\\\]*"
}

set kept [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_(smp|sys|test)_clock/} [$inst getName]]} {
    dict set kept [$inst getName] $inst
  }
}
foreach pattern $expected {
  set found [lsearch -glob -all [lmap name [dict keys $kept] {plain $name}] $pattern]
  if {[llength $found] != 1} {
    fail "expected one controller cell matching $pattern, found [llength $found]"
  }
}
puts "slice: [dict size $kept] controller cells"

# clock tree leaves
# A register's clock pin is followed back through buffers, inverters and
# clock gates. It belongs to the domain whose controller gate it reaches.
set gates {
  smp u_smp_clock/u_gate/gate clk_smp
  sys u_sys_clock/u_gate/gate clk_sys
  reg u_test_clock/u_reg_gate/gate clk_reg
}

proc tree_path {iterm gate_name} {
  set path {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $gate_name} {
      return $path
    }
    set cell [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv_|__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $cell]} {
      set input A
    } elseif {[regexp {__s?dlclkp_} $cell]} {
      set input CLK
    } else {
      return ""
    }
    lappend path $inst
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# high time at a pin against half the period, in ns, from the late arrivals
# of the pin's own rising and falling edges
proc high_deviation {pin clock period} {
  set vertex [lindex [$pin vertices] 0]
  set arrival {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {(\S+) [\^v] \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        set time [ns [$path arrival]]
        if {![dict exists $arrival $edge] || $time > [dict get $arrival $edge]} {
          dict set arrival $edge $time
        }
      }
    }
    $paths finish
  }
  if {[dict size $arrival] != 2} {
    return ""
  }
  set high [expr {fmod([dict get $arrival fall] - [dict get $arrival rise] + 4.0 * $period, $period)}]
  return [expr {$high - $period / 2.0}]
}

# Delays on the way from the pins to a leaf, cells and wires, taking the
# longer of the two legs. Each is rounded to 1 ps in simulation.
proc path_arcs {iterm} {
  set longest 0
  foreach leg {functional shift} {
    set cells 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_} $cell]} {
        set input CLK
      } elseif {[regexp {__a22o_} $cell]} {
        set input [expr {$leg eq "functional" ? "A1" : "B1"}]
      } elseif {[regexp {__mux2_} $cell]} {
        set input [expr {$leg eq "functional" ? "A0" : "A1"}]
      } else {
        set input A
      }
      incr cells
      set net [[$inst findITerm $input] getNet]
    }
    set longest [expr {max($longest, 2 * $cells + 1)}]
  }
  return $longest
}

sta::find_timing
set leaves [dict create]
set distortion [dict create]
set arcs [dict create]
foreach {domain gate_name clock} $gates {
  foreach timing_clock [list $clock clk_shift] {
    dict set distortion $domain $timing_clock 0.0
  }
  set worst ""
  set count 0
  foreach inst [$block getInsts] {
    set iterm [clock_pin $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $kept [$inst getName]]} {
      continue
    }
    set path [tree_path $iterm $gate_name]
    if {$path eq "" && [[[$iterm getNet] getFirstOutput] getInst] ne [$block findInst $gate_name]} {
      continue
    }
    incr count
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
      fail "no timing pin for [$inst getName]"
    }
    foreach timing_clock [list $clock clk_shift] {
      set deviation [high_deviation $pin $timing_clock [dict get $periods $timing_clock]]
      if {$deviation eq ""} {
        fail "$timing_clock does not reach [$inst getName]"
      }
      if {abs($deviation) > abs([dict get $distortion $domain $timing_clock])} {
        dict set distortion $domain $timing_clock $deviation
      }
      if {$timing_clock eq $clock && ($worst eq "" || abs($deviation) > abs([lindex $worst 0]))} {
        set worst [list $deviation $inst $iterm $path]
      }
    }
  }
  if {$worst eq ""} {
    fail "no register is clocked through $gate_name"
  }
  lassign $worst deviation inst iterm path
  dict set leaves $domain [list $inst [[$iterm getMTerm] getName]]
  dict set kept [$inst getName] $inst
  foreach stage $path {
    dict set kept [$stage getName] $stage
  }
  dict set arcs $domain [path_arcs $iterm]
  puts [format "slice: %s domain, %d registers, leaf %s, %d tree stages, %d delays from the pins" $domain $count [$inst getName] [llength $path] [dict get $arcs $domain]]
  foreach timing_clock [list $clock clk_shift] {
    puts [format "distortion %s %s %s %+.4f ns" $corner $domain $timing_clock [dict get $distortion $domain $timing_clock]]
  }
}

# The leaves and the module clock gates in the tree keep only their clock
# input. Their other inputs are tied high, which opens the gates.
set clock_inputs [dict create]
dict for {domain leaf} $leaves {
  dict set clock_inputs [[lindex $leaf 0] getName] [lindex $leaf 1]
}
foreach inst [dict values $kept] {
  if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]] && ![regexp {^u_(smp|sys|test)_clock/} [$inst getName]]} {
    dict set clock_inputs [$inst getName] CLK
  }
}

proc tied {inst iterm} {
  set name [$inst getName]
  return [expr {[dict exists $::clock_inputs $name] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne [dict get $::clock_inputs $name]}]
}

# inputs of the kept cells
# Buffers, inverters and tie cells are followed back to a pin. Any
# other driver fails the slice.
set cut [dict create]
set queue [dict values $kept]
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    if {[tied $inst $iterm]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "[$net getName] has no driver"
    }
    set source [$driver getInst]
    if {[dict exists $kept [$source getName]]} {
      continue
    }
    if {[regexp {__(clk)?inv_|__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal|__conb_} [[$source getMaster] getName]]} {
      dict set kept [$source getName] $source
      lappend queue $source
    } else {
      dict set cut [$net getName] [$inst getName]
    }
  }
}

# the controllers take every input from a pin, through buffers only
dict for {net sink} $cut {
  fail "$net feeds $sink but is driven by logic outside the slice"
}
puts "slice: [dict size $kept] cells"

# netlist
set names [dict create]
foreach name [dict keys $kept] {
  if {[dict exists $names [legal $name]]} {
    fail "two cells map to [legal $name]"
  }
  dict set names [legal $name] $name
}

proc net_name {net} {
  if {[llength [$net getBTerms]] > 0} {
    return [legal [[lindex [$net getBTerms] 0] getName]]
  }
  return n_[legal [$net getName]]
}

set ports {}
set wires {}
set cells {}
foreach inst [lsort [dict values $kept]] {
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [net_name $net]
    if {[tied $inst $iterm]} {
      set name tie_high
    }
    if {[string match n_* $name]} {
      lappend wires $name
    } else {
      lappend ports $name
    }
    lappend connections ".[[$iterm getMTerm] getName]($name)"
  }
  lappend cells "  [[$inst getMaster] getName] [legal [$inst getName]] ([join $connections {, }]);"
}

set file [open $out/slice_$corner.v w]
puts $file "// written by tests/clock_control/write_slice.tcl from $database"
puts $file "module cpi_clock_slice ([join [lsort -unique $ports] {, }]);"
foreach port [lsort -unique $ports] {
  puts $file "  input $port;"
}
foreach wire [lsort -unique $wires] {
  puts $file "  wire $wire;"
}
puts $file [join [lsort $cells] "\n"]
puts $file "endmodule"
close $file

# probes and figures for the testbench
set file [open $out/slice_$corner.vh w]
puts $file "// written by tests/clock_control/write_slice.tcl from $database"
dict for {domain leaf} $leaves {
  lassign $leaf inst pin
  puts $file "`define [string toupper $domain]_LEAF dut.[legal [$inst getName]].$pin"
  puts $file "`define [string toupper $domain]_LEAF_NAME \"[plain [$inst getName]]\""
}
puts $file "`define SLICE_CORNER \"$corner\""
dict for {domain by_clock} $distortion {
  puts $file "`define [string toupper $domain]_ARCS [dict get $arcs $domain]"
  dict for {clock value} $by_clock {
    set kind [expr {$clock eq "clk_shift" ? "SHIFT" : "FUNC"}]
    puts $file "`define [string toupper $domain]_${kind}_DISTORTION [format %.4f $value]"
  }
}
close $file

# delays
# The SDF is written for the whole design, so each delay sees its real load,
# and then cut down to the slice's cells and the wires between them.
set full $out/full_$corner.sdf
write_sdf -corner $corner -divider / -digits 4 -include_typ $full

set keep_plain [dict create]
dict for {name inst} $kept {
  dict set keep_plain [plain $name] [legal $name]
}
set tied_pins [dict create]
dict for {name inst} $kept {
  foreach iterm [$inst getITerms] {
    if {[tied $inst $iterm]} {
      dict set tied_pins "[plain $name]/[[$iterm getMTerm] getName]" 1
    }
  }
}
set port_names [dict create]
foreach bterm [$block getBTerms] {
  dict set port_names [plain [$bterm getName]] [legal [$bterm getName]]
}

# an SDF pin path as {instance pin}, the instance empty for a port
proc split_pin {path} {
  if {[regexp {^(.*[^\\])/([^/]+)$} $path -> inst pin]} {
    return [list [plain $inst] $pin]
  }
  return [list "" [plain $path]]
}

proc slice_pin {path} {
  lassign [split_pin $path] inst pin
  if {[dict exists $::tied_pins "$inst/$pin"]} {
    return ""
  }
  if {$inst eq ""} {
    if {[dict exists $::port_names $pin]} {
      return [dict get $::port_names $pin]
    }
    return ""
  }
  if {[dict exists $::keep_plain $inst]} {
    return "[dict get $::keep_plain $inst]/$pin"
  }
  return ""
}

set input [open $full r]
set output [open $out/slice_$corner.sdf w]
set block_lines {}
set depth 0
set interconnects 0
set iopaths 0
while {[gets $input line] >= 0} {
  if {$depth == 0 && [regexp {^\s*\(CELL\s*$} $line]} {
    set block_lines [list $line]
    set depth 1
    continue
  }
  # Icarus takes no operating conditions and no timing checks from an SDF
  if {$depth == 0} {
    if {![regexp {^\s*\((VOLTAGE|PROCESS|TEMPERATURE)\s} $line]} {
      puts $output $line
    }
    continue
  }
  lappend block_lines $line
  incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
  if {$depth > 0} {
    continue
  }

  # one cell block is complete
  set text [join $block_lines "\n"]
  if {![regexp {\(CELLTYPE\s+"([^"]+)"\)} $text -> celltype] || ![regexp {\(INSTANCE\s*([^)]*)\)} $text -> instance]} {
    fail "unparsed SDF cell: [lindex $block_lines 1]"
  }
  set instance [string trim $instance]
  if {$instance eq ""} {
    set lines {}
    foreach entry $block_lines {
      if {[regexp {^(\s*)\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$} $entry -> indent from to rest]} {
        set from [slice_pin $from]
        set to [slice_pin $to]
        if {$from ne "" && $to ne ""} {
          lappend lines "${indent}(INTERCONNECT $from $to $rest"
          incr interconnects
        }
      } elseif {[regexp {CELLTYPE} $entry]} {
        lappend lines [regsub {"[^"]+"} $entry {"cpi_clock_slice"}]
      } else {
        lappend lines $entry
      }
    }
    puts $output [join $lines "\n"]
  } elseif {[dict exists $keep_plain [plain $instance]]} {
    set text [regsub {\(INSTANCE\s*[^)]*\)} $text "(INSTANCE [dict get $keep_plain [plain $instance]])"]
    set text [regsub {\n\s*\(TIMINGCHECK.*\n(\s*\)\s*)$} $text "\n\\1"]
    incr iopaths [regexp -all {\(IOPATH} $text]
    puts $output $text
  }
}
close $input
close $output
file delete $full
if {$depth != 0} {
  fail "the SDF ends inside a cell"
}
puts "slice: SDF of $corner with $iopaths cell arcs and $interconnects wires"
puts "SLICE PASS"
