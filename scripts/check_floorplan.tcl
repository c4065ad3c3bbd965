source [file dirname [info script]]/../flow/scan/trace.tcl

set passed 0
set failed 0

proc verdict {name ok detail {faults {}}} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
  foreach fault [lrange $faults 0 9] {
    puts "    $fault"
  }
}

if {![info exists ::env(PLACED_DB)] || ![file isfile $::env(PLACED_DB)]} {
  puts "FAIL database: PLACED_DB names no file"
  exit 1
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

# outline
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
set ratio [expr {$height / $width}]
verdict outline [expr {abs($width - 2300) < 69 && abs($height - 2990) < 90 && $ratio > 1.25 && $ratio < 1.35}] \
  "core [um [$core dx]] x [um [$core dy]] um, height over width [format %.3f $ratio]"

# utilization of cells, taps and macros
set macros {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
# 45% at the floorplan, and up to 7 points more from scan, ties and repair
verdict utilization [expr {$utilization >= 42.0 && $utilization <= 52.0}] \
  "[format %.1f $utilization]% of the core, within 42% to 52%"

# macros
set sram_count 0
set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    incr sram_count
  }
  set residue [expr {fmod([$box yMax] / $dbu - 0.8, 6.9)}]
  if {$residue > 0.0051 && $residue < 6.8949} {
    lappend bad_macros "[$inst getName] top edge [um [$box yMax]]"
  }
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend bad_macros "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict macros [expr {$sram_count == 8 && [llength $macros] == 8 && [llength $bad_macros] == 0}] \
  "[llength $macros] macros, $sram_count SRAMs, fixed R0 with top edges at 6.9n + 0.8 um" $bad_macros

# Each side of a macro must face at least 140 um of core before the next
# macro, where the routes of both macros and the logic between them share
# the channel, and at least 60 um before the core edge, which only the
# macro's own pin routes use. The east column stands 71.30 um from the east
# core edge since the front end's strip was widened (run record Closure-22).
set min_channel 140.0
set min_edge 60.0
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
  set facing [dict create west edge east edge south edge north edge]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_x [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
    set overlap_y [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
    if {$overlap_y && [$other_box xMin] >= [$box xMax]} {
      if {[$other_box xMin] - [$box xMax] < [dict get $gaps east]} {
        dict set gaps east [expr {[$other_box xMin] - [$box xMax]}]
        dict set facing east macro
      }
    }
    if {$overlap_y && [$other_box xMax] <= [$box xMin]} {
      if {[$box xMin] - [$other_box xMax] < [dict get $gaps west]} {
        dict set gaps west [expr {[$box xMin] - [$other_box xMax]}]
        dict set facing west macro
      }
    }
    if {$overlap_x && [$other_box yMin] >= [$box yMax]} {
      if {[$other_box yMin] - [$box yMax] < [dict get $gaps north]} {
        dict set gaps north [expr {[$other_box yMin] - [$box yMax]}]
        dict set facing north macro
      }
    }
    if {$overlap_x && [$other_box yMax] <= [$box yMin]} {
      if {[$box yMin] - [$other_box yMax] < [dict get $gaps south]} {
        dict set gaps south [expr {[$box yMin] - [$other_box yMax]}]
        dict set facing south macro
      }
    }
    if {$overlap_x && $overlap_y} {
      lappend narrow "[$inst getName] overlaps [$other getName]"
    }
  }
  dict for {side gap} $gaps {
    set limit [expr {[dict get $facing $side] eq "macro" ? $min_channel : $min_edge}]
    if {$gap / $dbu < $limit} {
      lappend narrow "[$inst getName] $side [um $gap] um to the [dict get $facing $side], limit $limit um"
    }
  }
}
verdict channels [expr {[llength $narrow] == 0}] \
  "every macro side has at least $min_channel um of channel to the next macro and $min_edge um to the core edge" $narrow

# keep-outs
set halo 10.0
set rows_in_halo 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [expr {round($halo * $dbu)}]
    if {[$row_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$row_box yMax]} {
      incr rows_in_halo
    }
  }
}
# Global placement leaves the tie cells of macro inputs on the macro edge,
# so cells on macros are judged only once every cell sits on a row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cells_on_macros 0
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] - [$core yMin]) % $row_height} {
    incr off_rows
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {$x > [$macro_box xMin] && $x < [$macro_box xMax] && $y > [$macro_box yMin] && $y < [$macro_box yMax]} {
      incr cells_on_macros
    }
  }
}
set mouths 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr mouths
  }
}
set legal [expr {$off_rows == 0}]
verdict keep-outs [expr {$rows_in_halo == 0 && (!$legal || $cells_on_macros == 0) && $mouths == 8}] \
  "$rows_in_halo rows within $halo um of a macro, $cells_on_macros cells on macros[expr {$legal ? "" : " (not judged before legalisation)"}], $mouths soft blockages over the 8 channel mouths"

# pins
# Each port belongs to a group, and the groups follow each other along the
# edge in this order. Bus bits rise along the edge.
set west_groups {
  sample {clk_smp smp_valid smp_data*}
  offset {ofs_*}
  system_clock {clk_sys}
  tap {tap_*}
}
set north_groups {
  register {clk_reg reg_*}
  reset {rst_*}
  test {clk_shift test_mode scan_en test_domain*}
  scan {scan_in* scan_out*}
}
proc pin_group {name groups} {
  set index 0
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list $index $group]
      }
    }
    incr index
  }
  return ""
}

set pin_faults {}
set west {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$layer ni {met1 met2 met3 met4}} {
        lappend pin_faults "$name on $layer"
      }
    }
  }
  if {[$box xMin] == [$die xMin]} {
    set entry [pin_group $name $west_groups]
    if {$entry eq ""} {
      lappend pin_faults "$name on the west edge"
    } else {
      lappend west [list [$box yMin] $name {*}$entry]
    }
  } elseif {[$box yMax] == [$die yMax]} {
    set entry [pin_group $name $north_groups]
    if {$entry eq ""} {
      lappend pin_faults "$name on the north edge"
    } else {
      lappend north [list [$box xMin] $name {*}$entry]
    }
  } else {
    lappend pin_faults "$name off the west and north edges"
  }
}

proc order_faults {pins} {
  set faults {}
  set last_group -1
  array set last_bit {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin position name group_index group
    if {$group_index < $last_group} {
      lappend faults "$name ($group) after a later group"
    }
    set last_group $group_index
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      if {[info exists last_bit($bus)] && $bit < $last_bit($bus)} {
        lappend faults "$name after bit $last_bit($bus)"
      }
      set last_bit($bus) $bit
    }
  }
  return $faults
}
lappend pin_faults {*}[order_faults $west] {*}[order_faults $north]

set sample_pins {}
foreach pin [lsort -integer -index 0 $west] {
  if {[lindex $pin 3] eq "sample"} {
    lappend sample_pins [lindex $pin 1]
  }
}
set clock_rank [lsearch $sample_pins clk_smp]
if {abs($clock_rank - [llength $sample_pins] / 2) > 1} {
  lappend pin_faults "clk_smp is pin $clock_rank of [llength $sample_pins] in the sample bus"
}
set shift_x [[[$block findBTerm clk_shift] getBBox] xMin]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {abs($shift_x - $middle) > 50 * $dbu} {
  lappend pin_faults "clk_shift [um [expr {$shift_x - $middle}]] um from the middle of the north edge"
}
verdict pins [expr {[llength $pin_faults] == 0}] \
  "[llength $west] west and [llength $north] north pins in order" $pin_faults

# pin order
# The AFE and the ranging engine fix the west order pin by pin, and the
# integration notes publish both edges, so the sequence must match exactly.
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
set west_order [concat smp_valid [bits smp_data 0 35] clk_smp [bits smp_data 36 71] \
  ofs_valid ofs_ready [bits ofs_time 0 23] [bits ofs_freq 0 23] \
  clk_sys \
  tap_valid tap_ready [bits tap_data 0 31] [bits tap_index 0 8] tap_first]
set north_order [concat clk_reg reg_req reg_ack reg_write [bits reg_addr 0 7] [bits reg_wdata 0 15] [bits reg_rdata 0 15] \
  rst_smp_n rst_sys_n rst_reg_n \
  test_mode scan_en clk_shift [bits test_domain 0 1] \
  [bits scan_in 0 7] [bits scan_out 0 7]]

set order_faults {}
foreach {edge pins expected} [list west $west $west_order north $north $north_order] {
  set placed {}
  foreach pin [lsort -integer -index 0 $pins] {
    lappend placed [lindex $pin 1]
  }
  if {[llength $placed] != [llength $expected]} {
    lappend order_faults "$edge edge holds [llength $placed] pins, the order [llength $expected]"
  }
  for {set i 0} {$i < [llength $expected]} {incr i} {
    if {[lindex $placed $i] ne [lindex $expected $i]} {
      lappend order_faults "$edge pin [expr {$i + 1}] is [lindex $placed $i], the order has [lindex $expected $i]"
    }
  }
}
verdict "pin order" [expr {[llength $order_faults] == 0}] \
  "[llength $west_order] west pins from south to north and [llength $north_order] north pins from west to east as published" $order_faults

# routing layers
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
verdict layers [expr {$min_layer eq "met1" && $max_layer eq "met4"}] \
  "the database routes signals on $min_layer to $max_layer"

# scan chains
# Repair and port buffers can sit anywhere along a chain, so the search
# passes through them.
proc scan_next {net} {
  set sinks {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match *__dlxtn_* [[$inst getMaster] getName]])} {
      lappend sinks $iterm
    } elseif {$pin eq "A" && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lassign [scan_next [[$inst findITerm X] getNet]] more_sinks more_ports
      lappend sinks {*}$more_sinks
      lappend ports {*}$more_ports
    }
  }
  return [list $sinks $ports]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      set net [expr {$driver ne "NULL" && [is_buffer [$driver getInst]] ? [[[$driver getInst] findITerm A] getNet] : "NULL"}]
    }
    if {$net eq "NULL"} {
      lappend unchained "[$inst getName] SCE"
    }
  }
}

proc first_stage {inst domain} {
  set driver [data_source [[$inst findITerm D] getNet]]
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match *__conb_* [[$source getMaster] getName]]} {
    return 1
  }
  set source_clock [clock_pin $source]
  return [expr {[[$source getMaster] isSequential] && $source_clock ne "NULL" && [clock_root $source_clock] ne $domain}]
}

set chain_faults {}
set lengths {}
set seen [dict create]
for {set k 0} {$k < 8} {incr k} {
  set in [$block findBTerm "scan_in\[$k\]"]
  set out [$block findBTerm "scan_out\[$k\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL"} {
    lappend chain_faults "chain $k has no ports"
    lappend lengths 0
    continue
  }
  set net [$in getNet]
  set ports {}
  set length 0
  set domain ""
  set latched 0
  set last ""
  while {1} {
    lassign [scan_next $net] sinks ports
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      lappend chain_faults "chain $k forks at [$net getName]"
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      lappend chain_faults "chain $k meets [$inst getName] twice"
      break
    }
    dict set seen [$inst getName] $k
    if {[string match *__dlxtn_* [[$inst getMaster] getName]]} {
      if {$last eq "" || [clock_root [$inst findITerm GATE_N]] ne $domain} {
        lappend chain_faults "lockup [$inst getName] is not clocked by the flop before it"
      }
      set latched 1
    } else {
      set flop_domain [clock_root [clock_pin $inst]]
      if {$domain ne "" && $flop_domain ne $domain && !$latched} {
        lappend chain_faults "chain $k passes from $domain to $flop_domain at [$inst getName] without a lockup latch"
      }
      set domain $flop_domain
      set latched 0
      set last $inst
      incr length
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {[lsearch $ports $out] < 0} {
    lappend chain_faults "chain $k does not reach scan_out\[$k\]"
  }
  if {$last ne "" && [first_stage $last $domain]} {
    lappend chain_faults "chain $k ends on the first stage [$last getName]"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  lappend chain_faults "lengths $lengths differ by more than 10%"
}
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} {
  lappend chain_faults "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
lappend chain_faults {*}$unchained
verdict scan [expr {[llength $chain_faults] == 0}] \
  "8 chains of $shortest to $longest flops, $scan_flops scan flops" $chain_faults

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
