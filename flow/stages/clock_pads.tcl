# Pads ahead of clock taps, for the tap balance of the clock-tree stage and
# of global routing: clkbuf_4 stages beside a tap, named after it.

set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set pad_delay 0.3

# Puts count clkbuf_4 stages ahead of the input of inst, beside it.
proc pad_before {inst count} {
  set block [ord::get_db_block]
  pad_count_init
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    set input [$inst findITerm A]
    set feed [$input getNet]
    set name [$inst getName]_pad_[incr ::pad_count([$inst getName])]
    set buffer [odb::dbInst_create $block $::pad_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input connect $net
    $buffer setLocation $x [expr {$y + round(2.72 * $::pad_count([$inst getName]) * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
}

# the pad next to a tap, or NULL
proc tap_pad {inst} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match [$inst getName]_pad_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

proc remove_pad {inst} {
  set pad [tap_pad $inst]
  set input [$inst findITerm A]
  set pad_net [$input getNet]
  set feed [[$pad findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $feed
}

# The pads already in the database count, so that new ones get new names.
proc pad_count_init {} {
  if {[info exists ::pad_count_ready]} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)_pad_(\d+)$} [$inst getName] -> tap number]} {
      if {![info exists ::pad_count($tap)] || $::pad_count($tap) < $number} {
        set ::pad_count($tap) $number
      }
    }
  }
  set ::pad_count_ready 1
}
