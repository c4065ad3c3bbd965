# Nets named as an instance
# The clock-tree stage names each clock cell's output net after the cell.
# In SPEF a node 'name:N' of such a net reads as pin N of the instance, so
# OpenSTA drops every resistor and capacitor on it (STA-1652, 'pin not
# found') and times the net without wire: in run route-10 the branches,
# taps and leaves of every clock tree read 0.00 pF of wire. Such nets are
# renamed with the suffix _n (more underscores if that name is taken)
# before any extraction, and the count is reported.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_n
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  utl::info FLW 630 "$renamed nets named as an instance renamed"
  return $renamed
}
