set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/2_floorplan
file mkdir $report_dir

source [file dirname [info script]]/corners.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)

read_verilog $build_dir/1_synth.v
link_design cpi
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline
# The core is 5000 sites by 1099 rows, 45% filled by the synthesized cells,
# the taps and the macros. The margins are whole sites and rows, so the rows
# and the cell pins stay on the routing grid of the die.
set core_x 10.12
set core_y 10.88
set core_width [expr {5000 * 0.46}]
set core_height [expr {1099 * 2.72}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

source $platform_dir/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# macros
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 201 "expected 8 instances of $sram_master, found [llength $macros]"
}

# Lanes 0, 2 and 4 take the west column, lanes 1, 3 and 5 the east one, one
# pair to a row from the south. The response and copy macros share the
# fourth row, under the back end in the north strip.
array set macro_slot {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {lane\D*(\d+)} $name -> lane]} {
    set slot [list [expr {$lane % 2}] [expr {$lane / 2}]]
  } elseif {[string match *u_response_ram* $name]} {
    set slot {0 3}
  } elseif {[string match *u_copy_ram* $name]} {
    set slot {1 3}
  } else {
    utl::error FLW 202 "macro $name is neither a lane, the copy nor the response memory"
  }
  if {[info exists macro_slot($slot)]} {
    utl::error FLW 203 "macros $name and [$macro_slot($slot) getName] claim the same place"
  }
  set macro_slot($slot) $inst
}

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Every top edge sits 0.8 um above a multiple of 6.9 um in die coordinates,
# the global router's gcell. Edges at other offsets overflowed in global
# routing. Rows repeat every 81 gcells, which leaves 142 um channels.
# The columns stand 720.36 um (1,566 sites) and 1,545.60 um from the core's
# west edge, 142.14 um apart, which leaves 71.30 um east of the east column
# for the port-1 pins on its right edge. At 620.08 um the front end's strip
# west of them was 100 um narrower, and its placement overflowed global
# routing (route-21p, place-22 in the run record Closure-22).
set column_x [list [expr {$core_x + 720.36}] [expr {$core_x + 1545.60}]]
set gcell 6.9
set row_pitch [expr {81 * $gcell}]
set first_top [expr {$gcell * ceil(($core_y + 143.0 + $macro_height - 0.8) / $gcell) + 0.8}]

set macro_report [open $report_dir/macros.txt w]
foreach slot [lsort [array names macro_slot]] {
  lassign $slot column row
  set inst $macro_slot($slot)
  set x [lindex $column_x $column]
  set y [expr {$first_top + $row * $row_pitch - $macro_height}]
  $inst setOrient R0
  $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts $macro_report [format "%-40s die x %8.3f y %8.3f top %8.3f, core x %8.3f y %8.3f, R0" \
    [$inst getName] $x $y [expr {$y + $macro_height}] [expr {$x - $core_x}] [expr {$y - $core_y}]]
}
close $macro_report

# keep-outs
# The platform's tapcell script leaves no keep-out round the macros, so the
# command is given here with a 10 um halo, clear of the macro pins and rings.
set halo 10.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# channel mouths
# The placer fills the ends of the channels between macros, where the routes
# into the channel converge, and global routing then overflows there. Soft
# blockages keep the first 40 um of each channel end free of logic but let
# buffers and legalisation use them.
set mouth 40.0
set left [lindex $column_x 0]
set right [expr {[lindex $column_x 1] + $macro_width}]
set channel_west [expr {$left + $macro_width + $halo}]
set channel_east [expr {[lindex $column_x 1] - $halo}]
set mouths {}
for {set row 0} {$row < 3} {incr row} {
  set bottom [expr {$first_top + $row * $row_pitch + $halo}]
  set top [expr {$first_top + ($row + 1) * $row_pitch - $macro_height - $halo}]
  lappend mouths [list $left $bottom [expr {$left + $mouth}] $top]
  lappend mouths [list [expr {$right - $mouth}] $bottom $right $top]
}
set south [expr {$first_top - $macro_height}]
set north [expr {$first_top + 3 * $row_pitch}]
lappend mouths [list $channel_west $south $channel_east [expr {$south + $mouth}]]
lappend mouths [list $channel_west [expr {$north - $mouth}] $channel_east $north]
foreach box $mouths {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}

# pins
source [file dirname [info script]]/../pins.tcl

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# The macros bring their own met4 rings (vccd1 and vssd1), which the met5
# straps pick up where they cross.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $sram_master \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
pdngen

# flow checks
source [file dirname [info script]]/checks.tcl
check_macros
check_supply

tee -file $report_dir/area.txt {report_design_area}
write_db $build_dir/2_floorplan.odb
