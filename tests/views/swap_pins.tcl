read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# smp_data[10] and smp_data[11] trade places, each keeping its layer and size
foreach name {smp_data[10] smp_data[11]} {
  set box [[$block findBTerm $name] getBBox]
  set pin_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set layer($name) [[$pin_box getTechLayer] getName]
  set size($name) [list [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}]]
  set centre($name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
place_pin -pin_name {smp_data[10]} -layer $layer(smp_data\[10\]) -location $centre(smp_data\[11\]) -pin_size $size(smp_data\[10\]) -force_to_die_boundary
place_pin -pin_name {smp_data[11]} -layer $layer(smp_data\[11\]) -location $centre(smp_data\[10\]) -pin_size $size(smp_data\[11\]) -force_to_die_boundary
write_db $::env(SWAPPED_DB)
