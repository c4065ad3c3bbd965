proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 221 "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 222 "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 223 "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 224 "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 225 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
  utl::info FLW 226 "[llength $boxes] macros fixed, R0, inside the core and apart"
}

# Before legalisation the cells are not on the rails yet, so only the grid
# and the fixed cells are judged then.
proc check_supply {{stage legal}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          utl::warn FLW 231 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 232 "$open supply pins are not connected"
  }
  set grid_options [expr {$stage eq "global" ? "-floorplanning" : ""}]
  check_power_grid -net VDD {*}$grid_options
  check_power_grid -net VSS {*}$grid_options
  utl::info FLW 233 "every supply pin is connected and both grids are whole"
}
