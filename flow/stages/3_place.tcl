set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports/3_place
file mkdir $report_dir
set scan_dir [file dirname [info script]]/../scan

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/checks.tcl

read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source [file dirname [info script]]/wire_rc.tcl
set_dont_use [get_lib_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}]

# scan flops
source $scan_dir/replace.tcl
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/HI] 0]

# read capture at the sram pins
# The dout1 pins may drive only 27.56 fF, and a capture register left to the
# placer was routed up to 630 um round the macro edge. Every register on a
# dout1 net is set in one of the first two rows above its pin, even bits
# on the lower row and odd bits on the upper, because the pins are 12.3 um
# apart and a scan flop is 13.3 to 14.7 um wide. The registers stay FIRM
# through global placement, so that the placer draws the lane logic to
# them, and the legaliser later moves them by a few sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_registers {}
set capture_report [open $report_dir/read_capture.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro_box [$inst getBBox]
  set rows_above {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$macro_box yMax] && [$row_box xMin] < [$macro_box xMax] && [$row_box xMax] > [$macro_box xMin]} {
      lappend rows_above [$row_box yMin]
    }
  }
  set rows_above [lrange [lsort -integer -unique $rows_above] 0 1]
  if {[llength $rows_above] < 2} {
    utl::error FLW 321 "no two rows above the top edge of [$inst getName]"
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [lindex $rows_above [expr {$bit % 2}]]
    set registers 0
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || ![[$register getMaster] isSequential]} {
        continue
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      $register setPlacementStatus FIRM
      lappend capture_registers $register
      incr registers
    }
    if {$registers == 0} {
      utl::error FLW 322 "[$inst getName]/[[$iterm getMTerm] getName] drives no register"
    }
    incr count $registers
  }
  puts $capture_report [format "%-40s %3d registers in the rows at y %.2f and %.2f um" \
    [$inst getName] $count [expr {[lindex $rows_above 0] / double($dbu)}] [expr {[lindex $rows_above 1] / double($dbu)}]]
}
close $capture_report
utl::info FLW 323 "[llength $capture_registers] read capture registers set at their dout1 pins"

# regions
# The front end is kept in the west strip beside the west lane column, and
# the back end in the north strip beside the copy and response macros, so
# that the samples, the loop and each domain's tree stay short. Without them
# the front end spread over the whole west edge. The front end's boxes step
# down towards the south-west so that every part lies within 2,000 um
# (Manhattan) of the place that the clock-tree stage chose for the clk_smp
# controller in run cts-22e (x 920, y 1,731), which bounds the tree's
# longest branch; the farthest clk_smp sink there was 2,343 um away. They
# give 1.33 mm2 for 0.45 mm2 of cells, and the placer's padding raises the
# density there to 0.52. The seed crossing's clk_smp registers, which carry
# the front end's configuration, join the front end: outside it, in run
# cpi-25, they filled met3 at the mouth of the clk_smp root's channel and
# seven of its branch nets detoured by up to 4 mm. The seed's held word,
# which is clocked by clk_sys, then followed them across the front end
# (trial p1: 35 clk_sys sinks spread over x 5 to 470 um), so it joins the
# back end at the offset input's pins. The clk_smp remote-reset
# synchronizer and the gap toggle join the front end, because in trial p1 a remote-reset stage
# and the gap toggle lay in the north strip, 500 um from the clk_smp root,
# and that stage was the domain's latest sink.
# The placer honours only exclusive regions, and the legaliser would then
# push every later buffer out of them, so the regions hold for global
# placement only and are removed before repair.
set core [$block getCoreArea]
set region_boxes [dict create \
  front_end {{0 642 100 2250} {100 542 200 2250} {200 442 300 2250} {300 342 400 2250}
             {400 242 500 2250} {500 142 700 2250}} \
  back_end  {{0 2260 2300 2989}}]
set region_members [dict create \
  front_end {u_front_end/* u_offset_in/u_seed_sync/dst_data* u_smp_remote_reset/* u_registers/gap_toggle$*} \
  back_end  {u_back_end/* u_copy_write/* u_registers/* u_offset_in/u_seed_sync/held*}]
set region_report [open $report_dir/regions.txt w]
dict for {name boxes} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region \
      [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
      [expr {min([$core xMax], [$core xMin] + round($x1 * $dbu))}] [expr {min([$core yMax], [$core yMin] + round($y1 * $dbu))}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0) / 1e6}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM" || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern [dict get $region_members $name] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu) / 1e6}]
        break
      }
    }
  }
  puts $region_report [format "%-10s %d boxes, %.2f mm2, %6d cells of %.2f mm2" $name [llength $boxes] $area $count $cell_area]
}
close $region_report

# The placer holds a group to the bounding box of its region's boxes, not to
# the boxes: in run place-22e 7,538 front-end cells lay in the corners that
# the steps leave out. Those corners are closed by placement blockages for
# global placement only. In a short global placement to an overflow of 0.3
# with them (trial gp-23), 33 of 55,472 front-end cells lay outside the
# boxes.
set corner_blockages {}
set corner_report [open $report_dir/corner_blockages.txt w]
dict for {name boxes} $region_boxes {
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach {b0 b1} [list $y_low $y0 $y1 $y_high] {
      if {$b1 <= $b0} {
        continue
      }
      set blockage [odb::dbBlockage_create $block \
        [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($b0 * $dbu)}] \
        [expr {min([$core xMax], [$core xMin] + round($x1 * $dbu))}] [expr {min([$core yMax], [$core yMin] + round($b1 * $dbu))}]]
      lappend corner_blockages $blockage
      puts $corner_report [format "%-10s blockage x %6.1f to %6.1f, y %7.1f to %7.1f um" $name $x0 $x1 $b0 $b1]
    }
  }
}
close $corner_report
utl::info FLW 324 "[llength $corner_blockages] placement blockages close the regions' corners for global placement"

# global placement
# Timing-driven placement took the worst functional path (the timing loop to
# its lane replicas) from -5.2 to -2.3 ns but adds about 25 minutes, more than
# CI's budget, so the stop after global placement places without it.
# It keeps none of its repair rounds' changes (-keep_resize_below_overflow
# 0), which then only steer the net weights. Against keeping them (run
# place-22c) this cut the legalised wirelength from 4.22 to 3.21 m and the
# global router's demand from 780,143 to 569,710 tracks, and on the global
# routes the clock script then passed every figure but clk_smp's insertion
# (4.47 ns with 0.53 ns of skew, clk_reg 2.80 ns, clock-network slew 0.59
# ns; route-22d: 4.98 and 0.62 ns, 4.23 ns, 0.79 ns). Setup with ideal
# clocks fell from -0.61 to -1.89 ns, and at global route it is -2.07 ns
# against -1.96 ns; the stage takes 86 minutes against 47 (run place-22e).
set global_stop [expr {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"}]
if {$global_stop} {
  global_placement -density 0.5 -pad_left 1 -pad_right 1
} else {
  global_placement -density 0.5 -pad_left 1 -pad_right 1 -timing_driven -keep_resize_below_overflow 0
}
foreach name [dict keys $region_boxes] {
  odb::dbGroup_destroy [$block findGroup $name]
  odb::dbRegion_destroy [$block findRegion $name]
}
foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach register $capture_registers {
  $register setPlacementStatus PLACED
}

source $scan_dir/stitch.tcl
global_connect
check_macros
check_supply global

if {$global_stop} {
  tee -file $report_dir/area_global.txt {report_design_area}
  write_db $build_dir/3_place_gp.odb
  exit
}

# repair
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin $placement_slew_margin -cap_margin $placement_cap_margin
global_connect

# detailed placement
# conb_1 next to some cells breaks npc.2 in the deck, so it keeps a site free
# on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supply

estimate_parasitics -placement
tee -file $report_dir/area.txt {report_design_area}
report_tns > $report_dir/timing.txt
report_wns >> $report_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing.txt
write_db $build_dir/3_place.odb
