proc bus_bits {bus first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$bus\[$i\]"
  }
  return $bits
}

# Spreads the pins evenly from start to end, in core coordinates along the
# edge, south to north on the west edge and west to east on the north edge.
proc place_pin_group {edge names start end} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set i 0
  foreach name $names {
    set along [expr {$start + $i * $step}]
    if {$edge eq "west"} {
      set x [expr {[$die xMin] / double($dbu)}]
      set y [expr {[$core yMin] / double($dbu) + $along}]
      place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.6 0.3} -force_to_die_boundary
    } else {
      set x [expr {[$core xMin] / double($dbu) + $along}]
      set y [expr {[$die yMax] / double($dbu)}]
      place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.3 1.6} -force_to_die_boundary
    }
    incr i
  }
}

# west edge, south to north
set sample_bus [concat smp_valid [bus_bits smp_data 0 35] clk_smp [bus_bits smp_data 36 71]]
set offset_input [concat ofs_valid ofs_ready [bus_bits ofs_time 0 23] [bus_bits ofs_freq 0 23]]
set tap_output [concat tap_valid tap_ready [bus_bits tap_data 0 31] [bus_bits tap_index 0 8] tap_first]

place_pin_group west $sample_bus 150 1700
place_pin_group west $offset_input 1880 2340
place_pin_group west clk_sys 2400 2400
place_pin_group west $tap_output 2460 2920

# north edge, west to east
set register_port [concat clk_reg reg_req reg_ack reg_write [bus_bits reg_addr 0 7] \
  [bus_bits reg_wdata 0 15] [bus_bits reg_rdata 0 15]]
set resets {rst_smp_n rst_sys_n rst_reg_n}
set test_pins [concat test_mode scan_en clk_shift [bus_bits test_domain 0 1]]
set scan_ports [concat [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]

set core_middle [expr {[[[ord::get_db_block] getCoreArea] dx] / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
place_pin_group north $register_port 100 540
place_pin_group north $resets 620 700
place_pin_group north $test_pins [expr {$core_middle - 40}] [expr {$core_middle + 40}]
place_pin_group north $scan_ports [expr {$core_middle + 200}] [expr {$core_middle + 500}]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 211 "port [$bterm getName] has no place in the pin order"
  }
}
