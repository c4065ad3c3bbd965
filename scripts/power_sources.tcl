if {![info exists ::env(PLACED_DB)] || ![file isfile $::env(PLACED_DB)]} {
  puts stderr "power_sources: PLACED_DB names no file"
  exit 1
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# The chip feeds each met5 strap at both of its ends. A feed point sits on
# the strap's centre line, half a strap width in from its end.
set lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts stderr "power_sources: no net $net_name"
    exit 1
  }
  array unset strap_ends
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] <= [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inset [expr {[$box getDY] / 2}]
      set west [expr {[$box xMin] + $inset}]
      set east [expr {[$box xMax] - $inset}]
      if {[info exists strap_ends($y)]} {
        lassign $strap_ends($y) old_west old_east
        set west [expr {min($west, $old_west)}]
        set east [expr {max($east, $old_east)}]
      }
      set strap_ends($y) [list $west $east]
    }
  }
  if {[array size strap_ends] == 0} {
    puts stderr "power_sources: $net_name has no met5 straps"
    exit 1
  }
  set points {}
  foreach y [lsort -integer [array names strap_ends]] {
    lassign $strap_ends($y) west east
    foreach x [list $west $east] {
      lappend points [format {["met5", %.3f, %.3f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts stderr "power_sources: $net_name [array size strap_ends] straps, [llength $points] feed points"
}

set text "[join $lines \n]\n"
if {[info exists ::env(POWER_SOURCES)]} {
  set out [open $::env(POWER_SOURCES) w]
  puts -nonewline $out $text
  close $out
} else {
  puts -nonewline $text
}
